// Scan shift through the eight chains of a drumlin_rast netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic edge_ready;
  logic gray_valid;
  logic gray_last;
  logic [63:0] gray_data;
  logic ring_out;

  drumlin_rast dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .edge_valid   (1'b0),
    .edge_ready   (edge_ready),
    .edge_data    (128'b0),
    .gray_valid   (gray_valid),
    .gray_ready   (1'b0),
    .gray_data    (gray_data),
    .gray_last    (gray_last),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_out     (ring_out),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  // Both run at 100 MHz, ring_clk a quarter period behind, so that the two
  // domains never share an edge.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Pattern and trace
  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  // Chains 0 to 6 shift on clk, chain 7 on ring_clk. Each input changes on
  // its own clock's falling edge, where its scan_out is sampled as well.
  task automatic shift(input bit ring);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (ring) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        observed[cycle][CHAINS-1] = scan_out[CHAINS-1];
        if (cycle + 1 < cycles) begin
          scan_in[CHAINS-1] = pattern[cycle + 1][CHAINS-1];
        end
      end else begin
        @(posedge clk);
        @(negedge clk);
        observed[cycle][CHAINS-2:0] = scan_out[CHAINS-2:0];
        if (cycle + 1 < cycles) begin
          scan_in[CHAINS-2:0] = pattern[cycle + 1][CHAINS-2:0];
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern=FILE +trace=FILE +cycles=N are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: cycles must lie between 1 and %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    scan_in = pattern[0];
    fork
      shift(1'b0);
      shift(1'b1);
    join
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b", observed[cycle]);
    end
    $fclose(trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
