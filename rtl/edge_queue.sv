// Edge queue: 256 records in the two single-port queue macros
//
// Writes go in odd cycles and reads in even cycles, so a record is accepted
// at most every two cycles. Read data is caught in a two-entry output buffer
// straight from the macro's output register, and a read is issued only when
// the buffer has room. The reserved bits 127:82 are not stored.
module edge_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         accept_enable,

  // edge port
  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [127:0] edge_data,
  output logic         tile_open,

  // records to setup
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [81:0]  rec_data,

  // queue macros, record bits 63:0 low and 127:64 high
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata_lo,
  output logic [63:0]  ram_wdata_hi,
  input  logic [63:0]  ram_rdata_lo,
  input  logic [63:0]  ram_rdata_hi,

  output logic         empty
);

  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Input register

  logic        in_valid;
  logic [81:0] in_data;
  logic        accept;
  logic        open_q;

  assign edge_ready = accept_enable & ~in_valid & ~rst;
  assign accept = edge_valid & edge_ready;

  logic        in_clk;

  clock_gate u_in_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= edge_data[81:0];
  end

  // Open tile as it stands after this clock edge
  assign tile_open = accept ? ~edge_data[80] : open_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
    end else begin
      open_q <= tile_open;
    end
  end

  // Queue pointers

  logic [8:0] count;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       push;
  logic       pop;
  logic       read;
  logic       read_pending;

  assign push = phase & in_valid & ~count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (accept) begin
      in_valid <= 1'b1;
    end else if (push) begin
      in_valid <= 1'b0;
    end
  end

  // Output buffer

  logic        out_valid [2];
  logic [1:0][81:0] out_data;
  logic [81:0] ram_record;
  logic        fill_first;
  logic        fill_second;
  logic        first_clk;
  logic        second_clk;

  assign pop = out_valid[0] & rec_ready;
  assign read = ~phase & (count != 9'd0) & ~(out_valid[0] & out_valid[1] & ~pop);
  assign ram_record = {ram_rdata_hi[17:0], ram_rdata_lo};

  logic       write_clk;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      count <= count + {8'd0, push} - {8'd0, read};
      read_pending <= read;
    end
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (rst | push),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_pointer <= rst ? 8'd0 : write_pointer + 8'd1;
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (rst | read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pointer <= rst ? 8'd0 : read_pointer + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid[0] <= 1'b0;
      out_valid[1] <= 1'b0;
    end else begin
      if (pop) begin
        out_valid[0] <= out_valid[1];
        out_valid[1] <= 1'b0;
      end
      if (read_pending) begin
        if (~out_valid[0] | (pop & ~out_valid[1])) begin
          out_valid[0] <= 1'b1;
        end else begin
          out_valid[1] <= 1'b1;
        end
      end
    end
  end

  assign fill_first = read_pending & (~out_valid[0] | (pop & ~out_valid[1]));
  assign fill_second = read_pending & ~(~out_valid[0] | (pop & ~out_valid[1]));

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (fill_first | pop),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    out_data[0] <= fill_first ? ram_record : out_data[1];
  end

  clock_gate u_second_gate (
    .clk     (clk),
    .enable  (fill_second),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_data[1] <= ram_record;
  end

  assign rec_valid = out_valid[0];
  assign rec_data = out_data[0];

  // Macro port

  assign ram_ce = push | read;
  assign ram_we = push;
  assign ram_addr = phase ? write_pointer : read_pointer;
  assign ram_wdata_lo = in_data[63:0];
  assign ram_wdata_hi = {46'd0, in_data[81:64]};

  assign empty = ~in_valid & (count == 9'd0) & ~read_pending & ~out_valid[0] & ~out_valid[1];

endmodule
