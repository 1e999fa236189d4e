// Cell lane: walks one edge through the tile, one piece every two cycles
//
// The walker keeps x * 65536 at the next row boundary and y * 65536 at the
// next column boundary as accumulators stepped by 256 times the slope. In
// phase A it picks the end of the current piece, and in phase B it moves
// there. Cover and area follow in a short pipeline with two small
// multipliers, and a full skid entry at the output holds the whole lane.
module cell_lane (
  input  logic        clk,
  input  logic        rst,

  // next edge, shared by all lanes
  output logic        request,
  input  logic        load,
  input  logic        edge_set,
  input  logic        edge_sign,
  input  logic [12:0] edge_weight,
  input  logic        edge_right,
  input  logic        edge_left,
  input  logic [14:0] edge_xt,
  input  logic [14:0] edge_yt,
  input  logic [14:0] edge_xb,
  input  logic [14:0] edge_yb,
  input  logic [5:0]  edge_row_last,
  input  logic [6:0]  edge_column,
  input  logic [30:0] edge_acc_x,
  input  logic [30:0] edge_acc_y,
  input  logic [22:0] edge_step_x,
  input  logic [22:0] edge_step_y,

  // updates to the bank crossbar
  output logic        upd_valid,
  input  logic        upd_ready,
  output logic        upd_set,
  output logic [5:0]  upd_x,
  output logic [5:0]  upd_y,
  output logic [15:0] upd_cover,
  output logic [15:0] upd_area,

  // a piece or edge of set 0 or 1 is still in the lane
  output logic [1:0]  busy
);

  logic hold;

  // Edge registers

  logic        active;
  logic        phase;
  logic        set_q;
  logic        sign_q;
  logic [12:0] weight_q;
  logic        right_q;
  logic        left_q;
  logic [14:0] xb_q;
  logic [14:0] yb_q;
  logic [5:0]  row_last_q;
  logic [22:0] step_x_q;
  logic [22:0] step_y_q;

  // Walk registers

  logic [14:0] x_q;
  logic [14:0] y_q;
  logic [14:0] row_top_q;
  logic [14:0] row_end_y_q;
  logic [14:0] row_end_x_q;
  logic [5:0]  row_q;
  logic [6:0]  column_q;
  logic [30:0] acc_x_q;
  logic [30:0] acc_x_next_q;
  logic [30:0] acc_y_q;
  logic [30:0] acc_y_next_q;

  // Piece end chosen in phase A

  logic [14:0] end_x_q;
  logic [14:0] end_y_q;
  logic        crossing_q;
  logic        last_q;

  logic walk_a;
  logic walk_b;
  logic finish;

  assign walk_a = active & ~phase & ~hold;
  assign walk_b = active & phase & ~hold;
  assign finish = walk_b & last_q;
  assign request = ~hold & (~active | (phase & last_q));

  // Phase A: end of the current piece

  logic [15:0] column_x;
  logic        crossing;
  logic [14:0] column_y;
  logic [14:0] clamped_y;
  logic [14:0] end_x;
  logic [14:0] end_y;
  logic [6:0]  piece_cell;

  assign column_x = {1'b0, column_q, 8'd0};
  assign crossing = (right_q & (column_x < {1'b0, row_end_x_q}))
               | (left_q & (column_x > {1'b0, row_end_x_q}));
  assign column_y = acc_y_q[30:16];

  always_comb begin
    if (column_y < row_top_q) begin
      clamped_y = row_top_q;
    end else if (column_y > row_end_y_q) begin
      clamped_y = row_end_y_q;
    end else begin
      clamped_y = column_y;
    end
  end

  assign end_x = crossing ? column_x[14:0] : row_end_x_q;
  assign end_y = crossing ? clamped_y : row_end_y_q;
  assign piece_cell = left_q ? end_x[14:8] : x_q[14:8];

  always_ff @(posedge clk) begin
    if (walk_a) begin
      end_x_q <= end_x;
      end_y_q <= end_y;
      crossing_q <= crossing;
      last_q <= ~crossing & (row_q == row_last_q);
      acc_x_next_q <= left_q ? acc_x_q - {step_x_q, 8'd0} : acc_x_q + {step_x_q, 8'd0};
      acc_y_next_q <= acc_y_q + {step_y_q, 8'd0};
    end
  end

  // Phase B: move to the piece end, or start the next row or edge

  logic        next_row_last;
  logic        skip_column;
  logic [6:0]  column_step;
  logic        start_row_last;

  assign next_row_last = (row_q + 6'd1) == row_last_q;
  assign skip_column = (right_q | left_q) & ({1'b0, column_q, 8'd0} == {1'b0, end_x_q});
  assign column_step = right_q ? column_q + 7'd1 : (column_q == 7'd0 ? 7'd0 : column_q - 7'd1);
  assign start_row_last = edge_yt[13:8] == edge_row_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      phase <= 1'b0;
    end else if (~hold) begin
      if (~active | finish) begin
        active <= load;
        phase <= 1'b0;
      end else begin
        phase <= ~phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~hold & (~active | finish)) begin
      if (load) begin
        set_q <= edge_set;
        sign_q <= edge_sign;
        weight_q <= edge_weight;
        right_q <= edge_right;
        left_q <= edge_left;
        xb_q <= edge_xb;
        yb_q <= edge_yb;
        row_last_q <= edge_row_last;
        step_x_q <= edge_step_x;
        step_y_q <= edge_step_y;
        x_q <= edge_xt;
        y_q <= edge_yt;
        row_top_q <= edge_yt;
        row_q <= edge_yt[13:8];
        row_end_y_q <= start_row_last ? edge_yb : {edge_yt[13:8] + 7'd1, 8'd0};
        row_end_x_q <= start_row_last ? edge_xb : edge_acc_x[30:16];
        column_q <= edge_column;
        acc_x_q <= edge_acc_x;
        acc_y_q <= edge_acc_y;
      end
    end else if (walk_b) begin
      x_q <= end_x_q;
      y_q <= end_y_q;
      if (crossing_q) begin
        column_q <= column_step;
        acc_y_q <= acc_y_next_q;
      end else begin
        row_q <= row_q + 6'd1;
        row_top_q <= end_y_q;
        row_end_y_q <= next_row_last ? yb_q : {row_q + 7'd2, 8'd0};
        row_end_x_q <= next_row_last ? xb_q : acc_x_next_q[30:16];
        acc_x_q <= acc_x_next_q;
        if (skip_column) begin
          column_q <= column_step;
          acc_y_q <= acc_y_next_q;
        end
      end
    end
  end

  // Piece register, read twice: yl0 in the first cycle, yl1 in the second

  logic        piece_valid;
  logic        piece_second;
  logic        piece_emit;
  logic        piece_set;
  logic        piece_sign;
  logic [12:0] piece_weight;
  logic [5:0]  piece_x;
  logic [5:0]  piece_y;
  logic [8:0]  piece_xl0;
  logic [8:0]  piece_xl1;
  logic [8:0]  piece_yl0;
  logic [8:0]  piece_yl1;

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
      piece_second <= 1'b0;
    end else if (~hold) begin
      if (walk_a) begin
        piece_valid <= 1'b1;
        piece_second <= 1'b0;
      end else if (piece_second) begin
        piece_valid <= 1'b0;
        piece_second <= 1'b0;
      end else begin
        piece_second <= piece_valid;
      end
    end
  end

  // Local offsets are 0..256, and the ninth bit is the low bit of the cell
  // or row difference, which is 0 or 1.
  always_ff @(posedge clk) begin
    if (walk_a) begin
      piece_emit <= ~piece_cell[6];
      piece_set <= set_q;
      piece_sign <= sign_q;
      piece_weight <= weight_q;
      piece_x <= piece_cell[5:0];
      piece_y <= row_q;
      piece_xl0 <= {x_q[8] ^ piece_cell[0], x_q[7:0]};
      piece_xl1 <= {end_x[8] ^ piece_cell[0], end_x[7:0]};
      piece_yl0 <= {y_q[8] ^ row_q[0], y_q[7:0]};
      piece_yl1 <= {end_y[8] ^ row_q[0], end_y[7:0]};
    end
  end

  // Weight products, partial rows

  function automatic logic [21:0] sum3(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [21:0] carry3(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [8:0]  factor;
  logic [21:0] weight_row [9];
  logic [21:0] weight_level1 [6];
  logic [21:0] weight_level2 [4];
  logic [21:0] weight_level3 [3];
  logic [21:0] weight_level4 [2];

  assign factor = piece_second ? piece_yl1 : piece_yl0;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      weight_row[i] = factor[i] ? ({9'd0, piece_weight} << i) : 22'd0;
    end
    weight_level1[0] = sum3(weight_row[0], weight_row[1], weight_row[2]);
    weight_level1[1] = carry3(weight_row[0], weight_row[1], weight_row[2]);
    weight_level1[2] = sum3(weight_row[3], weight_row[4], weight_row[5]);
    weight_level1[3] = carry3(weight_row[3], weight_row[4], weight_row[5]);
    weight_level1[4] = sum3(weight_row[6], weight_row[7], weight_row[8]);
    weight_level1[5] = carry3(weight_row[6], weight_row[7], weight_row[8]);
    weight_level2[0] = sum3(weight_level1[0], weight_level1[1], weight_level1[2]);
    weight_level2[1] = carry3(weight_level1[0], weight_level1[1], weight_level1[2]);
    weight_level2[2] = sum3(weight_level1[3], weight_level1[4], weight_level1[5]);
    weight_level2[3] = carry3(weight_level1[3], weight_level1[4], weight_level1[5]);
    weight_level3[0] = sum3(weight_level2[0], weight_level2[1], weight_level2[2]);
    weight_level3[1] = carry3(weight_level2[0], weight_level2[1], weight_level2[2]);
    weight_level3[2] = weight_level2[3];
    weight_level4[0] = sum3(weight_level3[0], weight_level3[1], weight_level3[2]);
    weight_level4[1] = carry3(weight_level3[0], weight_level3[1], weight_level3[2]);
  end

  logic        product_valid;
  logic        product_second;
  logic [20:0] product_sum;
  logic [20:0] product_carry;
  logic        product_emit;
  logic        product_set;
  logic        product_sign;
  logic [5:0]  product_x;
  logic [5:0]  product_y;
  logic [9:0]  product_width;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_second <= 1'b0;
    end else if (~hold) begin
      product_valid <= piece_valid;
      product_second <= piece_second;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold) begin
      product_sum <= weight_level4[0][20:0];
      product_carry <= weight_level4[1][20:0];
      product_emit <= piece_emit;
      product_set <= piece_set;
      product_sign <= piece_sign;
      product_x <= piece_x;
      product_y <= piece_y;
      product_width <= 10'd512 - {1'b0, piece_xl0} - {1'b0, piece_xl1};
    end
  end

  // Weight products, final add; w * yl0 arrives one cycle before w * yl1

  logic [20:0] product;
  logic [20:0] w0_q;
  logic        w1_valid;
  logic [20:0] w1_q;
  logic        w1_emit;
  logic        w1_set;
  logic        w1_sign;
  logic [5:0]  w1_x;
  logic [5:0]  w1_y;
  logic [9:0]  w1_width;

  assign product = product_sum + product_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end else if (~hold) begin
      w1_valid <= product_valid & product_second;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold) begin
      if (product_second) begin
        w1_q <= product;
        w1_emit <= product_emit;
        w1_set <= product_set;
        w1_sign <= product_sign;
        w1_x <= product_x;
        w1_y <= product_y;
        w1_width <= product_width;
      end else begin
        w0_q <= product;
      end
    end
  end

  // Cover and weighted height

  logic        delta_valid;
  logic [20:0] delta_height;
  logic [12:0] delta_cover;
  logic        delta_set;
  logic        delta_sign;
  logic [5:0]  delta_x;
  logic [5:0]  delta_y;
  logic [9:0]  delta_width;

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_valid <= 1'b0;
    end else if (~hold) begin
      delta_valid <= w1_valid & w1_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold) begin
      delta_height <= w1_q - w0_q;
      delta_cover <= w1_q[20:8] - w0_q[20:8];
      delta_set <= w1_set;
      delta_sign <= w1_sign;
      delta_x <= w1_x;
      delta_y <= w1_y;
      delta_width <= w1_width;
    end
  end

  // Area product, partial rows

  function automatic logic [30:0] area_sum3(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [30:0] area_carry3(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [30:0] area_row [10];
  logic [30:0] area_level1 [7];
  logic [30:0] area_level2 [5];
  logic [30:0] area_level3 [4];
  logic [30:0] area_level4 [3];
  logic [30:0] area_level5 [2];

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      area_row[i] = delta_width[i] ? ({10'd0, delta_height} << i) : 31'd0;
    end
    area_level1[0] = area_sum3(area_row[0], area_row[1], area_row[2]);
    area_level1[1] = area_carry3(area_row[0], area_row[1], area_row[2]);
    area_level1[2] = area_sum3(area_row[3], area_row[4], area_row[5]);
    area_level1[3] = area_carry3(area_row[3], area_row[4], area_row[5]);
    area_level1[4] = area_sum3(area_row[6], area_row[7], area_row[8]);
    area_level1[5] = area_carry3(area_row[6], area_row[7], area_row[8]);
    area_level1[6] = area_row[9];
    area_level2[0] = area_sum3(area_level1[0], area_level1[1], area_level1[2]);
    area_level2[1] = area_carry3(area_level1[0], area_level1[1], area_level1[2]);
    area_level2[2] = area_sum3(area_level1[3], area_level1[4], area_level1[5]);
    area_level2[3] = area_carry3(area_level1[3], area_level1[4], area_level1[5]);
    area_level2[4] = area_level1[6];
    area_level3[0] = area_sum3(area_level2[0], area_level2[1], area_level2[2]);
    area_level3[1] = area_carry3(area_level2[0], area_level2[1], area_level2[2]);
    area_level3[2] = area_level2[3];
    area_level3[3] = area_level2[4];
    area_level4[0] = area_sum3(area_level3[0], area_level3[1], area_level3[2]);
    area_level4[1] = area_carry3(area_level3[0], area_level3[1], area_level3[2]);
    area_level4[2] = area_level3[3];
    area_level5[0] = area_sum3(area_level4[0], area_level4[1], area_level4[2]);
    area_level5[1] = area_carry3(area_level4[0], area_level4[1], area_level4[2]);
  end

  logic        area_valid;
  logic [29:0] area_sum;
  logic [29:0] area_carry;
  logic [12:0] area_cover;
  logic        area_set;
  logic        area_sign;
  logic [5:0]  area_x;
  logic [5:0]  area_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      area_valid <= 1'b0;
    end else if (~hold) begin
      area_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold) begin
      area_sum <= area_level5[0][29:0];
      area_carry <= area_level5[1][29:0];
      area_cover <= delta_cover;
      area_set <= delta_set;
      area_sign <= delta_sign;
      area_x <= delta_x;
      area_y <= delta_y;
    end
  end

  // Area, final add

  logic [29:0] area_total;
  logic        result_valid;
  logic [12:0] result_area;
  logic [12:0] result_cover;
  logic        result_set;
  logic        result_sign;
  logic [5:0]  result_x;
  logic [5:0]  result_y;

  assign area_total = area_sum + area_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (~hold) begin
      result_valid <= area_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold) begin
      result_area <= area_total[29:17];
      result_cover <= area_cover;
      result_set <= area_set;
      result_sign <= area_sign;
      result_x <= area_x;
      result_y <= area_y;
    end
  end

  // Sign and output registers

  logic [15:0] signed_cover;
  logic [15:0] signed_area;
  logic        skid_valid;
  logic        skid_set;
  logic [5:0]  skid_x;
  logic [5:0]  skid_y;
  logic [15:0] skid_cover;
  logic [15:0] skid_area;
  logic        handshake;

  assign signed_cover = result_sign ? -{3'd0, result_cover} : {3'd0, result_cover};
  assign signed_area = result_sign ? -{3'd0, result_area} : {3'd0, result_area};
  assign handshake = upd_valid & upd_ready;
  assign hold = skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (handshake) begin
          upd_valid <= 1'b1;
          skid_valid <= 1'b0;
        end
      end else if (result_valid) begin
        if (upd_valid & ~handshake) begin
          skid_valid <= 1'b1;
        end else begin
          upd_valid <= 1'b1;
        end
      end else if (handshake) begin
        upd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (handshake) begin
        upd_set <= skid_set;
        upd_x <= skid_x;
        upd_y <= skid_y;
        upd_cover <= skid_cover;
        upd_area <= skid_area;
      end
    end else if (result_valid & ~(upd_valid & ~handshake)) begin
      upd_set <= result_set;
      upd_x <= result_x;
      upd_y <= result_y;
      upd_cover <= signed_cover;
      upd_area <= signed_area;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid & result_valid) begin
      skid_set <= result_set;
      skid_x <= result_x;
      skid_y <= result_y;
      skid_cover <= signed_cover;
      skid_area <= signed_area;
    end
  end

  // Busy per set

  always_comb begin
    busy = 2'b00;
    if (active) begin
      busy[set_q] = 1'b1;
    end
    if (piece_valid) begin
      busy[piece_set] = 1'b1;
    end
    if (product_valid) begin
      busy[product_set] = 1'b1;
    end
    if (w1_valid) begin
      busy[w1_set] = 1'b1;
    end
    if (delta_valid) begin
      busy[delta_set] = 1'b1;
    end
    if (area_valid) begin
      busy[area_set] = 1'b1;
    end
    if (result_valid) begin
      busy[result_set] = 1'b1;
    end
    if (skid_valid) begin
      busy[skid_set] = 1'b1;
    end
    if (upd_valid) begin
      busy[upd_set] = 1'b1;
    end
  end

endmodule
