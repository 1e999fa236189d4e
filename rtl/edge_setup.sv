// Edge setup: clamp, weight, orientation, slopes and walk start values
//
// Each record passes three front stages and then enters the divider twice,
// for slope_x in slot A and slope_y in slot B, so one edge is set up every two
// cycles. The quotients are turned into the lane's start accumulators, and
// dropped records that end a tile leave as bare end tokens in order with the
// edges. The first record of a tile waits until its set is free, and the
// pending configuration is taken at that moment.
module edge_setup
  import drumlin_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // records from the queue
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [81:0]  rec_data,

  // configuration
  input  logic         cfg_pending,
  input  logic [15:0]  cfg_dose_scale,
  input  logic [239:0] cfg_thresholds,
  output logic         cfg_take,

  // tile start barrier
  input  logic [1:0]   set_free,
  output logic         tile_start,
  output logic         tile_set,
  output logic [239:0] tile_thresholds,

  // set-up edges and end tokens
  output logic         setup_valid,
  input  logic         setup_taken,
  output logic         setup_edge,
  output logic         setup_tile_end,
  output logic         setup_set,
  output logic         setup_sign,
  output logic [12:0]  setup_weight,
  output logic         setup_right,
  output logic         setup_left,
  output logic [14:0]  setup_xt,
  output logic [14:0]  setup_yt,
  output logic [14:0]  setup_xb,
  output logic [14:0]  setup_yb,
  output logic [5:0]   setup_row_last,
  output logic [6:0]   setup_column,
  output logic [30:0]  setup_acc_x,
  output logic [30:0]  setup_acc_y,
  output logic [22:0]  setup_step_x,
  output logic [22:0]  setup_step_y,

  // status
  output logic         coord_clamped,
  output logic         dose_saturated,
  output logic         empty
);

  localparam logic [14:0] BORDER = 15'd16384;
  localparam int SIDE_WIDTH = 25;

  // Pipeline control

  logic advance;
  logic slot;
  logic front_step;

  assign advance = ~(setup_valid & ~setup_taken);
  assign front_step = advance & slot;

  // gated clocks
  logic record_clk;
  logic config_clk;
  logic front_clk;
  logic middle_clk;
  logic hold_clk;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else if (advance) begin
      slot <= ~slot;
    end
  end

  // Record register and tile start barrier

  logic        record_valid;
  logic [81:0] record;
  logic        started;
  logic        start_set;
  logic        record_go;
  logic        tile_begin;
  logic [15:0] active_scale;

  assign rec_ready = ~record_valid;
  assign record_go = front_step & record_valid & (started | set_free[start_set]);
  assign tile_begin = record_go & ~started;
  assign cfg_take = tile_begin & cfg_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (rec_valid & rec_ready) begin
      record_valid <= 1'b1;
    end else if (record_go) begin
      record_valid <= 1'b0;
    end
  end

  clock_gate u_record_gate (
    .clk     (clk),
    .enable  (rec_valid & rec_ready),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      start_set <= 1'b0;
    end else if (record_go) begin
      started <= ~record[80];
      if (record[80]) begin
        start_set <= ~start_set;
      end
    end
  end

  clock_gate u_config_gate (
    .clk     (clk),
    .enable  (rst | cfg_take),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    active_scale <= rst ? DOSE_SCALE_DEFAULT : cfg_dose_scale;
    tile_thresholds <= rst ? THRESHOLDS_DEFAULT : cfg_thresholds;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_start <= 1'b0;
      tile_set <= 1'b0;
    end else begin
      tile_start <= tile_begin;
      if (tile_begin) begin
        tile_set <= start_set;
      end
    end
  end

  // Clamp

  function automatic logic [14:0] clamp_coordinate(input logic [15:0] value);
    if (value > 16'd16384) begin
      return BORDER;
    end
    return value[14:0];
  endfunction

  logic        any_clamped;
  logic        e0_valid;
  logic        e0_edge;
  logic        e0_end;
  logic        e0_set;
  logic [14:0] e0_x0;
  logic [14:0] e0_y0;
  logic [14:0] e0_x1;
  logic [14:0] e0_y1;
  logic [15:0] e0_dose;

  assign any_clamped = (record[15:0] > 16'd16384) | (record[31:16] > 16'd16384)
                     | (record[47:32] > 16'd16384) | (record[63:48] > 16'd16384);

  always_ff @(posedge clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
    end else if (front_step) begin
      e0_valid <= record_go;
    end
  end

  // front stage clock, shared by the three stages
  clock_gate u_front_gate (
    .clk     (clk),
    .enable  (front_step),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    e0_edge <= ~record[81];
    e0_end <= record[80];
    e0_set <= start_set;
    e0_x0 <= clamp_coordinate(record[15:0]);
    e0_y0 <= clamp_coordinate(record[31:16]);
    e0_x1 <= clamp_coordinate(record[47:32]);
    e0_y1 <= clamp_coordinate(record[63:48]);
    e0_dose <= record[79:64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coord_clamped <= 1'b0;
    end else if (record_go & ~record[81] & any_clamped) begin
      coord_clamped <= 1'b1;
    end
  end

  // Differences and partial dose products

  logic        e1_valid;
  logic        e1_edge;
  logic        e1_end;
  logic        e1_set;
  logic        e1_border;
  logic [14:0] e1_x0;
  logic [14:0] e1_y0;
  logic [14:0] e1_x1;
  logic [14:0] e1_y1;
  logic [15:0] e1_dx;
  logic [15:0] e1_dy;
  logic [19:0] e1_product [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else if (front_step) begin
      e1_valid <= e0_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    e1_edge <= e0_edge;
    e1_end <= e0_end;
    e1_set <= e0_set;
    e1_border <= (e0_x0 == BORDER) & (e0_x1 == BORDER);
    e1_x0 <= e0_x0;
    e1_y0 <= e0_y0;
    e1_x1 <= e0_x1;
    e1_y1 <= e0_y1;
    e1_dx <= {1'b0, e0_x1} - {1'b0, e0_x0};
    e1_dy <= {1'b0, e0_y1} - {1'b0, e0_y0};
    for (int i = 0; i < 4; i++) begin
      e1_product[i] <= e0_dose * active_scale[4*i +: 4];
    end
  end

  // Orientation, drop rules and weight sum

  logic        e1_reverse;
  logic        e1_horizontal;
  logic [15:0] e1_dx_oriented;
  logic [31:0] e1_dose_product;

  assign e1_reverse = e1_dy[15];
  assign e1_horizontal = (e1_dy == 16'd0);
  assign e1_dx_oriented = e1_reverse ? -e1_dx : e1_dx;
  assign e1_dose_product = {12'd0, e1_product[0]}
                         + {8'd0, e1_product[1], 4'd0}
                         + {4'd0, e1_product[2], 8'd0}
                         + {e1_product[3], 12'd0};

  logic        e2_valid;
  logic        e2_record_edge;
  logic        e2_edge;
  logic        e2_end;
  logic        e2_set;
  logic        e2_sign;
  logic        e2_right;
  logic        e2_left;
  logic [14:0] e2_xt;
  logic [14:0] e2_yt;
  logic [14:0] e2_abs_dx;
  logic [14:0] e2_abs_dy;
  logic [16:0] e2_weight_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
      e2_record_edge <= 1'b0;
    end else if (front_step) begin
      e2_valid <= e1_valid & ((e1_edge & ~e1_horizontal & ~e1_border) | e1_end);
      e2_record_edge <= e1_valid & e1_edge;
    end
  end

  always_ff @(posedge front_clk) begin
    e2_edge <= e1_edge & ~e1_horizontal & ~e1_border;
    e2_end <= e1_end;
    e2_set <= e1_set;
    e2_sign <= e1_reverse;
    e2_right <= ~e1_dx_oriented[15] & (e1_dx_oriented != 16'd0);
    e2_left <= e1_dx_oriented[15];
    e2_xt <= e1_reverse ? e1_x1 : e1_x0;
    e2_yt <= e1_reverse ? e1_y1 : e1_y0;
    e2_abs_dx <= e1_dx[15] ? 15'(-e1_dx) : e1_dx[14:0];
    e2_abs_dy <= e1_dy[15] ? 15'(-e1_dy) : e1_dy[14:0];
    e2_weight_sum <= e1_dose_product[31:15];
  end

  // Weight saturation, flagged for dropped edges as well

  logic        e2_saturated;
  logic [12:0] e2_weight;

  assign e2_saturated = (e2_weight_sum[16:13] != 4'd0) | (e2_weight_sum[12] & (e2_weight_sum[11:0] != 12'd0));
  assign e2_weight = e2_saturated ? 13'd4096 : e2_weight_sum[12:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      dose_saturated <= 1'b0;
    end else if (front_step & e2_record_edge & e2_saturated) begin
      dose_saturated <= 1'b1;
    end
  end

  // Divider slots

  logic [SIDE_WIDTH-1:0] side_a;
  logic [SIDE_WIDTH-1:0] side_b;
  logic [14:0]           divide_dividend;
  logic [14:0]           divide_divisor;
  logic [SIDE_WIDTH-1:0] divide_side;

  assign side_a = {e2_weight[12:5], e2_right, e2_left, e2_xt};
  assign side_b = {e2_weight[3:0], e2_edge, e2_end, e2_set, e2_sign, e2_right, e2_weight[4], e2_yt};

  assign divide_dividend = slot ? e2_abs_dy : e2_abs_dx;
  assign divide_divisor = slot ? e2_abs_dx : e2_abs_dy;
  assign divide_side = slot ? side_b : side_a;

  logic                  quotient_valid;
  logic [30:0]           quotient;
  logic [14:0]           quotient_divisor;
  logic [SIDE_WIDTH-1:0] quotient_side;
  logic [SIDE_WIDTH-1:0] next_side;
  logic                  divider_busy;

  slope_divider #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_divider (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (e2_valid),
    .in_dividend  (divide_dividend),
    .in_divisor   (divide_divisor),
    .in_side      (divide_side),
    .out_valid    (quotient_valid),
    .out_quotient (quotient),
    .out_divisor  (quotient_divisor),
    .out_side     (quotient_side),
    .next_side    (next_side),
    .busy         (divider_busy)
  );

  // Start accumulators
  //
  // The distance from the start point to the first boundary is m = 256 - f
  // (slope_x, f = yt mod 256, and slope_y to the right, f = xt mod 256) or
  // m = f, or 256 when f is 0 (slope_y to the left). Each accumulator is
  // coordinate * 65536 + m * slope modulo 2^31, summed from the rows below,
  // where -q is taken as ~q + 1 so that nothing is negated. Slot A finds f in
  // slot B one stage behind it, and slot B finds it in slot A one stage ahead.

  function automatic logic [30:0] sum3(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [30:0] carry3(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [SIDE_WIDTH-1:0] m1_side;
  logic                  slot_b_out;
  logic [7:0]            fraction;
  logic                  top_enable;
  logic                  top_invert;
  logic                  low_invert;
  logic [8:0]            constant;
  logic [30:0]           row [11];

  // Slot B leaves the divider in the cycles where slot is high. This needs an
  // even divider latency in advances, 16 now.
  assign slot_b_out = slot;
  assign fraction = slot_b_out ? m1_side[7:0] : next_side[7:0];

  always_comb begin
    if (slot_b_out) begin
      top_enable = quotient_side[16] | (fraction == 8'd0);
      top_invert = 1'b0;
      low_invert = quotient_side[16];
      constant = quotient_side[16] ? {1'b0, fraction} : 9'd0;
    end else begin
      top_enable = 1'b1;
      top_invert = quotient_side[15];
      low_invert = ~quotient_side[15];
      constant = quotient_side[15] ? 9'd256 : {1'b0, fraction};
    end
  end

  always_comb begin
    row[0] = top_enable ? {quotient[22:0] ^ {23{top_invert}}, 8'd0} : 31'd0;
    for (int i = 0; i < 8; i++) begin
      row[i+1] = fraction[i] ? ((quotient ^ {31{low_invert}}) << i) : 31'd0;
    end
    row[9] = {22'd0, constant};
    row[10] = {quotient_side[14:0], 16'd0};
  end

  logic [30:0] level1 [6];
  logic [30:0] level2 [4];
  logic [30:0] level3 [4];
  logic [30:0] level4 [2];

  always_comb begin
    level1[0] = sum3(row[0], row[1], row[2]);
    level1[1] = carry3(row[0], row[1], row[2]);
    level1[2] = sum3(row[3], row[4], row[5]);
    level1[3] = carry3(row[3], row[4], row[5]);
    level1[4] = sum3(row[6], row[7], row[8]);
    level1[5] = carry3(row[6], row[7], row[8]);
    level2[0] = sum3(level1[0], level1[1], level1[2]);
    level2[1] = carry3(level1[0], level1[1], level1[2]);
    level2[2] = sum3(level1[3], level1[4], level1[5]);
    level2[3] = carry3(level1[3], level1[4], level1[5]);
    level3[0] = sum3(level2[0], level2[1], level2[2]);
    level3[1] = carry3(level2[0], level2[1], level2[2]);
    level3[2] = sum3(level2[3], row[9], row[10]);
    level3[3] = carry3(level2[3], row[9], row[10]);
    level4[0] = sum3(level3[0], level3[1], level3[2]);
    level4[1] = carry3(level3[0], level3[1], level3[2]);
  end

  logic        m1_valid;
  logic [2:0][30:0] m1_row;
  logic [22:0] m1_step;
  logic [14:0] m1_divisor;

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else if (advance) begin
      m1_valid <= quotient_valid;
    end
  end

  clock_gate u_middle_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    m1_row[0] <= level4[0];
    m1_row[1] <= level4[1];
    m1_row[2] <= level3[3];
    m1_step <= quotient[22:0];
    m1_divisor <= quotient_divisor;
    m1_side <= quotient_side;
  end

  logic [30:0] m1_sum;
  logic [30:0] m1_carry;
  logic [30:0] m1_acc;

  always_comb begin
    m1_sum = sum3(m1_row[0], m1_row[1], m1_row[2]);
    m1_carry = carry3(m1_row[0], m1_row[1], m1_row[2]);
  end
  assign m1_acc = m1_sum + m1_carry;

  // Slot A result waits here for slot B of the same edge

  logic                  hold_valid;
  logic [30:0]           hold_acc;
  logic [22:0]           hold_step;
  logic [14:0]           hold_divisor;
  logic [SIDE_WIDTH-1:0] hold_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (advance & slot) begin
      hold_valid <= m1_valid;
    end
  end

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (advance & slot),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_acc <= m1_acc;
    hold_step <= m1_step;
    hold_divisor <= m1_divisor;
    hold_side <= m1_side;
  end

  // Output register

  logic [14:0] out_xt;
  logic [14:0] out_yt;
  logic [14:0] out_dy;
  logic [14:0] out_abs_dx;
  logic [14:0] out_last_y;

  assign out_xt = hold_side[14:0];
  assign out_yt = m1_side[14:0];
  assign out_dy = hold_divisor;
  assign out_abs_dx = m1_divisor;
  assign out_last_y = out_yt + out_dy - 15'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid <= 1'b0;
    end else if (advance & ~slot) begin
      setup_valid <= m1_valid;
    end else if (setup_taken) begin
      setup_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (advance & ~slot),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    setup_edge <= m1_side[20];
    setup_tile_end <= m1_side[19];
    setup_set <= m1_side[18];
    setup_sign <= m1_side[17];
    setup_weight <= {hold_side[24:17], m1_side[15], m1_side[24:21]};
    setup_right <= hold_side[16];
    setup_left <= hold_side[15];
    setup_xt <= out_xt;
    setup_yt <= out_yt;
    setup_xb <= hold_side[15] ? out_xt - out_abs_dx : out_xt + out_abs_dx;
    setup_yb <= out_yt + out_dy;
    setup_row_last <= out_last_y[13:8];
    if (hold_side[16]) begin
      setup_column <= {1'b0, out_xt[13:8]} + 7'd1;
    end else begin
      setup_column <= out_xt[14:8] - {6'd0, out_xt[7:0] == 8'd0};
    end
    setup_acc_x <= hold_acc;
    setup_step_x <= hold_step;
    setup_acc_y <= m1_acc;
    setup_step_y <= m1_step;
  end

  assign empty = ~(record_valid | e0_valid | e1_valid | e2_valid | divider_busy
                 | m1_valid | hold_valid | setup_valid);

endmodule
