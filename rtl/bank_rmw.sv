// Bank engine of one tile buffer bank with its set 0 and set 1 macros. A merged
// request taken at the end of a write-phase cycle reads its word in the next
// read phase, registers the read data (or the sum of the update ahead, when set
// and address match) with the addends, adds in the cycle after and writes in
// the following write phase. The sweep reads a word of the other set in the
// same read phase and writes zero back to it in the next write phase.
module bank_rmw (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // merged update from the crossbar
  input  logic                  req_valid,
  input  logic                  req_set,
  input  logic [7:0]            req_addr,
  input  logic [3:0]            req_mask,
  input  logic [3:0][15:0]      req_cover,
  input  logic [3:0][15:0]      req_area,

  // sweep
  input  logic                  sw_valid,
  input  logic                  sw_set,
  input  logic [7:0]            sw_addr,
  output logic [127:0]          sw_rdata,
  input  logic [1:0]            sweep_owns,

  // macro owner ports, indexed by set
  output logic [1:0]            mem_ce,
  output logic [1:0]            mem_we,
  output logic [1:0][7:0]       mem_addr,
  output logic [1:0][127:0]     mem_wdata,
  input  logic [1:0][127:0]     mem_rdata
);

  logic         phase;
  logic         gclk;
  logic         gate_enable;

  logic         read_valid;
  logic         read_set;
  logic [7:0]   read_addr;
  logic [3:0]   read_mask;
  logic [3:0][15:0] read_cover;
  logic [3:0][15:0] read_area;
  logic [127:0] read_addend;

  logic         forward;
  logic [2:0]   data_select;

  logic         add_valid;
  logic         add_set;
  logic [7:0]   add_addr;
  logic [127:0] add_data;
  logic [127:0] add_addend;
  logic [127:0] add_sum;

  logic [127:0] sum;
  logic [1:0]   write_sum;

  logic         sweep_read;
  logic         sweep_read_set;

  logic         read_load;
  logic         add_load;
  logic         sum_load;
  logic         sweep_load;
  logic [1:0]   addr_load;
  logic         read_clk;
  logic         add_clk;
  logic         sum_clk;
  logic         sweep_clk;
  logic [1:0]   addr_clk;

  // read and write phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign gate_enable = rst | req_valid | sw_valid | read_valid | add_valid | sweep_read | (|mem_ce);

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Gates of the wide registers, straight from clk. Each enable is the whole
  // load condition and implies the coarse enable, so no edge is added or lost.
  assign read_load = phase & req_valid;
  assign add_load = phase & read_valid;
  assign sum_load = ~phase & add_valid;
  assign sweep_load = phase & sweep_read;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_add_gate (
    .clk     (clk),
    .enable  (add_load),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_load),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  clock_gate u_sweep_gate (
    .clk     (clk),
    .enable  (sweep_load),
    .scan_en (scan_en),
    .gclk    (sweep_clk)
  );

  // request taken at the end of a write phase
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      sweep_read <= 1'b0;
    end else if (phase) begin
      read_valid <= req_valid;
      add_valid <= read_valid;
      sweep_read <= sw_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_set <= req_set;
    read_addr <= req_addr;
    read_mask <= req_mask;
    read_cover <= req_cover;
    read_area <= req_area;
  end

  always_ff @(posedge gclk) begin
    if (phase) begin
      sweep_read_set <= sw_set;
    end
  end

  // addends in word layout
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_addend[32*p+:16] = read_mask[p] ? read_cover[p] : 16'd0;
      read_addend[32*p+16+:16] = read_mask[p] ? read_area[p] : 16'd0;
    end
  end

  // Forward the sum of the update ahead, which is written in the same cycle as
  // this update's read data arrives, so the macro still returns the old word.
  assign forward = read_valid & add_valid & (read_set == add_set) & (read_addr == add_addr);

  always_ff @(posedge gclk) begin
    if (!phase) begin
      data_select[0] <= ~forward & ~read_set;
      data_select[1] <= ~forward & read_set;
      data_select[2] <= forward;
    end
  end

  // read data or forwarded sum, with the addends
  always_ff @(posedge add_clk) begin
    add_set <= read_set;
    add_addr <= read_addr;
    add_addend <= read_addend;
    add_data <= ({128{data_select[0]}} & mem_rdata[0]) | ({128{data_select[1]}} & mem_rdata[1]) | ({128{data_select[2]}} & sum);
  end

  // pixel adders
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      add_sum[16*h+:16] = add_data[16*h+:16] + add_addend[16*h+:16];
    end
  end

  always_ff @(posedge sum_clk) begin
    sum <= add_sum;
  end

  // sweep read data
  always_ff @(posedge sweep_clk) begin
    sw_rdata <= sweep_read_set ? mem_rdata[1] : mem_rdata[0];
  end

  // macro commands, reads for the read phase and writes for the write phase
  always_ff @(posedge gclk) begin
    if (rst) begin
      mem_ce <= 2'b00;
      mem_we <= 2'b00;
      write_sum <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (phase) begin
          mem_ce[s] <= (req_valid & (req_set == 1'(s))) | (sw_valid & (sw_set == 1'(s)));
          mem_we[s] <= 1'b0;
          write_sum[s] <= 1'b0;
        end else begin
          mem_ce[s] <= (add_valid & (add_set == 1'(s))) | (sweep_read & (sweep_read_set == 1'(s)));
          mem_we[s] <= (add_valid & (add_set == 1'(s))) | (sweep_read & (sweep_read_set == 1'(s)));
          write_sum[s] <= add_valid & (add_set == 1'(s));
        end
      end
    end
  end

  // macro addresses, one gate per set
  for (genvar s = 0; s < 2; s++) begin : g_addr
    logic request_hit;
    logic sweep_hit;

    assign request_hit = phase & req_valid & (req_set == 1'(s));
    assign sweep_hit = phase & sw_valid & (sw_set == 1'(s));
    assign addr_load[s] = request_hit | sweep_hit | (~phase & add_valid & (add_set == 1'(s)));

    clock_gate u_addr_gate (
      .clk     (clk),
      .enable  (addr_load[s]),
      .scan_en (scan_en),
      .gclk    (addr_clk[s])
    );

    always_ff @(posedge addr_clk[s]) begin
      if (request_hit) begin
        mem_addr[s] <= req_addr;
      end else if (sweep_hit) begin
        mem_addr[s] <= sw_addr;
      end else begin
        mem_addr[s] <= add_addr;
      end
    end
  end

  // the sweep writes zero
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      mem_wdata[s] = sum & {128{write_sum[s]}};
    end
  end

  // A set owned by the sweep never takes an update, and the sweep and the
  // updates never share a macro.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && phase && req_valid) begin
      assert (!sweep_owns[req_set]);
      assert (!(sw_valid && (sw_set == req_set)));
    end
  end
`endif

endmodule
