// Four-state check that the control outputs of drumlin_rast are known after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_CYCLES = 2500;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic edge_valid = 1'b0;
  logic [127:0] edge_data = '0;
  logic edge_ready;
  logic gray_valid;
  logic [63:0] gray_data;
  logic gray_last;
  logic ring_out;
  logic [7:0] scan_out;

  drumlin_rast dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .edge_valid   (edge_valid),
    .edge_ready   (edge_ready),
    .edge_data    (edge_data),
    .gray_valid   (gray_valid),
    .gray_ready   (1'b1),
    .gray_data    (gray_data),
    .gray_last    (gray_last),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_out     (ring_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'b0),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Control outputs
  // They are judged at every falling clk edge once both resets have seen
  // three edges of their own clock.
  logic [11:0] control;
  assign control = {edge_ready, gray_valid, gray_last, ring_out, scan_out};

  string names [12] = '{"edge_ready", "gray_valid", "gray_last", "ring_out", "scan_out[7]", "scan_out[6]",
                        "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  int unknown [12];
  real first [12];
  bit checking = 1'b0;
  int checked = 0;
  int ready_cycles = 0;
  int last_words = 0;
  real first_last = 0.0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < 12; i++) begin
        if (control[11 - i] !== 1'b0 && control[11 - i] !== 1'b1) begin
          if (unknown[i] == 0) begin
            first[i] = $realtime;
          end
          unknown[i]++;
        end
      end
      if (edge_ready === 1'b1) begin
        ready_cycles++;
      end
      if (gray_valid === 1'b1 && gray_last === 1'b1) begin
        if (last_words == 0) begin
          first_last = $realtime;
        end
        last_words++;
      end
    end
  end

  // Stimulus
  // One empty-tile end record after edge_ready rises, so that a whole tile
  // of gray words leaves the block within the run.
  initial begin
    bit skip_core_reset;
    int failures;
    bit idle;
    skip_core_reset = $test$plusargs("skip_core_reset");
    if (skip_core_reset) begin
      rst_n = 1'b1;
    end
    repeat (3) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES - 3) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    fork
      begin
        wait (edge_ready === 1'b1);
        @(negedge clk);
        edge_data = '0;
        edge_data[80] = 1'b1;
        edge_data[81] = 1'b1;
        edge_valid = 1'b1;
        do begin
          @(posedge clk);
        end while (edge_ready !== 1'b1);
        #(CLK_PERIOD / 4);
        edge_valid = 1'b0;
      end
    join_none
    repeat (RUN_CYCLES) @(posedge clk);

    failures = 0;
    for (int i = 0; i < 12; i++) begin
      if (unknown[i] != 0) begin
        $display("XCHECK unknown %s in %0d cycles, first at %0.1f ns", names[i], unknown[i], first[i]);
        failures++;
      end
    end
    // A block that never comes out of reset could hold every output at a known level.
    idle = ready_cycles == 0 || last_words == 0;
    if (idle) begin
      $display("XCHECK idle edge_ready never high or no gray_last word");
    end
    $display("XCHECK %s %0d cycles checked, %0d unknown outputs, edge_ready high %0d cycles, %0d gray_last words, first at %0.1f ns",
             failures == 0 && !idle ? "PASS" : "FAIL", checked, failures, ready_cycles, last_words, first_last);
    $finish;
  end

endmodule
