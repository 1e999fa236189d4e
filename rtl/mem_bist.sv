// Memory BIST and clear passes of the ten macros. After every core reset the
// eight tile buffer macros are written to zero. A BIST request that finds no
// open tile waits until the core has drained, runs March C- on all ten macros
// in parallel with an all-zero and a 0101 background, and ends with a zero pass
// on the tile buffer. Read data is reduced per macro and checked a cycle later.
module mem_bist (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              bist_request,
  input  logic              tile_open,
  input  logic              drained,
  output logic              bist_busy,
  output logic              clear_busy,
  output logic              bist_done,
  output logic [9:0]        bist_fail,
  output logic              bist_refused,

  // BIST ports of the wrappers, macro m = 4 * set + bank, 8 and 9 the queue halves
  output logic [9:0]        bist_sel,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic [127:0]      bist_wdata,
  input  logic [7:0][127:0] tile_rdata,
  input  logic [1:0][63:0]  queue_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    WAIT,
    MARCH,
    ZERO
  } state_t;

  state_t       state;
  logic         gclk;
  logic         gate_enable;

  logic         start_pending;
  logic [2:0]   element;
  logic         background;
  logic         step;
  logic [7:0]   address;
  logic         last_address;
  logic         descending;
  logic         reading;
  logic         writing;
  logic         data_one;
  logic         element_end;

  logic         read_valid;
  logic         read_one;
  logic         read_background;
  logic         check_valid;
  logic         check_one;
  logic         check_background;
  logic [9:0][3:0] flags;
  logic [9:0][3:0] check_flags;
  logic [9:0]   mismatch;

  assign gate_enable = rst | bist_request | start_pending | (state != IDLE) | read_valid | check_valid | bist_refused;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // March C- elements, each over every address:
  //   0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign reading = (element != 3'd0) && !step;
  assign writing = (element == 3'd0) || ((element != 3'd5) && step);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end = last_address && (step || (element == 3'd0) || (element == 3'd5));

  always_comb begin
    case (element)
      3'd1: data_one = step;
      3'd2: data_one = !step;
      3'd3: data_one = step;
      3'd4: data_one = !step;
      default: data_one = 1'b0;
    endcase
  end

  // sequencer
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= CLEAR;
      address <= 8'd0;
      element <= 3'd0;
      background <= 1'b0;
      step <= 1'b0;
      start_pending <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_refused <= 1'b0;
      case (state)
        CLEAR: begin
          if (bist_request) begin
            start_pending <= 1'b1;
          end
          address <= address + 8'd1;
          if (address == 8'd255) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (bist_request || start_pending) begin
            start_pending <= 1'b0;
            if (tile_open) begin
              bist_refused <= 1'b1;
            end else begin
              state <= WAIT;
              bist_busy <= 1'b1;
              bist_done <= 1'b0;
            end
          end
        end
        WAIT: begin
          if (drained) begin
            state <= MARCH;
            element <= 3'd0;
            background <= 1'b0;
            step <= 1'b0;
            address <= 8'd0;
          end
        end
        MARCH: begin
          if (reading && (element != 3'd5)) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (element_end) begin
              if (element == 3'd5) begin
                element <= 3'd0;
                address <= 8'd0;
                if (background) begin
                  state <= ZERO;
                end
                background <= ~background;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              end
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end
        ZERO: begin
          address <= address + 8'd1;
          if (address == 8'd255) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A start taken during the clear pass keeps edge_ready low until it acts.
  assign clear_busy = (state == CLEAR) | start_pending;

  // macro ports, decoded from the sequencer
  always_comb begin
    bist_sel = 10'd0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = address;
    bist_wdata = 128'd0;
    if (state == CLEAR || state == ZERO) begin
      bist_sel = 10'h0ff;
      bist_ce = 1'b1;
      bist_we = 1'b1;
    end else if (state == MARCH) begin
      bist_sel = 10'h3ff;
      bist_ce = 1'b1;
      bist_we = writing;
      for (int i = 0; i < 128; i += 2) begin
        bist_wdata[i] = data_one ^ background;
        bist_wdata[i+1] = data_one;
      end
    end
  end

  // Data one is the complement of data zero. With the 0101 background, data
  // zero has ones in the even bits.
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_valid <= (state == MARCH) && reading;
      check_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read_one <= data_one;
    read_background <= background;
    check_one <= read_one;
    check_background <= read_background;
  end

  // all ones and any one, in the even and the odd bits of every macro
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [63:0] even;
      logic [63:0] odd;
      for (int i = 0; i < 64; i++) begin
        even[i] = tile_rdata[m][2*i];
        odd[i] = tile_rdata[m][2*i+1];
      end
      flags[m] = {&odd, |odd, &even, |even};
    end
    for (int m = 0; m < 2; m++) begin
      logic [31:0] even;
      logic [31:0] odd;
      for (int i = 0; i < 32; i++) begin
        even[i] = queue_rdata[m][2*i];
        odd[i] = queue_rdata[m][2*i+1];
      end
      flags[8+m] = {&odd, |odd, &even, |even};
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      check_flags <= flags;
    end
  end

  always_comb begin
    logic expect_even;
    logic expect_odd;
    expect_even = check_one ^ check_background;
    expect_odd = check_one;
    for (int m = 0; m < 10; m++) begin
      mismatch[m] = (expect_even ? !check_flags[m][1] : check_flags[m][0]) | (expect_odd ? !check_flags[m][3] : check_flags[m][2]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      bist_fail <= 10'd0;
    end else if ((state == IDLE) && (bist_request || start_pending) && !tile_open) begin
      bist_fail <= 10'd0;
    end else if (check_valid) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
