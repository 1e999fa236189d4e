// Crossbar from the cell lanes to the four bank engines. Every lane has a queue
// of four updates at every bank. In each read-phase cycle a bank's round-robin
// arbiter picks a lane and merges the head updates of that lane's queue that hit
// one word, with every pixel at most once. The choice is registered, and in the
// following write-phase cycle the merged word is selected from the queue
// registers on its way to the bank engine.
module bank_xbar
  import drumlin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // lane updates
  input  logic [LANES-1:0]       upd_valid,
  output logic [LANES-1:0]       upd_ready,
  input  logic [LANES-1:0]       upd_set,
  input  logic [LANES-1:0][5:0]  upd_x,
  input  logic [LANES-1:0][5:0]  upd_y,
  input  logic [LANES-1:0][15:0] upd_cover,
  input  logic [LANES-1:0][15:0] upd_area,

  // updates of a set still queued or in a bank pipeline
  output logic [1:0]             set_inflight,

  // merged requests, one per bank
  output logic [3:0]             req_valid,
  output logic [3:0]             req_set,
  output logic [3:0][7:0]        req_addr,
  output logic [3:0][3:0]        req_mask,
  output logic [3:0][3:0][15:0]  req_cover,
  output logic [3:0][3:0][15:0]  req_area
);

  localparam int DEPTH = 4;

  logic phase;

  // lane side
  logic [LANES-1:0][1:0]  lane_bank;
  logic [LANES-1:0][10:0] lane_key;
  logic [LANES-1:0][10:0] last_key;
  logic [LANES-1:0]       lane_link;
  logic [LANES-1:0]       lane_push;

  // queue storage, by bank, lane and entry
  logic [3:0][LANES-1:0][DEPTH-1:0]       entry_set;
  logic [3:0][LANES-1:0][DEPTH-1:0][7:0]  entry_addr;
  logic [3:0][LANES-1:0][DEPTH-1:0][1:0]  entry_pixel;
  logic [3:0][LANES-1:0][DEPTH-1:0]       entry_link;
  logic [3:0][LANES-1:0][DEPTH-1:0][15:0] entry_cover;
  logic [3:0][LANES-1:0][DEPTH-1:0][15:0] entry_area;

  logic [3:0][LANES-1:0][1:0] head;
  logic [3:0][LANES-1:0][2:0] count;
  logic [3:0][LANES-1:0][1:0] tail;
  logic [3:0][LANES-1:0]      push;

  // merge and arbitration
  logic [3:0][LANES-1:0][3:0][1:0] queue_slot_entry;
  logic [3:0][LANES-1:0][2:0]      take_count;
  logic [3:0][LANES-1:0][3:0]      take_mask;
  logic [3:0][LANES-1:0]           nonempty;
  logic [3:0][LANES-1:0]           grant;
  logic [3:0][1:0]                 pointer;
  logic [3:0][1:0]                 grant_index;

  // registered selection
  logic [3:0][1:0]             granted;
  logic [3:0][3:0][1:0]        slot_entry;
  logic [3:0][3:0][1:0]        slot_entry_next;
  logic [3:0][DEPTH-1:0][15:0] granted_cover;
  logic [3:0][DEPTH-1:0][15:0] granted_area;

  logic [3:0][3:0]  flight_valid;
  logic [3:0][3:0]  flight_set;
  logic [1:0]       queued;

  // register clocks
  logic [LANES-1:0]                 key_clk;
  logic [3:0][LANES-1:0][DEPTH-1:0] entry_clk;
  logic                             select_clk;
  logic                             flight_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // bank, address and run key of each lane's update
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l] = upd_y[l][1:0] + upd_x[l][3:2];
      lane_key[l] = {upd_set[l], upd_y[l], upd_x[l][5:2]};
      lane_link[l] = lane_key[l] == last_key[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      upd_ready[l] = count[lane_bank[l]][l] != 3'(DEPTH);
      lane_push[l] = upd_valid[l] & upd_ready[l];
      for (int b = 0; b < 4; b++) begin
        push[b][l] = lane_push[l] & (lane_bank[l] == 2'(b));
      end
    end
  end

  // An update links to the one before it in its queue when both hit the same
  // word. The lane's previous update is compared, which is that queue entry
  // whenever the keys match.
  for (genvar l = 0; l < LANES; l++) begin : g_key
    clock_gate u_key_gate (
      .clk     (clk),
      .enable  (lane_push[l]),
      .scan_en (scan_en),
      .gclk    (key_clk[l])
    );

    always_ff @(posedge key_clk[l]) begin
      last_key[l] <= lane_key[l];
    end
  end

  // queue writes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < LANES; l++) begin
        tail[b][l] = head[b][l] + count[b][l][1:0];
      end
    end
  end

  // one gate per queue entry
  for (genvar b = 0; b < 4; b++) begin : g_queue
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        clock_gate u_entry_gate (
          .clk     (clk),
          .enable  (push[b][l] & (tail[b][l] == 2'(e))),
          .scan_en (scan_en),
          .gclk    (entry_clk[b][l][e])
        );

        always_ff @(posedge entry_clk[b][l][e]) begin
          entry_set[b][l][e] <= upd_set[l];
          entry_addr[b][l][e] <= {upd_y[l], upd_x[l][5:4]};
          entry_pixel[b][l][e] <= upd_x[l][1:0];
          entry_link[b][l][e] <= lane_link[l];
          entry_cover[b][l][e] <= upd_cover[l];
          entry_area[b][l][e] <= upd_area[l];
        end
      end
    end
  end

  // merge run at the head of each queue, in queue order
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < LANES; l++) begin
        logic [DEPTH-1:0]      order_link;
        logic [DEPTH-1:0][1:0] order_pixel;
        logic [DEPTH-1:0]      order_take;
        logic                  running;
        for (int r = 0; r < DEPTH; r++) begin
          logic [1:0] index;
          index = head[b][l] + 2'(r);
          order_link[r] = entry_link[b][l][index];
          order_pixel[r] = entry_pixel[b][l][index];
        end
        running = count[b][l] != 3'd0;
        order_take[0] = running;
        for (int r = 1; r < DEPTH; r++) begin
          logic repeated;
          repeated = 1'b0;
          for (int k = 0; k < r; k++) begin
            repeated = repeated | (order_pixel[k] == order_pixel[r]);
          end
          running = running & (count[b][l] > 3'(r)) & order_link[r] & !repeated;
          order_take[r] = running;
        end
        take_count[b][l] = 3'd0;
        take_mask[b][l] = 4'd0;
        queue_slot_entry[b][l] = '0;
        for (int r = 0; r < DEPTH; r++) begin
          if (order_take[r]) begin
            take_count[b][l] = 3'(r + 1);
            take_mask[b][l][order_pixel[r]] = 1'b1;
            queue_slot_entry[b][l][order_pixel[r]] = head[b][l] + 2'(r);
          end
        end
        nonempty[b][l] = order_take[0];
      end
    end
  end

  // round-robin arbiters
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic found;
      int   index;
      grant[b] = '0;
      grant_index[b] = 2'd0;
      found = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        index = int'(pointer[b]) + k;
        if (index >= LANES) begin
          index = index - LANES;
        end
        if (!found && nonempty[b][index]) begin
          found = 1'b1;
          grant[b][index] = 1'b1;
          grant_index[b] = 2'(index);
        end
      end
    end
  end

  // decision in the read phase, request and dequeue at its end
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 4'd0;
      for (int b = 0; b < 4; b++) begin
        pointer[b] <= 2'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (!phase) begin
          req_valid[b] <= |nonempty[b];
          if (|nonempty[b]) begin
            if (grant_index[b] == 2'(LANES - 1)) begin
              pointer[b] <= 2'd0;
            end else begin
              pointer[b] <= grant_index[b] + 2'd1;
            end
          end
        end else begin
          req_valid[b] <= 1'b0;
        end
      end
    end
  end

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (~phase),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int b = 0; b < 4; b++) begin
      req_set[b] <= entry_set[b][grant_index[b]][head[b][grant_index[b]]];
      req_addr[b] <= entry_addr[b][grant_index[b]][head[b][grant_index[b]]];
      req_mask[b] <= take_mask[b][grant_index[b]];
      granted[b] <= grant_index[b];
      slot_entry[b] <= slot_entry_next[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < LANES; l++) begin
          head[b][l] <= 2'd0;
          count[b][l] <= 3'd0;
        end
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < LANES; l++) begin
          logic [2:0] removed;
          removed = (!phase && grant[b][l]) ? take_count[b][l] : 3'd0;
          head[b][l] <= head[b][l] + removed[1:0];
          count[b][l] <= count[b][l] + 3'(push[b][l]) - removed;
        end
      end
    end
  end

  // queue entry of each pixel in the granted lane's merge
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_entry_next[b] = queue_slot_entry[b][grant_index[b]];
    end
  end

  // Only registered selects sit between the queue registers and the bank
  // engine, because that path is a full cycle of wire. Pixels outside the mask
  // carry any entry and are dropped by the bank engine.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      granted_cover[b] = entry_cover[b][granted[b]];
      granted_area[b] = entry_area[b][granted[b]];
      for (int q = 0; q < 4; q++) begin
        req_cover[b][q] = granted_cover[b][slot_entry[b][q]];
        req_area[b][q] = granted_area[b][slot_entry[b][q]];
      end
    end
  end

  // bank pipelines up to the write cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        flight_valid[b] <= 4'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        flight_valid[b] <= {flight_valid[b][2:0], phase & req_valid[b]};
      end
    end
  end

  // The set tags hold through reset as before, so their gate closes on it.
  clock_gate u_flight_gate (
    .clk     (clk),
    .enable  (~rst),
    .scan_en (scan_en),
    .gclk    (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    for (int b = 0; b < 4; b++) begin
      flight_set[b] <= {flight_set[b][2:0], req_set[b]};
    end
  end

  // updates in flight per set
  always_comb begin
    queued = 2'd0;
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int e = 0; e < DEPTH; e++) begin
          logic [1:0] offset;
          offset = 2'(e) - head[b][l];
          if (3'(offset) < count[b][l]) begin
            queued[entry_set[b][l][e]] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    set_inflight = queued;
    for (int b = 0; b < 4; b++) begin
      if (req_valid[b]) begin
        set_inflight[req_set[b]] = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (flight_valid[b][k]) begin
          set_inflight[flight_set[b][k]] = 1'b1;
        end
      end
    end
  end

endmodule
