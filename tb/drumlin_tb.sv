// Self-checking top-level testbench of drumlin_rast
`timescale 1ns/1ps

module drumlin_tb;

  import drumlin_pkg::*;

  // Vector limits
  localparam int MAX_TILES = 256;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_CONFIGS = 32;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_UPDATES = 32;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int CLEAR_CYCLES = 256;

  // COVERAGE_WRAPPED is declared here rather than taken from drumlin_pkg, so
  // that the bench still builds against release 1.0, whose package lacks it.
  localparam int RING_WRAP_BIT = 261;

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

  // Run control
  string  test_name;
  int     seed;
  real    period_ns;
  real    ring_phase_ns;
  longint watchdog_cycles;
  int     errors;
  bit     clocks_on;

  // Vectors
  logic [127:0] tile_mem [0:MAX_TILES];
  logic [127:0] rec_mem [0:MAX_RECORDS-1];
  logic [255:0] cfg_mem [0:MAX_CONFIGS-1];
  logic [63:0]  exp_mem [0:MAX_WORDS-1];
  int n_tiles;
  int n_records;
  int n_configs;
  int n_blocks;

  function automatic int tile_rec_first(input int t);
    return int'(tile_mem[t + 1][31:0]);
  endfunction

  function automatic int tile_rec_count(input int t);
    return int'(tile_mem[t + 1][47:32]);
  endfunction

  function automatic int tile_block(input int t);
    return int'(tile_mem[t + 1][63:48]);
  endfunction

  function automatic int tile_cfg_first(input int t);
    return int'(tile_mem[t + 1][71:64]);
  endfunction

  function automatic int tile_cfg_count(input int t);
    return int'(tile_mem[t + 1][79:72]);
  endfunction

  function automatic int tile_tag(input int t);
    return int'(tile_mem[t + 1][87:80]);
  endfunction

  function automatic int tile_flags(input int t);
    return int'(tile_mem[t + 1][95:88]);
  endfunction

  function automatic int tile_updates(input int t);
    return int'(tile_mem[t + 1][127:96]);
  endfunction

  // Per-tile bookkeeping
  longint first_acc [MAX_TILES];
  longint end_acc [MAX_TILES];
  real    first_acc_ns [MAX_TILES];
  longint first_out [MAX_TILES];
  longint group15_out [MAX_TILES];
  longint stall_mark [MAX_TILES];
  int     match_mask [MAX_TILES];
  bit     tile_done [MAX_TILES];
  bit     tile_lost [MAX_TILES];

  // Clocks
  longint cycle;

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
    #(ring_phase_ns);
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

  // last cycle with gray_ready low, for the sweep period
  longint last_stall_cycle;

  always @(posedge clk) begin
    if (gray_ready !== 1'b1) begin
      last_stall_cycle <= cycle;
    end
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
    if (errors >= 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  function automatic longint cycles_of_ns(input real ns);
    return longint'($rtoi(ns / period_ns));
  endfunction

  // Watchdog
  initial begin
    wait (clocks_on);
    forever begin
      #(1000.0 * period_ns);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  // Reset checks
  longint release_cycle;

  always @(posedge rst_n) begin
    release_cycle = cycle;
  end

  always @(negedge rst_n) begin
    #(0.01);
    if (!rst_n && (edge_ready || gray_valid)) begin
      fail($sformatf("edge_ready=%0b gray_valid=%0b not dropped at once by rst_n", edge_ready, gray_valid));
    end
  end

  // Transfers and handshake rules, sampled at each rising clk edge
  bit          gray_stalled;
  logic [63:0] gray_held_data;
  logic        gray_held_last;
  int          ready_low_run;
  longint      backpressure_at [$];

  // Edge queue full (edge_ready low 3 cycles with a record waiting) somewhere in a window
  function automatic bit backpressure_between(input longint from, input longint to);
    foreach (backpressure_at[i]) begin
      if (backpressure_at[i] >= from && backpressure_at[i] <= to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (edge_valid && edge_ready) begin
        fail("edge record transfer while rst_n is low");
      end
      if (gray_valid && gray_ready) begin
        fail("gray word transfer while rst_n is low");
      end
      if (edge_ready || gray_valid) begin
        fail($sformatf("edge_ready=%0b gray_valid=%0b while rst_n is low", edge_ready, gray_valid));
      end
      gray_stalled = 1'b0;
    end else begin
      if (edge_ready && (cycle - release_cycle) < CLEAR_CYCLES) begin
        fail($sformatf("edge_ready high %0d cycles after rst_n release, before the clear pass", cycle - release_cycle));
      end
      if (gray_stalled) begin
        if (!gray_valid) begin
          fail("gray_valid dropped before its word was taken");
        end else if (gray_data !== gray_held_data || gray_last !== gray_held_last) begin
          fail("gray_data or gray_last changed before its word was taken");
        end
      end
      gray_stalled = gray_valid && !gray_ready;
      gray_held_data = gray_data;
      gray_held_last = gray_last;
      if (edge_valid && !edge_ready) begin
        ready_low_run++;
      end else begin
        ready_low_run = 0;
      end
      if (ready_low_run == 3) begin
        backpressure_at.push_back(cycle);
      end
    end
  end

  // Scoreboard
  int  expect_queue [$];
  int  sb_word;
  int  sb_mask;
  int  sb_bad_words;
  int  sb_first_bad_word [8];
  logic [63:0] sb_first_bad_data [8];
  int  tiles_out;
  int  tiles_since_reset;
  bit  sticky_clamped;
  bit  sticky_saturated;
  bit  sticky_wrapped;

  function automatic logic [63:0] expected_word(input int t, input int c, input int w);
    return exp_mem[(tile_block(t) + c) * WORDS_PER_TILE + w];
  endfunction

  always @(posedge clk) begin
    if (rst_n && gray_valid && gray_ready) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("gray word %h with no tile expected", gray_data));
      end else begin
        int t;
        int count;
        t = expect_queue[0];
        count = tile_cfg_count(t);
        if (sb_word == 0) begin
          sb_mask = (1 << count) - 1;
          sb_bad_words = 0;
          first_out[t] = cycle;
          stall_mark[t] = last_stall_cycle;
          for (int c = 0; c < 8; c++) begin
            sb_first_bad_word[c] = -1;
          end
        end
        if (sb_word == 240) begin
          group15_out[t] = cycle;
        end
        for (int c = 0; c < count; c++) begin
          if (gray_data !== expected_word(t, c, sb_word)) begin
            if (sb_first_bad_word[c] < 0) begin
              sb_first_bad_word[c] = sb_word;
              sb_first_bad_data[c] = gray_data;
            end
            sb_mask &= ~(1 << c);
          end
        end
        if (count == 1 && gray_data !== expected_word(t, 0, sb_word)) begin
          sb_bad_words++;
          if (sb_bad_words <= 4) begin
            $display("ERROR detail: tile %0d word %0d (row %0d, columns %0d..%0d): expected %h, seen %h",
                     t, sb_word, 4 * (sb_word / 16) + sb_word % 4, 16 * ((sb_word / 4) % 4),
                     16 * ((sb_word / 4) % 4) + 15, expected_word(t, 0, sb_word), gray_data);
          end
        end
        if (gray_last !== (sb_word == WORDS_PER_TILE - 1)) begin
          fail($sformatf("tile %0d word %0d: gray_last=%0b", t, sb_word, gray_last));
        end
        sb_word++;
        if (sb_word == WORDS_PER_TILE) begin
          if (sb_mask == 0) begin
            if (count == 1) begin
              fail($sformatf("tile %0d (tag %0d): %0d of 256 words differ from the model", t, tile_tag(t), sb_bad_words));
            end else begin
              for (int c = 0; c < count; c++) begin
                $display("ERROR detail: tile %0d under configuration %0d: first differing word %0d, expected %h, seen %h",
                         t, tile_cfg_first(t) + c, sb_first_bad_word[c],
                         expected_word(t, c, sb_first_bad_word[c]), sb_first_bad_data[c]);
              end
              fail($sformatf("tile %0d (tag %0d) matches none of its %0d configurations as a whole", t, tile_tag(t), count));
            end
          end
          match_mask[t] = sb_mask;
          tile_done[t] = 1'b1;
          if ((tile_flags(t) & 1) != 0) begin
            sticky_clamped = 1'b1;
          end
          if ((tile_flags(t) & 2) != 0) begin
            sticky_saturated = 1'b1;
          end
          if ((tile_flags(t) & 4) != 0) begin
            sticky_wrapped = 1'b1;
          end
          tiles_out++;
          tiles_since_reset++;
          sb_word = 0;
          void'(expect_queue.pop_front());
        end
      end
    end
  end

  // Output tiles in flight are lost at a core reset
  task automatic flush_expected();
    foreach (expect_queue[i]) begin
      tile_lost[expect_queue[i]] = 1'b1;
    end
    expect_queue.delete();
    sb_word = 0;
    tiles_since_reset = 0;
    sticky_clamped = 1'b0;
    sticky_saturated = 1'b0;
    sticky_wrapped = 1'b0;
  endtask

  task automatic wait_drained(input longint limit, input string what);
    longint start;
    start = cycle;
    while (expect_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d tiles still expected after %0d cycles (word %0d of tile %0d)",
                       what, expect_queue.size(), limit, sb_word, expect_queue[0]));
        finish_run();
      end
    end
  endtask

  // Gray output back-pressure
  int gray_mode;
  int gray_percent;
  bit gray_hold;

  always @(negedge clk) begin
    if (gray_hold) begin
      gray_ready <= 1'b0;
    end else if (gray_mode == 0) begin
      gray_ready <= 1'b1;
    end else begin
      gray_ready <= ($urandom_range(99, 0) < gray_percent);
    end
  end

  // Edge record driver
  bit drv_abort;
  bit drv_busy;
  int gap_mode;

  function automatic int next_gap();
    int roll;
    if (gap_mode == 0) begin
      return 0;
    end
    if (gap_mode == 2) begin
      return $urandom_range(20, 8);
    end
    roll = $urandom_range(999, 0);
    if (roll < 15) begin
      return $urandom_range(300, 40);
    end
    if (roll < 300) begin
      return $urandom_range(12, 1);
    end
    return 0;
  endfunction

  // Called between clock edges; returns at the falling edge after the transfer.
  task automatic offer_record(input logic [127:0] record, output bit taken, output longint at);
    edge_data = record;
    edge_valid = 1'b1;
    taken = 1'b0;
    at = -1;
    forever begin
      @(posedge clk);
      if (edge_ready) begin
        taken = 1'b1;
        at = cycle;
        break;
      end
      if (drv_abort) begin
        break;
      end
    end
    @(negedge clk);
    edge_valid = 1'b0;
  endtask

  task automatic accept_bookkeeping(input int t, input int i, input longint at);
    if (i == 0) begin
      first_acc[t] = at;
      first_acc_ns[t] = $realtime;
      expect_queue.push_back(t);
    end
    if (i == tile_rec_count(t) - 1) begin
      end_acc[t] = at;
    end
  endtask

  task automatic send_tile(input int t);
    bit taken;
    longint at;
    for (int i = 0; i < tile_rec_count(t); i++) begin
      int gap;
      gap = next_gap();
      repeat (gap) @(negedge clk);
      if (drv_abort) begin
        return;
      end
      offer_record(rec_mem[tile_rec_first(t) + i], taken, at);
      if (!taken) begin
        return;
      end
      accept_bookkeeping(t, i, at);
    end
  endtask

  task automatic send_tiles(input int from, input int to);
    drv_busy = 1'b1;
    @(negedge clk);
    for (int t = from; t <= to; t++) begin
      if (drv_abort) begin
        break;
      end
      send_tile(t);
    end
    drv_busy = 1'b0;
  endtask

  // Offer record i of tile t no earlier than cycle at_cycle
  task automatic send_record_at(input int t, input int i, input longint at_cycle);
    bit taken;
    longint at;
    @(negedge clk);
    while (cycle < at_cycle) begin
      @(negedge clk);
    end
    offer_record(rec_mem[tile_rec_first(t) + i], taken, at);
    if (taken) begin
      accept_bookkeeping(t, i, at);
    end
  endtask

  function automatic int first_tile_of_tag(input int tag);
    for (int t = 0; t < n_tiles; t++) begin
      if (tile_tag(t) == tag) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int last_tile_of_tag(input int tag);
    int last;
    last = -1;
    for (int t = 0; t < n_tiles; t++) begin
      if (tile_tag(t) == tag) begin
        last = t;
      end
    end
    return last;
  endfunction

  task automatic send_tag(input int tag);
    send_tiles(first_tile_of_tag(tag), last_tile_of_tag(tag));
  endtask

  // Register ring access, driven at falling ring_clk edges

  task automatic ring_idle(input int edges);
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  // Shifts 288 bits, SR[0] first; data_out holds SR as it was before the first shift.
  task automatic ring_shift_bits(input logic [RING_BITS-1:0] data_in, input bit recirculate,
                                 output logic [RING_BITS-1:0] data_out);
    @(negedge ring_clk);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_in = recirculate ? ring_out : data_in[i];
      ring_shift = 1'b1;
      @(posedge ring_clk);
      data_out[i] = ring_out;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // Shift is held high with capture, which must win
  task automatic ring_pulse_capture();
    @(negedge ring_clk);
    ring_capture = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  longint update_cycle;

  task automatic ring_pulse_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_cycle = cycle;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_load(input logic [255:0] config_bits, input bit bist_start);
    logic [RING_BITS-1:0] data;
    logic [RING_BITS-1:0] unused;
    data = '0;
    data[255:0] = config_bits;
    data[RING_BIST_START] = bist_start;
    ring_shift_bits(data, 1'b0, unused);
  endtask

  task automatic ring_write(input logic [255:0] config_bits, input bit bist_start);
    ring_load(config_bits, bist_start);
    ring_pulse_update();
  endtask

  // Status as read back by capture
  logic [255:0] rd_config;
  bit           rd_bist_done;
  bit           rd_bist_refused;
  bit           rd_clamped;
  bit           rd_saturated;
  bit           rd_wrapped;
  logic [9:0]   rd_bist_fail;
  logic [15:0]  rd_tile_count;

  task automatic ring_read_status(input logic [RING_BITS-1:0] next_data, input bit load_next);
    logic [RING_BITS-1:0] sr;
    ring_pulse_capture();
    ring_shift_bits(next_data, !load_next, sr);
    if (sr[RING_BIST_START] !== 1'b0) begin
      fail("SR[256] not zero after capture");
    end
    rd_config = sr[255:0];
    rd_bist_done = sr[RING_BIST_DONE];
    rd_bist_refused = sr[RING_BIST_REFUSED];
    rd_clamped = sr[RING_COORD_CLAMPED];
    rd_saturated = sr[RING_DOSE_SATURATED];
    rd_wrapped = sr[RING_WRAP_BIT];
    rd_bist_fail = sr[RING_BIST_FAIL +: 10];
    rd_tile_count = sr[RING_TILE_COUNT +: 16];
    $display("ring status: done %0b refused %0b clamped %0b saturated %0b wrapped %0b fail %03h tile_count %0d",
             rd_bist_done, rd_bist_refused, rd_clamped, rd_saturated, rd_wrapped, rd_bist_fail, rd_tile_count);
  endtask

  // Status against the scoreboard; the snapshot may be 8 ring periods old, so wait first.
  task automatic check_status(input string what);
    logic [RING_BITS-1:0] none;
    none = '0;
    ring_idle(10);
    ring_read_status(none, 1'b0);
    if (rd_tile_count !== 16'(tiles_since_reset)) begin
      fail($sformatf("%s: TILE_COUNT %0d, %0d tiles sent out since the core reset", what, rd_tile_count, tiles_since_reset));
    end
    if (rd_clamped !== sticky_clamped) begin
      fail($sformatf("%s: COORD_CLAMPED %0b, expected %0b", what, rd_clamped, sticky_clamped));
    end
    if (rd_saturated !== sticky_saturated) begin
      fail($sformatf("%s: DOSE_SATURATED %0b, expected %0b", what, rd_saturated, sticky_saturated));
    end
    if (rd_wrapped !== sticky_wrapped) begin
      fail($sformatf("%s: COVERAGE_WRAPPED %0b, expected %0b", what, rd_wrapped, sticky_wrapped));
    end
    if (rd_bist_fail !== 10'd0) begin
      fail($sformatf("%s: BIST_FAIL %03h", what, rd_bist_fail));
    end
  endtask

  function automatic logic [255:0] default_config();
    logic [255:0] bits;
    bits[15:0] = DOSE_SCALE_DEFAULT;
    bits[255:16] = THRESHOLDS_DEFAULT;
    return bits;
  endfunction

  // Start-up and resets

  task automatic wait_edge_ready(input longint limit, input string what, output longint rise);
    longint start;
    start = cycle;
    rise = -1;
    forever begin
      @(posedge clk);
      if (rst_n && edge_ready) begin
        rise = cycle;
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: edge_ready still low after %0d cycles", what, limit));
        break;
      end
    end
    @(negedge clk);
  endtask

  // With no record offered, edge_ready must stay high (a reload carrying BIST_START would drop it)
  task automatic check_ready_steady(input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (!edge_ready) begin
        fail($sformatf("%s: edge_ready dropped %0d cycles after it rose with no record offered", what, i));
        break;
      end
    end
    @(negedge clk);
  endtask

  // Wait until edge_ready has stayed high for 100 cycles with no record offered
  task automatic wait_ready_settled(input longint limit, input string what);
    longint start;
    int run;
    start = cycle;
    run = 0;
    while (run < 100) begin
      @(posedge clk);
      run = edge_ready ? run + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("%s: edge_ready never settled high", what));
        break;
      end
    end
    @(negedge clk);
  endtask

  // Assert rst_n a fraction of a cycle after a rising clk edge
  task automatic core_reset_assert(input real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  // Core reset with no traffic, back once the reload has been answered
  task automatic core_reset_alone(input string what);
    longint rise;
    core_reset_assert(0.5);
    flush_expected();
    repeat (3) @(posedge clk);
    core_reset_release();
    wait_edge_ready(2000, what, rise);
  endtask

  // Abort the driver and forget the output in flight once the core is in reset
  task automatic abort_driver();
    drv_abort = 1'b1;
    while (drv_busy) begin
      @(negedge clk);
    end
    @(negedge clk);
    drv_abort = 1'b0;
    edge_valid = 1'b0;
  endtask

  task automatic load_case(input string name);
    string base;
    string bench_file;
    logic [127:0] head;
    // Cases lie in tests/cases of the tree that holds this bench, which for
    // the change is its patched copy under build/.
    bench_file = `__FILE__;
    base = {bench_file.substr(0, bench_file.len() - 17), "tests/cases/", name};
    $readmemh({base, ".tile"}, tile_mem);
    $readmemh({base, ".rec"}, rec_mem);
    $readmemh({base, ".cfg"}, cfg_mem);
    $readmemh({base, ".exp"}, exp_mem);
    head = tile_mem[0];
    n_tiles = int'(head[31:0]);
    n_records = int'(head[63:32]);
    n_configs = int'(head[95:64]);
    n_blocks = int'(head[127:96]);
    if (n_tiles <= 0 || n_tiles > MAX_TILES || n_records > MAX_RECORDS
        || n_configs > MAX_CONFIGS || n_blocks * WORDS_PER_TILE > MAX_WORDS) begin
      fail($sformatf("case %s does not fit the bench: %0d tiles, %0d records", name, n_tiles, n_records));
      finish_run();
    end
    $display("case %s: %0d tiles, %0d records, %0d configurations", name, n_tiles, n_records, n_configs);
  endtask

  // Both resets fall once before the clocks start, so that the asynchronous
  // reset flops see an edge whatever their initial state.
  task automatic start_up();
    longint rise;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(0.1);
    edge_valid = 1'b0;
    edge_data = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clocks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_reset_release();
    wait_edge_ready(2000, "start-up", rise);
    ring_idle(3);
  endtask

  // Runs

  task automatic program_first_config();
    if (cfg_mem[0] !== default_config()) begin
      ring_write(cfg_mem[0], 1'b0);
      ring_idle(5);
    end
  endtask

  function automatic real rate_of(input int from_tile, input int last_tile);
    longint updates;
    updates = 0;
    for (int t = from_tile; t < last_tile; t++) begin
      updates += tile_updates(t);
    end
    return real'(updates) / real'(first_acc[last_tile] - first_acc[from_tile]);
  endfunction

  function automatic int sweep_cycles_of(input int t);
    return int'(group15_out[t] - first_out[t] + 64);
  endfunction

  // Tile t follows tile t - 1 at the sweep's own rate when all its records were
  // taken before the first word of t - 1, it is light enough to be summed while
  // t - 1 is swept, and gray_ready stayed high. The period is then the time from
  // the first word of t - 1 to that of t, and 0 is returned otherwise.
  function automatic int sweep_period_of(input int t);
    if (t < 1 || !tile_done[t - 1] || !tile_done[t] || tile_lost[t - 1] || tile_lost[t]) begin
      return 0;
    end
    if (first_out[t - 1] <= 0 || first_out[t] <= first_out[t - 1] || end_acc[t] <= 0 || end_acc[t] > first_out[t - 1]) begin
      return 0;
    end
    if (tile_updates(t) > 200 || tile_rec_count(t) > 64 || stall_mark[t] >= first_out[t - 1]) begin
      return 0;
    end
    return int'(first_out[t] - first_out[t - 1]);
  endfunction

  // One tile is swept every 1,024 cycles: FIGURE sweep_period is the longest
  // period of the back-to-back tiles of the run.
  task automatic report_sweep_period();
    int period;
    int pairs;
    period = 0;
    pairs = 0;
    for (int t = 1; t < n_tiles; t++) begin
      if (sweep_period_of(t) > 0) begin
        pairs++;
        if (sweep_period_of(t) > period) begin
          period = sweep_period_of(t);
        end
      end
    end
    $display("sweep period: %0d back-to-back tile pairs, longest %0d cycles", pairs, period);
    if (pairs < 4) begin
      fail($sformatf("only %0d back-to-back tile pairs to measure the sweep period", pairs));
    end
    $display("FIGURE sweep_period %0d", period);
  endtask

  task automatic run_workload();
    longint updates;
    real rate;
    int sweep;
    load_case("workload");
    gray_mode = 0;
    gap_mode = 0;
    start_up();
    program_first_config();
    send_tiles(0, n_tiles - 1);
    wait_drained(40000, "workload");
    updates = 0;
    for (int t = 2; t < n_tiles - 1; t++) begin
      updates += tile_updates(t);
    end
    rate = rate_of(2, n_tiles - 1);
    sweep = 0;
    for (int t = 0; t < n_tiles; t++) begin
      if (sweep_cycles_of(t) > sweep) begin
        sweep = sweep_cycles_of(t);
      end
      if (sweep_cycles_of(t) != 1024) begin
        fail($sformatf("tile %0d swept in %0d cycles with gray_ready high", t, sweep_cycles_of(t)));
      end
    end
    $display("steady window: tiles 2 to %0d, %0d updates in %0d cycles, edge_ready back-pressure %0s before it",
             n_tiles - 2, updates, first_acc[n_tiles - 1] - first_acc[2],
             backpressure_between(first_acc[0], first_acc[2]) ? "seen" : "not seen");
    if (!backpressure_between(first_acc[0], first_acc[2])) begin
      fail("the edge queue was not full at the start of the steady window, so the window does not measure the lanes");
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE updates_per_cycle %0.3f", rate);
    $display("FIGURE sweep_cycles %0d", sweep);
    $display("FIGURE steady_start_ns %0d", $rtoi(first_acc_ns[2]));
    $display("FIGURE steady_end_ns %0d", $rtoi(first_acc_ns[n_tiles - 1]));
    check_status("workload end");
  endtask

  task automatic run_rate();
    string names [5];
    names = '{"shallow", "slope -1/4 aligned", "slope -1/4 half pixel", "slope +1/4 aligned", "slope +1/4 half pixel"};
    load_case("rate");
    gray_mode = 0;
    gap_mode = 0;
    start_up();
    send_tiles(0, n_tiles - 1);
    wait_drained(60000, "rate");
    for (int tag = 0; tag < 5; tag++) begin
      int base;
      int last;
      real rate;
      bit full;
      base = first_tile_of_tag(tag);
      last = last_tile_of_tag(tag);
      rate = rate_of(base + 2, last);
      $display("RATE %s: %0.3f updates per cycle over tiles %0d to %0d (%0.1f%% of LANES/2)",
               names[tag], rate, base + 2, last - 1, 100.0 * rate / (LANES / 2.0));
      if (!backpressure_between(first_acc[base], first_acc[base + 2])) begin
        fail($sformatf("%s: the edge queue was not full at the start of the window", names[tag]));
      end
      if (rate < 0.9 * LANES / 2.0) begin
        fail($sformatf("%s: %0.3f updates per cycle, below 90%% of LANES/2", names[tag], rate));
      end
      for (int t = base; t <= last; t++) begin
        if (sweep_cycles_of(t) != 1024) begin
          fail($sformatf("tile %0d swept in %0d cycles with gray_ready high", t, sweep_cycles_of(t)));
        end
      end
    end
    check_status("rate end");
  endtask

  task automatic run_random();
    load_case($sformatf("random_%0d", seed));
    gray_mode = 1;
    gray_percent = 60;
    gap_mode = 1;
    start_up();
    program_first_config();
    fork
      send_tiles(0, n_tiles - 1);
      begin
        // long output stalls now and then
        while (tiles_out < n_tiles) begin
          repeat ($urandom_range(4000, 1500)) @(negedge clk);
          gray_hold = 1'b1;
          repeat ($urandom_range(1500, 100)) @(negedge clk);
          gray_hold = 1'b0;
        end
      end
    join_any
    wait_drained(200000, "random");
    wait (tiles_out == n_tiles);
    gray_hold = 1'b0;
    gray_mode = 0;
    repeat (200) @(posedge clk);
    check_status("random end");
  endtask

  task automatic run_directed();
    int stalls_left;
    load_case("directed");
    gray_mode = 0;
    gap_mode = 0;
    start_up();
    // R1: output stalls of 2,000 cycles at random points of the dense and sparse tiles
    stalls_left = 3;
    fork
      send_tag(1);
      begin
        while (stalls_left > 0) begin
          repeat ($urandom_range(2500, 200)) @(negedge clk);
          gray_hold = 1'b1;
          repeat (2000) @(negedge clk);
          gray_hold = 1'b0;
          stalls_left--;
        end
      end
    join
    wait_drained(60000, "dense, sparse and empty tiles");
    send_tag(2);
    wait_drained(20000, "tile ends");
    check_status("after the tile-end tiles");
    for (int tag = 3; tag <= 7; tag++) begin
      send_tag(tag);
    end
    wait_drained(80000, "directed");
    check_status("directed end");

    // R15: readings below zero from rounding clamp to 0, overlaps of 7, 16 and 17
    // read in range, and none of them sets COVERAGE_WRAPPED
    core_reset_alone("core reset after the overlapping figures");
    check_status("core reset alone after a wrap");
    send_tag(8);
    wait_drained(20000, "readings in range");
    check_status("readings in range");

    // R15: each out-of-range tile prints full and sets the flag, which a core reset clears
    for (int tag = 9; tag <= 14; tag++) begin
      send_tag(tag);
      wait_drained(20000, "out-of-range readings");
      check_status($sformatf("out-of-range tile, tag %0d", tag));
      core_reset_alone("core reset after an out-of-range tile");
      check_status($sformatf("core reset alone after tag %0d", tag));
    end

    // R19: the last pixel of the last tile wraps. The core then idles long enough
    // for every clock gate to close before the capture.
    send_tag(15);
    wait_drained(20000, "wrap in the last row group");
    report_sweep_period();
    repeat (2000) @(posedge clk);
    check_status("wrap in the last row group, then idle");
    core_reset_alone("core reset after the last tile");
    check_status("directed end, after a core reset alone");
  endtask

  // Configuration switch. A tile is sent only after the previous tile's output has
  // started, so its set is free and it starts within a few cycles of its first record.
  // It must use the old configuration when that record came 64 cycles or more before
  // the update edge, and the new one when it came more than 4 ring periods and 16
  // cycles after. The offset 57 lands just past that bound.
  longint cfg_update_at [MAX_UPDATES];

  task automatic run_config();
    int updates;
    int offsets [13];
    longint switch_margin;
    int low;
    offsets = '{-12, -3, 1, 4, 6, 8, 10, 12, 14, 18, 40, 57, 900};
    load_case("config");
    gray_mode = 0;
    gap_mode = 0;
    updates = n_configs - 1;
    switch_margin = cycles_of_ns(4 * RING_PERIOD_NS) + 16;
    start_up();
    ring_load(cfg_mem[1], 1'b0);
    send_tiles(0, 0);
    for (int u = 0; u < updates; u++) begin
      int base;
      longint plan;
      base = first_tile_of_tag(u);
      // tile base was sent; wait for its output to start
      wait (first_out[base] > 0 || tile_lost[base]);
      // the update edge comes 5.5 ring periods after this falling edge
      @(negedge ring_clk);
      plan = cycle + cycles_of_ns(5.5 * RING_PERIOD_NS);
      fork
        begin
          repeat (4) @(negedge ring_clk);
          ring_pulse_update();
          cfg_update_at[u] = update_cycle;
        end
        begin
          send_record_at(base + 1, 0, plan + offsets[u % 13]);
          for (int i = 1; i < tile_rec_count(base + 1); i++) begin
            send_record_at(base + 1, i, 0);
          end
        end
      join
      if (u + 2 < n_configs) begin
        ring_load(cfg_mem[u + 2], 1'b0);
      end
      for (int t = base + 2; t <= last_tile_of_tag(u) + 1 && t < n_tiles; t++) begin
        wait (first_out[t - 1] > 0);
        send_tiles(t, t);
      end
    end
    for (int t = last_tile_of_tag(updates - 1) + 2; t < n_tiles; t++) begin
      wait (first_out[t - 1] > 0);
      send_tiles(t, t);
    end
    wait_drained(20000, "configuration run");

    // Every tile uses one configuration whole; timing bounds and monotonic order
    low = 0;
    for (int t = 0; t < n_tiles; t++) begin
      int allowed;
      int first;
      int chosen;
      allowed = 0;
      first = tile_cfg_first(t);
      for (int c = 0; c < tile_cfg_count(t); c++) begin
        if ((match_mask[t] >> c) & 1) begin
          allowed |= 1 << (first + c);
        end
      end
      for (int u = 0; u < updates; u++) begin
        bit old_needed;
        bit new_needed;
        old_needed = first_acc[t] + 64 <= cfg_update_at[u];
        new_needed = first_acc[t] > cfg_update_at[u] + switch_margin && t > 0 && first_out[t - 1] < first_acc[t];
        for (int e = 0; e < n_configs; e++) begin
          if (old_needed && e > u) begin
            allowed &= ~(1 << e);
          end
          if (new_needed && e <= u) begin
            allowed &= ~(1 << e);
          end
        end
      end
      chosen = -1;
      for (int e = low; e < n_configs; e++) begin
        if (chosen < 0 && ((allowed >> e) & 1)) begin
          chosen = e;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("tile %0d (first record at cycle %0d): matches configurations %b, none allowed by the update times and order from %0d",
                       t, first_acc[t], match_mask[t] << first, low));
      end else begin
        if (chosen > low) begin
          $display("configuration %0d first used by tile %0d, first record at cycle %0d, update at cycle %0d (offset %0d)",
                   chosen, t, first_acc[t], cfg_update_at[chosen - 1], first_acc[t] - cfg_update_at[chosen - 1]);
        end
        low = chosen;
      end
    end
    check_status("configuration end");
  endtask

  // Core and ring resets
  real reset_fractions [6];
  longint ring_release_cycle;

  task automatic stream_tag_async(input int tag);
    fork
      begin
        int first;
        int last;
        first = first_tile_of_tag(tag);
        last = last_tile_of_tag(tag);
        drv_busy = 1'b1;
        @(negedge clk);
        for (int t = first; t <= last; t++) begin
          if (drv_abort) begin
            break;
          end
          gap_mode = (t == last) ? 2 : 1;
          send_tile(t);
        end
        drv_busy = 1'b0;
      end
    join_none
    #0;
  endtask

  // Wait until the second tile of a tag is coming out while records still go in
  task automatic wait_both_ports_busy(input int tag);
    int first;
    longint start;
    first = first_tile_of_tag(tag);
    start = cycle;
    forever begin
      @(posedge clk);
      if (tile_done[first] && sb_word >= 40 && edge_valid && drv_busy) begin
        break;
      end
      if (cycle - start > 20000) begin
        fail($sformatf("tag %0d: traffic on both ports never seen", tag));
        break;
      end
    end
  endtask

  task automatic wait_driver_idle();
    while (drv_busy) begin
      @(negedge clk);
    end
  endtask

  // Core reset in mid-traffic; the next tag starts with its first record already offered
  task automatic reset_in_traffic(input int tag, input real fraction, input bit update_inside);
    longint rise;
    int next;
    wait_both_ports_busy(tag);
    $display("core reset at %0.2f of a cycle, tile %0d word %0d on the output", fraction, expect_queue[0], sb_word);
    core_reset_assert(fraction);
    flush_expected();
    if (update_inside) begin
      ring_pulse_update();
      $display("ring_update at cycle %0d during the core reset", update_cycle);
    end
    repeat (5) @(posedge clk);
    core_reset_release();
    repeat (10) @(posedge clk);
    abort_driver();
    next = first_tile_of_tag(tag + 1);
    stream_tag_async(tag + 1);
    wait_edge_ready(1000, "reload after a core reset", rise);
    while (first_acc[next] == 0 && cycle - rise < 50) begin
      @(posedge clk);
    end
    if (first_acc[next] != rise) begin
      fail($sformatf("first record after the core reset accepted at cycle %0d, edge_ready rose at %0d", first_acc[next], rise));
    end
    $display("edge_ready rose %0d cycles after rst_n release", rise - release_cycle);
  endtask

  // Ring shift starting at the current falling ring_clk edge
  task automatic ring_shift_now(input logic [RING_BITS-1:0] data_in, output logic [RING_BITS-1:0] data_out);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_in = data_in[i];
      ring_shift = 1'b1;
      @(posedge ring_clk);
      data_out[i] = ring_out;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  function automatic logic [RING_BITS-1:0] ring_default();
    logic [RING_BITS-1:0] bits;
    bits = '0;
    bits[255:0] = default_config();
    return bits;
  endfunction

  // Shift a pattern in from the k-th rising ring_clk edge after ring_rst_n release, then read SR
  task automatic ring_edge_after_release(input int k);
    logic [RING_BITS-1:0] pattern;
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] seen;
    logic [RING_BITS-1:0] zeros;
    int taken;
    for (int i = 0; i < RING_BITS; i += 32) begin
      pattern[i +: 32] = $urandom();
    end
    // the first two bits differ from the SR defaults that an ignored shift leaves in their place
    pattern[1:0] = 2'b11;
    zeros = '0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b1;
    if (k > 1) begin
      repeat (k - 1) @(posedge ring_clk);
      @(negedge ring_clk);
    end
    ring_shift_now(pattern, seen);
    ring_shift_now(zeros, seen);
    taken = RING_BITS - ((k < 3) ? 3 - k : 0);
    for (int j = 0; j < RING_BITS; j++) begin
      expected[j] = (j >= RING_BITS - taken) ? pattern[j] : ring_default()[j + taken];
    end
    if (seen !== expected) begin
      fail($sformatf("shift from ring_clk edge %0d after ring_rst_n release: SR %h, expected %h", k, seen, expected));
    end else begin
      $display("shift from ring_clk edge %0d after ring_rst_n release: %0d of 288 shifts taken, as expected", k, taken);
    end
  endtask

  task automatic run_resets();
    longint rise;
    logic [RING_BITS-1:0] seen;
    logic [RING_BITS-1:0] zeros;
    int offsets [3];
    reset_fractions = '{0.1, 0.3, 0.5, 0.7, 0.9, 0.62};
    offsets = '{5, 60, 200};
    zeros = '0;
    load_case("resets");
    watchdog_cycles = 300000;
    gray_mode = 1;
    gray_percent = 85;
    start_up();

    // Program the ring twice, then core resets at six offsets in a cycle
    ring_write(cfg_mem[1], 1'b0);
    ring_write(cfg_mem[2], 1'b0);
    ring_idle(5);
    stream_tag_async(1);
    for (int k = 1; k <= 6; k++) begin
      if (k == 6) begin
        ring_load(cfg_mem[3], 1'b0);
      end
      reset_in_traffic(k, reset_fractions[k - 1], k == 6);
    end
    wait_driver_idle();
    wait_drained(20000, "after the core resets");
    check_status("after the core resets");

    // Ring reset alone in mid-traffic, then ring accesses from edges 1, 2 and 3
    stream_tag_async(8);
    wait_both_ports_busy(8);
    $display("ring reset in mid-traffic, tile %0d word %0d on the output", expect_queue[0], sb_word);
    ring_edge_after_release(1);
    ring_edge_after_release(2);
    ring_edge_after_release(3);
    wait_driver_idle();

    // Defaults after a ring reset: SR first, then the holding registers by capture
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_shift_now(zeros, seen);
    if (seen !== ring_default()) begin
      fail($sformatf("SR after ring reset %h, expected %h", seen, ring_default()));
    end
    ring_idle(10);
    ring_read_status(zeros, 1'b0);
    if (rd_config !== default_config()) begin
      fail($sformatf("holding registers after ring reset %h, expected defaults", rd_config));
    end
    wait_drained(20000, "ring reset traffic");
    send_tag(9);
    wait_drained(20000, "after the ring resets");
    check_status("after the ring resets");

    // Ring reset while rst_n holds the core. The status handshake stays down,
    // so the capture at the first edge the ring takes must read the reset
    // value in every status bit, although the shadow held a tile count before.
    core_reset_assert(0.5);
    flush_expected();
    ring_idle(5);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift_now(zeros, seen);
    $display("capture after a ring reset with rst_n low: SR[287:256] %h", seen[RING_BITS-1:RING_BIST_START]);
    if (seen[RING_BITS-1:RING_BIST_START] !== '0) begin
      fail($sformatf("capture after a ring reset with rst_n low: SR[287:256] %h, expected 0 (COVERAGE_WRAPPED %0b)",
                     seen[RING_BITS-1:RING_BIST_START], seen[RING_WRAP_BIT]));
    end
    if (seen[255:0] !== default_config()) begin
      fail($sformatf("capture after a ring reset with rst_n low: holding registers %h, expected defaults", seen[255:0]));
    end
    core_reset_release();
    wait_edge_ready(2000, "core reset released after a ring reset", rise);
    check_status("core reset released after a ring reset");

    // Ring reset held over the reload after a core reset: defaults arrive after it
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    core_reset_assert(0.5);
    flush_expected();
    repeat (5) @(posedge clk);
    core_reset_release();
    repeat (600) begin
      @(posedge clk);
      if (edge_ready) begin
        fail("edge_ready rose while the ring was in reset and no reload had been answered");
        break;
      end
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_cycle = cycle;
    wait_edge_ready(1000, "reload answered after the ring reset", rise);
    $display("edge_ready rose %0d cycles after ring_rst_n release", rise - ring_release_cycle);
    send_tag(10);
    wait_drained(20000, "reload with defaults");

    // Ring reset landing in the reload at three offsets: programmed or default, never a mix
    for (int k = 0; k < 3; k++) begin
      ring_write(cfg_mem[5], 1'b0);
      ring_idle(5);
      core_reset_assert(0.3);
      flush_expected();
      repeat (3) @(posedge clk);
      core_reset_release();
      repeat (offsets[k]) @(posedge clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (5) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      wait_edge_ready(2000, "reload with a ring reset inside", rise);
      send_tag(11 + k);
      wait_drained(20000, "reload with a ring reset inside");
      $display("ring reset %0d cycles after rst_n release: tiles used %0s", offsets[k],
               match_mask[first_tile_of_tag(11 + k)] == 1 ? "the defaults" : "the programmed configuration");
    end
    check_status("resets end");
  endtask

  // Memory BIST
  longint bist_ready_delay;

  task automatic bist_idle_check();
    longint start;
    longint low_start;
    longint low_end;
    int run;
    logic [RING_BITS-1:0] next;
    ring_load(default_config(), 1'b1);
    ring_pulse_update();
    start = update_cycle;
    low_start = -1;
    low_end = -1;
    run = 0;
    while (low_end < 0) begin
      @(posedge clk);
      if (!edge_ready) begin
        run++;
        if (run == 100) begin
          low_start = cycle - 99;
        end
      end else begin
        if (low_start >= 0) begin
          low_end = cycle;
        end
        run = 0;
      end
      if (cycle - start > 60000) begin
        fail("BIST on an idle core never gave edge_ready back");
        finish_run();
      end
    end
    bist_ready_delay = low_start - start;
    $display("BIST: edge_ready low from cycle %0d (%0d after the update edge) for %0d cycles",
             low_start, low_start - start, low_end - low_start);
    if (low_start - start > cycles_of_ns(4 * RING_PERIOD_NS) + 8) begin
      fail("edge_ready dropped later than the transfer of BIST_START");
    end
    if (low_end - low_start < 2 * 10 * 256 + 256) begin
      fail("edge_ready came back sooner than March C- with two backgrounds and a zero pass can take");
    end
    ring_idle(10);
    next = ring_default();
    next[RING_BIST_START] = 1'b1;
    ring_read_status(next, 1'b1);
    if (rd_bist_done !== 1'b1 || rd_bist_fail !== 10'd0 || rd_bist_refused !== 1'b0) begin
      fail($sformatf("BIST on an idle core: done %0b fail %03h refused %0b", rd_bist_done, rd_bist_fail, rd_bist_refused));
    end
  endtask

  // A BIST start taken in the clear pass after a core reset must still run
  task automatic bist_in_clear_pass();
    longint released;
    longint rise;
    logic [RING_BITS-1:0] next;
    ring_load(default_config(), 1'b1);
    core_reset_assert(0.5);
    flush_expected();
    repeat (3) @(posedge clk);
    core_reset_release();
    released = cycle;
    while (cycle < released + 140) begin
      @(negedge ring_clk);
    end
    ring_pulse_update();
    $display("BIST start: update edge %0d cycles after rst_n release, in the clear pass", update_cycle - released);
    wait_edge_ready(30000, "BIST started in the clear pass", rise);
    $display("BIST start in the clear pass: edge_ready rose %0d cycles after rst_n release", rise - released);
    if (rise - released < CLEAR_CYCLES + 2 * 10 * 256 + 256) begin
      fail($sformatf("BIST started in the clear pass: edge_ready rose %0d cycles after rst_n release, before a BIST could end", rise - released));
    end
    wait_ready_settled(30000, "BIST started in the clear pass");
    ring_idle(10);
    next = ring_default();
    next[RING_BIST_START] = 1'b1;
    ring_read_status(next, 1'b1);
    if (rd_bist_done !== 1'b1 || rd_bist_fail !== 10'd0 || rd_bist_refused !== 1'b0) begin
      fail($sformatf("BIST started in the clear pass: done %0b fail %03h refused %0b", rd_bist_done, rd_bist_fail, rd_bist_refused));
    end
  endtask

  function automatic bit tile_open_at(input int t, input longint c);
    return first_acc[t] > 0 && first_acc[t] <= c && (end_acc[t] == 0 || end_acc[t] > c);
  endfunction

  task automatic bist_attempt(input int j, input bit at_end, input int offset);
    int ta;
    int tb;
    int n;
    longint plan;
    longint rise;
    longint window_end;
    bit open_all;
    bit open_any;
    logic [RING_BITS-1:0] next;
    ta = first_tile_of_tag(3) + 2 * j;
    tb = ta + 1;
    core_reset_assert(0.5);
    flush_expected();
    repeat (3) @(posedge clk);
    core_reset_release();
    wait_edge_ready(2000, "BIST attempt reset", rise);
    check_ready_steady(100, "after the reload of a BIST attempt");
    // the update edge comes 31.5 ring periods after this falling edge
    @(negedge ring_clk);
    plan = cycle + cycles_of_ns(31.5 * RING_PERIOD_NS);
    fork
      begin
        repeat (30) @(negedge ring_clk);
        ring_pulse_update();
      end
      begin
        n = tile_rec_count(ta);
        if (at_end) begin
          for (int i = 0; i < n; i++) begin
            send_record_at(ta, i, plan + offset - 2 * (n - 1 - i));
          end
        end else begin
          for (int i = 0; i < n; i++) begin
            send_record_at(ta, i, plan - 150 - 2 * (n - 1 - i));
          end
          send_record_at(tb, 0, plan + offset);
          for (int i = 1; i < tile_rec_count(tb); i++) begin
            send_record_at(tb, i, first_acc[tb] + 12 * i);
          end
        end
      end
    join
    window_end = update_cycle + cycles_of_ns(4 * RING_PERIOD_NS) + 8;
    if (at_end) begin
      send_record_at(tb, 0, window_end + 20);
      for (int i = 1; i < tile_rec_count(tb); i++) begin
        send_record_at(tb, i, 0);
      end
    end
    wait_drained(40000, "BIST attempt");
    wait_edge_ready(40000, "BIST attempt", rise);
    open_all = 1'b1;
    open_any = 1'b0;
    for (longint c = update_cycle - 2; c <= window_end + 2; c++) begin
      bit open;
      open = tile_open_at(ta, c) || tile_open_at(tb, c);
      open_all &= open;
      open_any |= open;
    end
    ring_idle(10);
    next = ring_default();
    next[RING_BIST_START] = 1'b1;
    ring_read_status(next, 1'b1);
    $display("BIST start %0d cycles from the %0s: %0s, read done %0b refused %0b",
             offset, at_end ? "tile end record" : "first record of a tile",
             open_all ? "tile open" : (open_any ? "tile open or closed" : "no tile open"),
             rd_bist_done, rd_bist_refused);
    if (rd_bist_fail !== 10'd0) begin
      fail($sformatf("BIST attempt %0d: BIST_FAIL %03h", j, rd_bist_fail));
    end
    if (open_all && (rd_bist_refused !== 1'b1 || rd_bist_done !== 1'b0)) begin
      fail($sformatf("BIST attempt %0d: start with a tile open not refused", j));
    end
    if (!open_any && (rd_bist_refused !== 1'b0 || rd_bist_done !== 1'b1)) begin
      fail($sformatf("BIST attempt %0d: start with no tile open did not run", j));
    end
    if (rd_bist_done === rd_bist_refused) begin
      fail($sformatf("BIST attempt %0d: done %0b and refused %0b", j, rd_bist_done, rd_bist_refused));
    end
    if (rd_tile_count !== 16'(tiles_since_reset)) begin
      fail($sformatf("BIST attempt %0d: TILE_COUNT %0d, expected %0d", j, rd_tile_count, tiles_since_reset));
    end
  endtask

  // A one-record tile transferred at about the edge where the core takes BIST_START.
  // The tile is closed, so BIST must wait for it. For a cycle or two the record is
  // held only in the queue macro, and BIST must not start then, or the tile is
  // rasterized and swept while the macros are under test.
  int beside_hits;

  task automatic bist_beside_record(input int t, input int offset);
    longint rise;
    longint accepted;
    logic [RING_BITS-1:0] next;
    core_reset_assert(0.5);
    flush_expected();
    repeat (3) @(posedge clk);
    core_reset_release();
    wait_edge_ready(2000, "one-record BIST attempt reset", rise);
    check_ready_steady(100, "after the reload of a one-record BIST attempt");
    update_cycle = 0;
    fork
      begin
        repeat (5) @(negedge ring_clk);
        ring_pulse_update();
      end
      begin
        wait (update_cycle != 0);
        send_record_at(t, 0, update_cycle + bist_ready_delay + offset);
      end
    join
    accepted = first_acc[t] - update_cycle;
    // edge_ready is low from the cycle after the start edge
    if (accepted >= bist_ready_delay - 3 && accepted <= bist_ready_delay - 1) begin
      beside_hits++;
    end
    wait_drained(40000, "one-record BIST attempt");
    wait_edge_ready(40000, "one-record BIST attempt", rise);
    ring_idle(10);
    next = ring_default();
    next[RING_BIST_START] = 1'b1;
    ring_read_status(next, 1'b1);
    $display("BIST start beside a one-record tile: record taken %0d cycles after the update edge (edge_ready of an idle BIST low after %0d), read done %0b refused %0b",
             accepted, bist_ready_delay, rd_bist_done, rd_bist_refused);
    if (rd_bist_done !== 1'b1 || rd_bist_refused !== 1'b0 || rd_bist_fail !== 10'd0) begin
      fail($sformatf("one-record tile %0d at BIST start: done %0b refused %0b fail %03h", t, rd_bist_done, rd_bist_refused, rd_bist_fail));
    end
    if (rd_tile_count !== 16'(tiles_since_reset)) begin
      fail($sformatf("one-record tile %0d at BIST start: TILE_COUNT %0d, expected %0d", t, rd_tile_count, tiles_since_reset));
    end
  endtask

  task automatic run_bist();
    int offsets [10];
    offsets = '{-40, -4, 0, 4, 60, -30, -3, 1, 5, 60};
    load_case("bist");
    watchdog_cycles = 300000;
    gray_mode = 0;
    gap_mode = 0;
    start_up();
    send_tag(1);
    wait_drained(20000, "before BIST");
    bist_idle_check();
    bist_in_clear_pass();
    send_tag(2);
    wait_drained(20000, "after BIST");
    for (int j = 0; j < 10; j++) begin
      bist_attempt(j, j < 5, offsets[j]);
    end
    beside_hits = 0;
    for (int j = 0; j < 6; j++) begin
      bist_beside_record(first_tile_of_tag(4) + j, j - 5);
    end
    if (beside_hits == 0) begin
      fail("no one-record tile was taken within two cycles before the BIST start");
    end
    check_status("BIST end");
  endtask

  // Main
  initial begin
    errors = 0;
    cycle = 0;
    clocks_on = 1'b0;
    period_ns = 1.0;
    seed = 1;
    test_name = "workload";
    watchdog_cycles = 400000;
    release_cycle = 0;
    gray_stalled = 1'b0;
    gray_held_data = '0;
    gray_held_last = 1'b0;
    ready_low_run = 0;
    sb_word = 0;
    sb_mask = 0;
    sb_bad_words = 0;
    tiles_out = 0;
    tiles_since_reset = 0;
    sticky_clamped = 1'b0;
    sticky_saturated = 1'b0;
    sticky_wrapped = 1'b0;
    gray_mode = 0;
    gray_percent = 100;
    gray_hold = 1'b0;
    gray_ready = 1'b0;
    drv_abort = 1'b0;
    drv_busy = 1'b0;
    gap_mode = 0;
    update_cycle = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    edge_valid = 1'b0;
    edge_data = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int t = 0; t < MAX_TILES; t++) begin
      first_acc[t] = 0;
      end_acc[t] = 0;
      first_acc_ns[t] = 0.0;
      first_out[t] = 0;
      group15_out[t] = 0;
      stall_mark[t] = 0;
      match_mask[t] = 0;
      tile_done[t] = 1'b0;
      tile_lost[t] = 1'b0;
    end
    for (int u = 0; u < MAX_UPDATES; u++) begin
      cfg_update_at[u] = 0;
    end
    last_stall_cycle = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    ring_phase_ns = 3.37 + 0.71 * (seed % 5);
    $display("test %s seed %0d clk period %0.3f ns, ring_clk period %0.1f ns", test_name, seed, period_ns, RING_PERIOD_NS);
    case (test_name)
      "workload": run_workload();
      "rate": run_rate();
      "random": run_random();
      "resets": run_resets();
      "directed": run_directed();
      "config": run_config();
      "bist": run_bist();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (100) @(posedge clk);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d tiles never came out", expect_queue.size()));
    end
    finish_run();
  end

endmodule
