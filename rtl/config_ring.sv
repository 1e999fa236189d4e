// Register ring and its crossings. The ring side holds the 288-bit shift
// register, the holding registers and a shadow of the core status. An update
// or a reload request from the core sends the holding registers to the core
// as held data with a four-phase request and acknowledge. The core side keeps
// the received transfer as pending until edge setup takes it at a tile start,
// and keeps the status that a capture returns, sent to the ring by a second
// handshake that repeats all the time. The core side answers neither
// handshake while the ring is in reset, so it never takes a request that a
// ring held in reset has not yet cleared.
module config_ring
  import drumlin_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_out,

  input  logic         clk,
  input  logic         rst,
  input  logic         ring_down,
  input  logic         scan_en,
  output logic         cfg_pending,
  output logic [15:0]  cfg_dose_scale,
  output logic [239:0] cfg_thresholds,
  input  logic         cfg_take,
  output logic         cfg_received,
  output logic         bist_request,

  input  logic         bist_done,
  input  logic [9:0]   bist_fail,
  input  logic         bist_refused,
  input  logic         coord_clamped,
  input  logic         dose_saturated,
  input  logic         coverage_wrapped,
  input  logic         tile_sent
);

  localparam logic [256:0] HOLD_DEFAULT = {1'b0, THRESHOLDS_DEFAULT, DOSE_SCALE_DEFAULT};

  // ring_clk domain
  logic [287:0] shift_reg;
  logic [256:0] hold;
  logic [30:0]  status_shadow;
  logic         transfer_want;
  logic         transfer_req;
  logic         transfer_launch;
  logic [256:0] transfer_data;
  logic         ack_seen;
  logic         reload_seen;
  logic         status_ack;

  // clk domain
  logic         req_seen;
  logic         transfer_ack;
  logic         transfer_take;
  logic         reload_req;
  logic         status_req;
  logic         status_ack_seen;
  logic [30:0]  status_live;
  logic [30:0]  status_data;
  logic         refused_flag;
  logic         clamped_flag;
  logic         saturated_flag;
  logic         wrapped_flag;
  logic [15:0]  tile_count;

  // gated clocks
  logic         shift_clk;
  logic         hold_clk;
  logic         launch_clk;
  logic         shadow_clk;
  logic         take_clk;
  logic         count_clk;
  logic         status_clk;

  // shift register
  clock_gate u_shift_gate (
    .clk     (ring_clk),
    .enable  (ring_rst | ring_capture | ring_shift),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (ring_rst) begin
      shift_reg <= {31'd0, HOLD_DEFAULT};
    end else if (ring_capture) begin
      shift_reg <= {status_shadow[29:4], status_shadow[30], status_shadow[3:0], 1'b0, hold[255:0]};
    end else begin
      shift_reg <= {ring_in, shift_reg[287:1]};
    end
  end

  assign ring_out = shift_reg[0];

  // Holding registers. BIST_START also clears once its transfer is sent, so
  // it stays on the ring clock and only the other bits are gated.
  clock_gate u_hold_gate (
    .clk     (ring_clk),
    .enable  (ring_rst | ring_update),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold[255:0] <= ring_rst ? HOLD_DEFAULT[255:0] : shift_reg[255:0];
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      hold[256] <= HOLD_DEFAULT[256];
    end else if (ring_update) begin
      hold[256] <= shift_reg[256];
    end else if (transfer_launch) begin
      hold[256] <= 1'b0;
    end
  end

  // transfer to the core
  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (transfer_ack),
    .q   (ack_seen)
  );

  sync_2ff u_reload_sync (
    .clk (ring_clk),
    .d   (reload_req),
    .q   (reload_seen)
  );

  assign transfer_launch = ~ring_rst & ~transfer_req & ~ack_seen & (transfer_want | reload_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      transfer_want <= 1'b0;
      transfer_req <= 1'b0;
    end else begin
      if (ring_update) begin
        transfer_want <= 1'b1;
      end else if (transfer_launch) begin
        transfer_want <= 1'b0;
      end
      if (transfer_launch) begin
        transfer_req <= 1'b1;
      end else if (ack_seen) begin
        transfer_req <= 1'b0;
      end
    end
  end

  // The transfer data has no reset, so a transfer cut by a ring reset still
  // offers the whole word while the core may be taking it.
  clock_gate u_launch_gate (
    .clk     (ring_clk),
    .enable  (transfer_launch),
    .scan_en (scan_en),
    .gclk    (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    transfer_data <= hold;
  end

  // Status shadow. The synchronized request is the acknowledge, and the
  // shadow loads while it is high. The core holds the data until it sees the
  // acknowledge fall, except when a core reset clears the request.
  sync_2ff u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_ack)
  );

  clock_gate u_shadow_gate (
    .clk     (ring_clk),
    .enable  (ring_rst | status_ack),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    status_shadow <= ring_rst ? 31'd0 : status_data;
  end

  // transfer arrival in the core
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (transfer_req),
    .q   (req_seen)
  );

  always_ff @(posedge clk) begin
    if (rst || ring_down) begin
      transfer_ack <= 1'b0;
    end else begin
      transfer_ack <= req_seen;
    end
  end

  assign transfer_take = req_seen & ~transfer_ack & ~rst & ~ring_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
    end else if (transfer_take) begin
      cfg_pending <= 1'b1;
    end else if (cfg_take) begin
      cfg_pending <= 1'b0;
    end
  end

  // pending configuration, read only while cfg_pending is high
  clock_gate u_take_gate (
    .clk     (clk),
    .enable  (transfer_take),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    cfg_dose_scale <= transfer_data[15:0];
    cfg_thresholds <= transfer_data[255:16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_received <= 1'b0;
    end else if (transfer_take) begin
      cfg_received <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_request <= 1'b0;
      reload_req <= 1'b0;
    end else begin
      bist_request <= transfer_take & transfer_data[256];
      reload_req <= ~cfg_received & ~transfer_take;
    end
  end

  // status flags
  always_ff @(posedge clk) begin
    if (rst) begin
      refused_flag <= 1'b0;
      clamped_flag <= 1'b0;
      saturated_flag <= 1'b0;
      wrapped_flag <= 1'b0;
    end else begin
      refused_flag <= refused_flag | bist_refused;
      clamped_flag <= clamped_flag | coord_clamped;
      saturated_flag <= saturated_flag | dose_saturated;
      wrapped_flag <= wrapped_flag | coverage_wrapped;
    end
  end

  // tile count
  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (rst | tile_sent),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    tile_count <= rst ? 16'd0 : tile_count + 16'd1;
  end

  // The wrap flag is appended as the highest index, so the other bits keep
  // their places; the ring's capture puts it at bit 261.
  assign status_live = {wrapped_flag, tile_count, bist_fail, saturated_flag, clamped_flag, refused_flag, bist_done};

  // status handshake toward the ring
  sync_2ff u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  always_ff @(posedge clk) begin
    if (rst || ring_down) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_seen) begin
      status_req <= 1'b1;
    end else if (status_req && status_ack_seen) begin
      status_req <= 1'b0;
    end
  end

  clock_gate u_status_gate (
    .clk     (clk),
    .enable  (~status_req & ~status_ack_seen),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data <= status_live;
  end

endmodule
