// Ring updates that arrive while a transfer to the core is still in flight
`timescale 1ns/1ps

module ring_transfer_tb;

  import drumlin_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;
  localparam longint WATCHDOG_CYCLES = 100000;

  // A transfer takes about six ring periods, so a BIST started by the second
  // of two back-to-back updates drops edge_ready well within this bound.
  localparam int BIST_START_CYCLES = 400;
  localparam int BIST_RUN_CYCLES = 20000;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         edge_valid;
  logic         edge_ready;
  logic [127:0] edge_data;
  logic         gray_valid;
  logic         gray_ready;
  logic [63:0]  gray_data;
  logic         gray_last;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         ring_out;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  drumlin_rast dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .edge_valid   (edge_valid),
    .edge_ready   (edge_ready),
    .edge_data    (edge_data),
    .gray_valid   (gray_valid),
    .gray_ready   (gray_ready),
    .gray_data    (gray_data),
    .gray_last    (gray_last),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  real    period_ns;
  bit     clocks_on;
  longint cycle;
  int     errors;

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reporting
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    errors++;
  endtask

  initial begin
    wait (clocks_on);
    wait (cycle > WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run longer than %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // Ring access, driven and sampled at falling ring_clk edges

  // SR[0] goes first; data_out holds SR as it was before the first shift.
  task automatic ring_shift_bits(input logic [RING_BITS-1:0] data_in, output logic [RING_BITS-1:0] data_out);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      data_out[i] = ring_out;
      ring_in = data_in[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_load(input logic [RING_BITS-1:0] data);
    logic [RING_BITS-1:0] unused;
    ring_shift_bits(data, unused);
  endtask

  task automatic ring_pulse_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_idle(input int edges);
    repeat (edges) @(negedge ring_clk);
  endtask

  task automatic ring_read(output logic [RING_BITS-1:0] sr);
    logic [RING_BITS-1:0] none;
    none = '0;
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift_bits(none, sr);
  endtask

  function automatic logic [RING_BITS-1:0] ring_word(input logic [255:0] config_bits, input bit bist_start);
    logic [RING_BITS-1:0] data;
    data = '0;
    data[255:0] = config_bits;
    data[RING_BIST_START] = bist_start;
    return data;
  endfunction

  function automatic logic [255:0] default_config();
    return {THRESHOLDS_DEFAULT, DOSE_SCALE_DEFAULT};
  endfunction

  // Status after a BIST that must have run once without a failure
  task automatic check_bist_status(input string what, input logic [255:0] expected_config);
    logic [RING_BITS-1:0] sr;
    ring_read(sr);
    $display("%s: status done %0b refused %0b fail %03h tile_count %0d", what, sr[RING_BIST_DONE],
             sr[RING_BIST_REFUSED], sr[RING_BIST_FAIL +: 10], sr[RING_TILE_COUNT +: 16]);
    if (sr[RING_BIST_START] !== 1'b0) begin
      fail($sformatf("%s: SR[256] not zero after capture", what));
    end
    if (sr[255:0] !== expected_config) begin
      fail($sformatf("%s: holding registers read back %064h, expected %064h", what, sr[255:0], expected_config));
    end
    if (sr[RING_BIST_DONE] !== 1'b1) begin
      fail($sformatf("%s: BIST_DONE is 0, the update with BIST_START never reached the core", what));
    end
    if (sr[RING_BIST_REFUSED] !== 1'b0 || sr[RING_BIST_FAIL +: 10] !== 10'd0) begin
      fail($sformatf("%s: BIST refused %0b, failed macros %03h", what, sr[RING_BIST_REFUSED], sr[RING_BIST_FAIL +: 10]));
    end
  endtask

  task automatic wait_ready(input bit level, input longint limit, output longint waited);
    waited = 0;
    while (edge_ready !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
  endtask

  task automatic start_up();
    longint waited;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(0.1);
    clocks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    wait_ready(1'b1, 2000, waited);
    if (!edge_ready) begin
      fail("start-up: edge_ready still low 2000 cycles after the core reset");
    end
    ring_idle(10);
  endtask

  // An update during the previous transfer's handshake must be sent after it
  // (drumlin_rast interface, Where requests meet). Two update edges in a row,
  // the ring shifted once at the first, so BIST_START is 0 in the first
  // transfer and 1 in the second. The second edge comes while the first
  // transfer's request is up.
  task automatic back_to_back_updates();
    logic [RING_BITS-1:0] data;
    logic [255:0] second_config;
    longint waited;
    data = ring_word(default_config(), 1'b0);
    data[RING_BIST_START + 1] = 1'b1;
    second_config = data[256:1];
    ring_load(data);

    @(negedge ring_clk);
    ring_update = 1'b1;
    ring_shift = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    @(negedge ring_clk);
    ring_update = 1'b0;

    wait_ready(1'b0, BIST_START_CYCLES, waited);
    if (edge_ready) begin
      fail($sformatf("back-to-back updates: edge_ready still high %0d cycles after the second update, no BIST started",
                     BIST_START_CYCLES));
    end else begin
      $display("back-to-back updates: BIST started, edge_ready low %0d cycles after the second update", waited);
      wait_ready(1'b1, BIST_RUN_CYCLES, waited);
    end
    ring_idle(10);
    check_bist_status("back-to-back updates", second_config);
  endtask

  // Two updates while the core is held in reset. The first transfer waits for
  // the core, the second update comes behind it and carries BIST_START.
  task automatic updates_in_core_reset();
    longint waited;
    @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b0;
    ring_load(ring_word(default_config(), 1'b0));
    ring_pulse_update();
    ring_load(ring_word(default_config(), 1'b1));
    ring_pulse_update();
    ring_idle(10);
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;

    wait_ready(1'b1, BIST_RUN_CYCLES, waited);
    $display("updates in core reset: edge_ready high %0d cycles after the core reset", waited);
    ring_idle(10);
    check_bist_status("updates in core reset", default_config());
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    clocks_on = 1'b0;
    period_ns = 1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    edge_valid = 1'b0;
    edge_data = '0;
    gray_ready = 1'b1;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("ring transfer test, clk period %0.3f ns, ring_clk period %0.1f ns", period_ns, RING_PERIOD_NS);

    start_up();
    back_to_back_updates();
    updates_in_core_reset();
    finish_run();
  end

endmodule
