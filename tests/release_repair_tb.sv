// Repairs of release 2.0: a tile keeps its thresholds for its whole sweep,
// back-to-back tiles leave every 1,024 cycles, and the core takes no
// configuration from a ring that is still in reset.
`timescale 1ns/1ps

module release_repair_tb;

  import drumlin_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;
  localparam int TILES_TO_SWEEP = 10;
  localparam int SWEEP_PERIOD_MAX = 1024;
  localparam int RING_RESET_HOLD_CYCLES = 3000;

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
  bit     ring_running;
  longint cycle;
  int     errors;
  string  first_error;
  string  test_name;
  longint test_start;
  longint watchdog_cycles;

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring_clk stops low at the end of a period once ring_running falls
  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    #(RING_PHASE_NS);
    forever begin
      wait (ring_running);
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
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("ERROR at %0.3f ns (cycle %0d): %s: %s", $realtime, cycle, test_name, message);
    if (errors == 0) begin
      first_error = {test_name, ": ", message};
    end
    errors++;
  endtask

  initial begin
    wait (clocks_on);
    forever begin
      @(posedge clk);
      if (cycle - test_start > watchdog_cycles) begin
        fail($sformatf("watchdog: test longer than %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  task automatic begin_test(input string name, input longint limit);
    test_name = name;
    test_start = cycle;
    watchdog_cycles = limit;
    $display("test %s", name);
  endtask

  // Gray output, taken at every transfer
  logic [63:0] words[$];
  longint      last_cycles[$];

  always @(posedge clk) begin
    if (gray_valid && gray_ready) begin
      if (gray_last !== ((words.size() % WORDS_PER_TILE) == WORDS_PER_TILE - 1)) begin
        fail($sformatf("gray_last %0b on word %0d of a tile", gray_last, words.size() % WORDS_PER_TILE));
      end
      words.push_back(gray_data);
      if (gray_last) begin
        last_cycles.push_back(cycle);
      end
    end
  end

  task automatic wait_tiles(input int tiles, input longint limit);
    longint start;
    start = cycle;
    while (last_cycles.size() < tiles && cycle - start < limit) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (last_cycles.size() < tiles) begin
      fail($sformatf("%0d of %0d tiles out after %0d cycles", last_cycles.size(), tiles, limit));
    end
  endtask

  // Levels of a row whose pixel 0 carries the given area and cover and whose
  // other pixels carry none, by the quantizer's rule. An empty row is 0 and 0,
  // a row inside a full-dose figure 4096 and 4096.
  function automatic logic [255:0] row_levels(input int first_area, input int first_cover, input logic [255:0] config_bits);
    logic [255:0] levels;
    int sum;
    int error;
    int reading;
    int coverage;
    int value;
    int level;
    sum = 0;
    error = 0;
    for (int x = 0; x < TILE_PIXELS; x++) begin
      reading = (sum + (x == 0 ? first_area : 0)) & 32'hffff;
      if (reading >= 32768) begin
        reading -= 65536;
      end
      if (reading <= -FULL_DOSE || reading > FULL_DOSE) begin
        coverage = FULL_DOSE;
      end else begin
        coverage = reading < 0 ? 0 : reading;
      end
      value = coverage + error;
      level = 0;
      for (int i = 1; i < LEVELS; i++) begin
        if (value >= int'(config_bits[16*i +: 16])) begin
          level++;
        end
      end
      error = value - int'(NOMINAL[16*level +: 16]);
      error = error < ERROR_MIN ? ERROR_MIN : (error > ERROR_MAX ? ERROR_MAX : error);
      sum = (sum + (x == 0 ? first_cover : 0)) & 32'hffff;
      levels[4*x +: 4] = 4'(level);
    end
    return levels;
  endfunction

  // Word n of a tile whose rows all have these levels
  function automatic logic [63:0] tile_word(input logic [255:0] levels, input int n);
    return levels[64 * ((n / 4) % 4) +: 64];
  endfunction

  task automatic check_tile(input string what, input int tile, input logic [255:0] levels);
    int differing;
    int n;
    differing = 0;
    for (n = 0; n < WORDS_PER_TILE; n++) begin
      logic [63:0] word;
      logic [63:0] expected;
      word = words[tile * WORDS_PER_TILE + n];
      expected = tile_word(levels, n);
      if (word !== expected) begin
        if (differing < 4) begin
          fail($sformatf("%s word %0d (row %0d, pixels %0d to %0d) = 0x%016h, expected 0x%016h", what, n,
                         4 * (n / 16) + n % 4, 16 * ((n / 4) % 4), 16 * ((n / 4) % 4) + 15, word, expected));
        end
        differing++;
      end
    end
    if (differing > 0) begin
      fail($sformatf("%s: %0d of %0d words differ", what, differing, WORDS_PER_TILE));
    end else begin
      $display("%s: %0d words as expected", what, WORDS_PER_TILE);
    end
  endtask

  // Edge records
  function automatic logic [127:0] edge_record(input int x0, input int y0, input int x1, input int y1, input int dose,
                                               input bit tile_end, input bit no_edge);
    logic [127:0] record;
    record = '0;
    record[15:0] = 16'(x0);
    record[31:16] = 16'(y0);
    record[47:32] = 16'(x1);
    record[63:48] = 16'(y1);
    record[79:64] = 16'(dose);
    record[80] = tile_end;
    record[81] = no_edge;
    return record;
  endfunction

  function automatic logic [127:0] empty_tile();
    return edge_record(0, 0, 0, 0, 0, 1'b1, 1'b1);
  endfunction

  // The left edge of the whole tile at full dose: every pixel reads 4096
  function automatic logic [127:0] full_tile();
    return edge_record(0, 0, 0, TILE_UNITS, FULL_DOSE, 1'b1, 1'b0);
  endfunction

  // Called between clock edges; returns at the falling edge after the transfer.
  task automatic send_record(input logic [127:0] record);
    edge_data = record;
    edge_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!edge_ready);
    @(negedge clk);
    edge_valid = 1'b0;
  endtask

  // Ring access, driven and sampled at falling ring_clk edges

  // SR[0] goes first
  task automatic ring_load(input logic [255:0] config_bits);
    logic [RING_BITS-1:0] data;
    data = '0;
    data[255:0] = config_bits;
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      ring_in = data[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_pulse_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_write(input logic [255:0] config_bits);
    ring_load(config_bits);
    ring_pulse_update();
  endtask

  task automatic ring_idle(input int edges);
    repeat (edges) @(negedge ring_clk);
  endtask

  function automatic logic [255:0] default_config();
    return {THRESHOLDS_DEFAULT, DOSE_SCALE_DEFAULT};
  endfunction

  // Configuration B: unit dose scale and every threshold at one value
  function automatic logic [255:0] config_b(input logic [15:0] threshold);
    return {{15{threshold}}, DOSE_SCALE_DEFAULT};
  endfunction

  // Resets and start-up

  task automatic wait_ready(input longint limit, output longint waited);
    waited = 0;
    while (edge_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  // Both resets fall before the clocks start, or with them running on a
  // later test, and the output record starts empty.
  task automatic power_up(input logic ready);
    longint waited;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    edge_valid = 1'b0;
    edge_data = '0;
    gray_ready = ready;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    #(0.1);
    ring_running = 1'b1;
    clocks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    words.delete();
    last_cycles.delete();
    core_reset_release();
    wait_ready(2000, waited);
    if (edge_ready !== 1'b1) begin
      fail("power-up: edge_ready still low 2000 cycles after the core reset");
      finish_run();
    end
    ring_idle(10);
  endtask

  // Thresholds of a tile held for its whole sweep. Tile k waits at the gray
  // output while B arrives, tile k+1 starts on the other set with B, and tile
  // k+2 waits for tile k's set, which must not change the thresholds of
  // tile k's last pixels.
  task automatic run_thresholds(input bit full);
    logic [127:0] first_tile;
    logic [255:0] second_config;
    logic [255:0] first_levels;
    logic [255:0] later_levels;
    int first_area;

    first_tile = full ? full_tile() : empty_tile();
    second_config = config_b(full ? 16'hffff : 16'h0000);
    first_area = full ? FULL_DOSE : 0;
    first_levels = row_levels(first_area, first_area, default_config());
    later_levels = row_levels(first_area, first_area, second_config);
    $display("%s: row of tile k %064h", test_name, first_levels);
    $display("%s: row of tiles k+1 and k+2 %064h", test_name, later_levels);

    power_up(1'b0);
    send_record(first_tile);
    repeat (200) @(negedge clk);
    ring_write(second_config);
    ring_idle(40);
    send_record(first_tile);
    send_record(first_tile);
    @(negedge clk);
    gray_ready = 1'b1;
    wait_tiles(3, 5000);
    if (last_cycles.size() == 3) begin
      check_tile("tile k", 0, first_levels);
      check_tile("tile k+1", 1, later_levels);
      check_tile("tile k+2", 2, later_levels);
    end
  endtask

  // Back-to-back empty tiles with the gray output always ready, so that
  // only the sweep sets the pace
  task automatic run_sweep_period();
    string periods;
    longint period;
    longint longest;

    power_up(1'b1);
    for (int t = 0; t < TILES_TO_SWEEP; t++) begin
      send_record(empty_tile());
    end
    wait_tiles(TILES_TO_SWEEP, TILES_TO_SWEEP * 1200 + 500);
    if (last_cycles.size() < TILES_TO_SWEEP) begin
      return;
    end

    periods = "";
    longest = 0;
    for (int t = 1; t < TILES_TO_SWEEP; t++) begin
      period = last_cycles[t] - last_cycles[t - 1];
      periods = {periods, $sformatf(" %0d", period)};
      if (t >= 2 && period > longest) begin
        longest = period;
      end
    end
    $display("%s: gray_last periods%s", test_name, periods);
    if (longest > SWEEP_PERIOD_MAX) begin
      fail($sformatf("period %0d cycles from the third tile on, at most %0d allowed (periods%s)", longest,
                     SWEEP_PERIOD_MAX, periods));
    end
    for (int t = 0; t < TILES_TO_SWEEP; t++) begin
      check_tile($sformatf("tile %0d", t), t, row_levels(0, 0, default_config()));
    end
  endtask

  // A ring transfer launched while the core is in reset must not be taken
  // while the ring is in reset. The core reset holds the request up, and the
  // ring reset must then keep the core from taking it until the ring has
  // cleared it and answered the reload with its reset values.
  task automatic hold_request(input string part);
    @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b0;
    ring_write(config_b(16'h0000));
    ring_idle(8);
    $display("%s: B sent with the core in reset", part);
  endtask

  task automatic check_ready_low(input string part);
    for (int i = 1; i <= RING_RESET_HOLD_CYCLES; i++) begin
      @(posedge clk);
      if (edge_ready) begin
        fail($sformatf("%s: edge_ready rose %0d cycles after the core reset release, with ring_rst_n low", part, i));
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic ring_release_and_check(input string part);
    longint waited;
    longint bound;
    bound = 300 + longint'($ceil(8.0 * RING_PERIOD_NS / period_ns));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ready(bound, waited);
    if (edge_ready !== 1'b1) begin
      fail($sformatf("%s: edge_ready still low %0d cycles after the ring reset release", part, bound));
      return;
    end
    $display("%s: edge_ready high %0d cycles after the ring reset release", part, waited);
    words.delete();
    last_cycles.delete();
    send_record(empty_tile());
    wait_tiles(1, 2000);
    if (last_cycles.size() == 1) begin
      check_tile($sformatf("%s: tile after the ring reset", part), 0, row_levels(0, 0, default_config()));
    end
  endtask

  task automatic run_ring_reset();
    string part;

    power_up(1'b1);

    part = "ring clock stopped";
    hold_request(part);
    @(negedge ring_clk);
    ring_running = 1'b0;
    #(RING_PERIOD_NS);
    ring_rst_n = 1'b0;
    core_reset_release();
    check_ready_low(part);
    #(0.3);
    ring_running = 1'b1;
    ring_idle(4);
    ring_release_and_check(part);

    // The core leaves reset at its third clk edge after the release, before
    // the next ring_clk edge clears the request.
    part = "ring clock running";
    ring_idle(10);
    hold_request(part);
    @(posedge ring_clk);
    @(posedge clk);
    #(0.4 * period_ns);
    ring_rst_n = 1'b0;
    rst_n = 1'b1;
    check_ready_low(part);
    ring_release_and_check(part);
  endtask

  initial begin
    errors = 0;
    first_error = "";
    cycle = 0;
    test_start = 0;
    watchdog_cycles = 100000;
    test_name = "start";
    clocks_on = 1'b0;
    ring_running = 1'b0;
    period_ns = 1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    edge_valid = 1'b0;
    edge_data = '0;
    gray_ready = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    $display("release repair test %s, clk period %0.3f ns, ring_clk period %0.1f ns, %0d lanes", test_name, period_ns,
             RING_PERIOD_NS, LANES);

    // one test by +test, every test in turn without it
    case (test_name)
      "thresholds": begin
        begin_test("thresholds", 20000);
        run_thresholds(1'b0);
      end
      "thresholds_full": begin
        begin_test("thresholds_full", 20000);
        run_thresholds(1'b1);
      end
      "sweep_period": begin
        begin_test("sweep_period", 20000);
        run_sweep_period();
      end
      "ring_reset": begin
        begin_test("ring_reset", 30000);
        run_ring_reset();
      end
      "all": begin
        begin_test("thresholds", 20000);
        run_thresholds(1'b0);
        begin_test("thresholds_full", 20000);
        run_thresholds(1'b1);
        begin_test("sweep_period", 20000);
        run_sweep_period();
        begin_test("ring_reset", 30000);
        run_ring_reset();
      end
      default: begin
        fail($sformatf("no test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
