// Coverage rasterizer and dose quantizer, top level
module drumlin_rast
  import drumlin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [127:0] edge_data,

  output logic         gray_valid,
  input  logic         gray_ready,
  output logic [63:0]  gray_data,
  output logic         gray_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_out,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic rst;
  logic ring_ready_n;
  logic ring_rst;
  logic ring_up_n;
  logic ring_down;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_ready_n)
  );

  // The ring's reset as the core sees it: asserted with the ring's, and
  // released two clk edges after the ring has left reset, by which time the
  // ring's cleared transfer request has passed the core's synchronizer.
  reset_sync u_ring_reset_core (
    .clk       (clk),
    .arst_n    (ring_ready_n),
    .test_mode (test_mode),
    .rst_n_out (ring_up_n)
  );

  assign rst = ~core_rst_n;
  assign ring_rst = ~ring_ready_n;
  assign ring_down = ~ring_up_n;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // configuration and status
  logic         cfg_pending;
  logic [15:0]  cfg_dose_scale;
  logic [239:0] cfg_thresholds;
  logic         cfg_take;
  logic         cfg_received;
  logic         bist_request;
  logic         bist_busy;
  logic         clear_busy;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic         bist_refused;
  logic         coord_clamped;
  logic         dose_saturated;
  logic         coverage_wrapped;
  logic         tile_sent;

  config_ring u_config_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .clk            (clk),
    .rst            (rst),
    .ring_down      (ring_down),
    .scan_en        (scan_en),
    .cfg_pending    (cfg_pending),
    .cfg_dose_scale (cfg_dose_scale),
    .cfg_thresholds (cfg_thresholds),
    .cfg_take       (cfg_take),
    .cfg_received   (cfg_received),
    .bist_request   (bist_request),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_refused   (bist_refused),
    .coord_clamped  (coord_clamped),
    .dose_saturated (dose_saturated),
    .coverage_wrapped (coverage_wrapped),
    .tile_sent      (tile_sent)
  );

  // edge queue
  logic         accept_enable;
  logic         tile_open;
  logic         rec_valid;
  logic         rec_ready;
  logic [81:0]  rec_data;
  logic         queue_ce;
  logic         queue_we;
  logic [7:0]   queue_addr;
  logic [63:0]  queue_wdata_low;
  logic [63:0]  queue_wdata_high;
  logic [1:0][63:0] queue_rdata;
  logic         queue_empty;

  // The queue also drops edge_ready with the synchronized reset, which
  // asserts asynchronously.
  assign accept_enable = cfg_received & ~clear_busy & ~bist_busy;

  edge_queue u_edge_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_data     (edge_data),
    .tile_open     (tile_open),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .ram_ce        (queue_ce),
    .ram_we        (queue_we),
    .ram_addr      (queue_addr),
    .ram_wdata_lo  (queue_wdata_low),
    .ram_wdata_hi  (queue_wdata_high),
    .ram_rdata_lo  (queue_rdata[0]),
    .ram_rdata_hi  (queue_rdata[1]),
    .empty         (queue_empty)
  );

  // edge setup
  logic         tile_start;
  logic         tile_set;
  logic [239:0] tile_thresholds;
  logic [1:0]   set_free;
  logic         setup_valid;
  logic         setup_taken;
  logic         setup_edge;
  logic         setup_tile_end;
  logic         setup_set;
  logic         setup_sign;
  logic [12:0]  setup_weight;
  logic         setup_right;
  logic         setup_left;
  logic [14:0]  setup_xt;
  logic [14:0]  setup_yt;
  logic [14:0]  setup_xb;
  logic [14:0]  setup_yb;
  logic [5:0]   setup_row_last;
  logic [6:0]   setup_column;
  logic [30:0]  setup_acc_x;
  logic [30:0]  setup_acc_y;
  logic [22:0]  setup_step_x;
  logic [22:0]  setup_step_y;
  logic         setup_empty;

  edge_setup u_edge_setup (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .cfg_pending     (cfg_pending),
    .cfg_dose_scale  (cfg_dose_scale),
    .cfg_thresholds  (cfg_thresholds),
    .cfg_take        (cfg_take),
    .set_free        (set_free),
    .tile_start      (tile_start),
    .tile_set        (tile_set),
    .tile_thresholds (tile_thresholds),
    .setup_valid     (setup_valid),
    .setup_taken     (setup_taken),
    .setup_edge      (setup_edge),
    .setup_tile_end  (setup_tile_end),
    .setup_set       (setup_set),
    .setup_sign      (setup_sign),
    .setup_weight    (setup_weight),
    .setup_right     (setup_right),
    .setup_left      (setup_left),
    .setup_xt        (setup_xt),
    .setup_yt        (setup_yt),
    .setup_xb        (setup_xb),
    .setup_yb        (setup_yb),
    .setup_row_last  (setup_row_last),
    .setup_column    (setup_column),
    .setup_acc_x     (setup_acc_x),
    .setup_acc_y     (setup_acc_y),
    .setup_step_x    (setup_step_x),
    .setup_step_y    (setup_step_y),
    .coord_clamped   (coord_clamped),
    .dose_saturated  (dose_saturated),
    .empty           (setup_empty)
  );

  // lane dispatch
  logic [LANES-1:0]       lane_request;
  logic [LANES-1:0]       lane_load;
  logic [LANES-1:0][1:0]  lane_busy;
  logic [1:0]             set_inflight;
  logic                   tile_done;
  logic                   tile_done_set;
  logic                   dispatch_empty;

  lane_dispatch u_lane_dispatch (
    .clk            (clk),
    .rst            (rst),
    .setup_valid    (setup_valid),
    .setup_edge     (setup_edge),
    .setup_tile_end (setup_tile_end),
    .setup_set      (setup_set),
    .setup_taken    (setup_taken),
    .lane_request   (lane_request),
    .lane_load      (lane_load),
    .lane_busy      (lane_busy),
    .set_inflight   (set_inflight),
    .tile_done      (tile_done),
    .tile_done_set  (tile_done_set),
    .empty          (dispatch_empty)
  );

  // cell lanes
  logic [LANES-1:0]       upd_valid;
  logic [LANES-1:0]       upd_ready;
  logic [LANES-1:0]       upd_set;
  logic [LANES-1:0][5:0]  upd_x;
  logic [LANES-1:0][5:0]  upd_y;
  logic [LANES-1:0][15:0] upd_cover;
  logic [LANES-1:0][15:0] upd_area;

  // A lane that is neither busy nor loading moves only data whose valid flag
  // is low, so its clock can stop then.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_clk;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (rst | lane_load[i] | (|lane_busy[i])),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    cell_lane u_cell_lane (
      .clk           (lane_clk),
      .rst           (rst),
      .request       (lane_request[i]),
      .load          (lane_load[i]),
      .edge_set      (setup_set),
      .edge_sign     (setup_sign),
      .edge_weight   (setup_weight),
      .edge_right    (setup_right),
      .edge_left     (setup_left),
      .edge_xt       (setup_xt),
      .edge_yt       (setup_yt),
      .edge_xb       (setup_xb),
      .edge_yb       (setup_yb),
      .edge_row_last (setup_row_last),
      .edge_column   (setup_column),
      .edge_acc_x    (setup_acc_x),
      .edge_acc_y    (setup_acc_y),
      .edge_step_x   (setup_step_x),
      .edge_step_y   (setup_step_y),
      .upd_valid     (upd_valid[i]),
      .upd_ready     (upd_ready[i]),
      .upd_set       (upd_set[i]),
      .upd_x         (upd_x[i]),
      .upd_y         (upd_y[i]),
      .upd_cover     (upd_cover[i]),
      .upd_area      (upd_area[i]),
      .busy          (lane_busy[i])
    );
  end

  // bank crossbar
  logic [3:0]             req_valid;
  logic [3:0]             req_set;
  logic [3:0][7:0]        req_addr;
  logic [3:0][3:0]        req_mask;
  logic [3:0][3:0][15:0]  req_cover;
  logic [3:0][3:0][15:0]  req_area;

  bank_xbar u_bank_xbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_set      (upd_set),
    .upd_x        (upd_x),
    .upd_y        (upd_y),
    .upd_cover    (upd_cover),
    .upd_area     (upd_area),
    .set_inflight (set_inflight),
    .req_valid    (req_valid),
    .req_set      (req_set),
    .req_addr     (req_addr),
    .req_mask     (req_mask),
    .req_cover    (req_cover),
    .req_area     (req_area)
  );

  // bank engines and tile buffer, macro 4 * set + bank
  logic                   sw_valid;
  logic                   sw_set;
  logic [3:0][7:0]        sw_addr;
  logic [3:0][127:0]      sw_rdata;
  logic [1:0]             sweep_owns;
  logic [3:0][1:0]        tile_ce;
  logic [3:0][1:0]        tile_we;
  logic [3:0][1:0][7:0]   tile_addr;
  logic [3:0][1:0][127:0] tile_wdata;
  logic [3:0][1:0][127:0] tile_rdata;
  logic [7:0][127:0]      macro_rdata;

  logic [9:0]             bist_sel;
  logic                   bist_ce;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic [127:0]           bist_wdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank_rmw u_bank_rmw (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .req_valid  (req_valid[b]),
      .req_set    (req_set[b]),
      .req_addr   (req_addr[b]),
      .req_mask   (req_mask[b]),
      .req_cover  (req_cover[b]),
      .req_area   (req_area[b]),
      .sw_valid   (sw_valid),
      .sw_set     (sw_set),
      .sw_addr    (sw_addr[b]),
      .sw_rdata   (sw_rdata[b]),
      .sweep_owns (sweep_owns),
      .mem_ce     (tile_ce[b]),
      .mem_we     (tile_we[b]),
      .mem_addr   (tile_addr[b]),
      .mem_wdata  (tile_wdata[b]),
      .mem_rdata  (tile_rdata[b])
    );

    for (genvar s = 0; s < 2; s++) begin : g_set
      sram_256x128 u_sram (
        .clk        (clk),
        .own_ce     (tile_ce[b][s]),
        .own_we     (tile_we[b][s]),
        .own_addr   (tile_addr[b][s]),
        .own_wdata  (tile_wdata[b][s]),
        .bist_sel   (bist_sel[4*s+b]),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata),
        .rdata      (tile_rdata[b][s])
      );

      assign macro_rdata[4*s+b] = tile_rdata[b][s];
    end
  end

  // edge queue macros, 8 for record bits 63:0 and 9 for bits 127:64
  sram_256x64 u_queue_low (
    .clk        (clk),
    .own_ce     (queue_ce),
    .own_we     (queue_we),
    .own_addr   (queue_addr),
    .own_wdata  (queue_wdata_low),
    .bist_sel   (bist_sel[8]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0]),
    .rdata      (queue_rdata[0])
  );

  sram_256x64 u_queue_high (
    .clk        (clk),
    .own_ce     (queue_ce),
    .own_we     (queue_we),
    .own_addr   (queue_addr),
    .own_wdata  (queue_wdata_high),
    .bist_sel   (bist_sel[9]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0]),
    .rdata      (queue_rdata[1])
  );

  // sweep
  logic                   px_valid;
  logic                   px_row_start;
  logic [3:0][15:0]       px_cover;
  logic [3:0][15:0]       px_area;
  logic [239:0]           px_thresholds;
  logic                   pack_ready;
  logic                   sweep_idle;

  tile_sweep u_tile_sweep (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tile_start      (tile_start),
    .tile_set        (tile_set),
    .tile_thresholds (tile_thresholds),
    .set_free        (set_free),
    .tile_done       (tile_done),
    .tile_done_set   (tile_done_set),
    .sw_valid        (sw_valid),
    .sw_set          (sw_set),
    .sw_addr         (sw_addr),
    .sw_rdata        (sw_rdata),
    .sweep_owns      (sweep_owns),
    .px_valid        (px_valid),
    .px_row_start    (px_row_start),
    .px_cover        (px_cover),
    .px_area         (px_area),
    .thresholds      (px_thresholds),
    .pack_ready      (pack_ready),
    .sweep_idle      (sweep_idle)
  );

  // row quantizers, row 4g + j on quantizer j
  logic [3:0]             lvl_valid;
  logic [3:0][3:0]        lvl;
  logic [3:0]             row_wrapped;

  for (genvar j = 0; j < 4; j++) begin : g_row
    row_quantizer u_row_quantizer (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .px_valid     (px_valid),
      .px_row_start (px_row_start),
      .px_cover     (px_cover[j]),
      .px_area      (px_area[j]),
      .thresholds   (px_thresholds),
      .lvl_valid    (lvl_valid[j]),
      .lvl          (lvl[j]),
      .coverage_wrapped (row_wrapped[j])
    );
  end

  assign coverage_wrapped = |row_wrapped;

  // gray output
  logic pack_valid;
  logic pack_empty;

  gray_pack u_gray_pack (
    .clk        (clk),
    .rst        (rst),
    .px_valid   (px_valid),
    .pack_ready (pack_ready),
    .lvl_valid  (lvl_valid),
    .lvl        (lvl),
    .gray_valid (pack_valid),
    .gray_ready (gray_ready),
    .gray_data  (gray_data),
    .gray_last  (gray_last),
    .tile_sent  (tile_sent),
    .empty      (pack_empty)
  );

  // gated by the synchronized reset, which asserts asynchronously
  assign gray_valid = pack_valid & core_rst_n;

  // memory BIST and clear passes
  logic drained;

  assign drained = queue_empty & setup_empty & dispatch_empty & ~(|upd_valid) & ~(|set_inflight) & sweep_idle & pack_empty;

  mem_bist u_mem_bist (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bist_request (bist_request),
    .tile_open    (tile_open),
    .drained      (drained),
    .bist_busy    (bist_busy),
    .clear_busy   (clear_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_refused (bist_refused),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .tile_rdata   (macro_rdata),
    .queue_rdata  (queue_rdata)
  );

endmodule
