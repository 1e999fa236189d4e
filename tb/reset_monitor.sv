// Queue occupancy and tile count around each core reset of the drumlin_tb run
`timescale 1ns/1ps

module reset_monitor;

  import drumlin_pkg::*;

  // design state
  logic        clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic [15:0] tile_count;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  queue_count;
  int          queue_records;
  int          bank_records [4];

  assign clk = drumlin_tb.dut.clk;
  assign core_rst_n = drumlin_tb.dut.core_rst_n;
  assign ring_clk = drumlin_tb.ring_clk;
  assign tile_count = drumlin_tb.dut.u_config_ring.tile_count;
  assign write_pointer = drumlin_tb.dut.u_edge_queue.write_pointer;
  assign read_pointer = drumlin_tb.dut.u_edge_queue.read_pointer;
  assign queue_count = drumlin_tb.dut.u_edge_queue.count;

  // Records in the input register, the macros, the read in flight and the
  // output buffer
  always_comb begin
    queue_records = int'(drumlin_tb.dut.u_edge_queue.in_valid) + int'(queue_count)
                  + int'(drumlin_tb.dut.u_edge_queue.read_pending)
                  + int'(drumlin_tb.dut.u_edge_queue.out_valid[0])
                  + int'(drumlin_tb.dut.u_edge_queue.out_valid[1]);
  end

  // updates queued per bank over all lanes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_records[b] = 0;
      for (int l = 0; l < LANES; l++) begin
        bank_records[b] += int'(drumlin_tb.dut.u_bank_xbar.count[b][l]);
      end
    end
  end

  // run figures
  bit      hold_queue;
  bit      running;
  bit      pending;
  int      resets;
  int      loaded;
  int      uncleared;
  int      accesses;
  int      before_queue;
  int      before_banks [4];
  int      before_tiles;
  logic [8:0] held_count;
  logic    released;
  longint  ring_moves;
  longint  ring_edges;
  longint  ring_moves_before;
  longint  ring_edges_before;

  initial begin
    hold_queue = $test$plusargs("hold_queue_pointer");
    running = 1'b0;
    pending = 1'b0;
    resets = 0;
    loaded = 0;
    uncleared = 0;
    accesses = 0;
    released = 1'b0;
    ring_moves = 0;
    ring_edges = 0;
    ring_moves_before = 0;
    ring_edges_before = 0;
    if (hold_queue) begin
      $display("reset monitor: the edge queue count is held through every core reset");
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (drumlin_tb.ring_shift || drumlin_tb.ring_capture || drumlin_tb.ring_update) begin
      ring_moves++;
    end
  end

  // Figures as the synchronized reset asserts
  always @(negedge core_rst_n) begin
    if (running) begin
      resets++;
      pending = 1'b1;
      before_queue = queue_records;
      for (int b = 0; b < 4; b++) begin
        before_banks[b] = bank_records[b];
      end
      before_tiles = int'(tile_count);

      // A clock gate whose enable leaves out the reset keeps the count, which
      // this force stands in for whatever the RTL looks like.
      if (hold_queue) begin
        held_count = queue_count;
        force drumlin_tb.dut.u_edge_queue.count = held_count;
      end
    end
  end

  // First cycle after the synchronized reset ends. The values read at its
  // closing clk edge are those of the whole cycle, before that edge's updates.
  always @(posedge clk) begin
    if (core_rst_n && !released) begin
      if (pending) begin
        bit full;
        bit cleared;
        bit access;
        full = before_queue != 0 && before_tiles != 0
               && (before_banks[0] + before_banks[1] + before_banks[2] + before_banks[3]) != 0;
        cleared = queue_records == 0 && tile_count == 16'd0 && write_pointer == read_pointer
                  && bank_records[0] == 0 && bank_records[1] == 0 && bank_records[2] == 0 && bank_records[3] == 0;
        loaded += int'(full && cleared);
        uncleared += int'(!cleared);
        $display("core reset %0d: edge queue %0d, bank queues %0d %0d %0d %0d, tile count %0d; after: %0d %0d %0d %0d %0d %0d, pointers %0d %0d",
                 resets, before_queue, before_banks[0], before_banks[1], before_banks[2], before_banks[3], before_tiles,
                 queue_records, bank_records[0], bank_records[1], bank_records[2], bank_records[3], tile_count,
                 write_pointer, read_pointer);

        access = (drumlin_tb.edge_valid && drumlin_tb.edge_ready) || (drumlin_tb.gray_valid && drumlin_tb.gray_ready)
                 || ring_moves != ring_moves_before;
        accesses += int'(access);
        $display("first cycle after core reset %0d: edge_valid %0b edge_ready %0b, gray_valid %0b gray_ready %0b, ring_clk edges %0d with shift, capture or update %0d, reload_req %0b status_req %0b req_seen %0b; %s",
                 resets, drumlin_tb.edge_valid, drumlin_tb.edge_ready, drumlin_tb.gray_valid, drumlin_tb.gray_ready,
                 ring_edges - ring_edges_before, ring_moves - ring_moves_before,
                 drumlin_tb.dut.u_config_ring.reload_req, drumlin_tb.dut.u_config_ring.status_req,
                 drumlin_tb.dut.u_config_ring.req_seen, access ? "access" : "no access");

        if (hold_queue) begin
          release drumlin_tb.dut.u_edge_queue.count;
        end
        pending = 1'b0;
      end
      running = 1'b1;
    end
    released <= core_rst_n;
    ring_moves_before = ring_moves;
    ring_edges_before = ring_edges;
  end

  final begin
    $display("reset monitor: %0d core resets, %0d with the edge queue, a bank queue and the tile count non-empty and all cleared, %0d not cleared, %0d with an access in the first cycle after",
             resets, loaded, uncleared, accesses);
  end

endmodule
