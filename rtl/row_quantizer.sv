// Row quantizer: turns one row of swept pixels into 16-level gray with the
// rounding error carried along the row. The first stage adds the running cover
// sum to the pixel's area, clamps the coverage and subtracts it from every
// threshold, so the carry loop in the second stage compares the carried error
// directly against those limits. The new error is formed for all 16 levels in
// parallel with the compares and picked by the level count.
//
// Coverage is read as a signed 16-bit number. A reading of -4096 or below is
// out of range (the running sum wrapped): the pixel is quantized as full
// coverage and the wrap strobe reports it. Readings from -4095 to -1 come
// from rounding and clamp to 0.
module row_quantizer
  import drumlin_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         px_valid,
  input  logic         px_row_start,
  input  logic [15:0]  px_cover,
  input  logic [15:0]  px_area,
  input  logic [239:0] thresholds,
  output logic         lvl_valid,
  output logic [3:0]   lvl,
  output logic         coverage_wrapped
);

  logic gclk;
  logic gate_enable;

  logic [15:0] cover_sum;
  logic [15:0] sum_base;
  logic [15:0] coverage;
  logic [12:0] coverage_clamped;
  logic        out_of_range;
  logic [239:0] limit_next;

  logic        pixel_valid;
  logic [12:0] pixel_coverage;
  logic [239:0] limit;

  logic signed [13:0] error;
  logic signed [14:0] value;
  logic signed [14:0] residual [16];
  logic signed [13:0] residual_clamped [16];
  logic [14:0] above;
  logic [3:0]  level;

  // clock gate, open while a pixel moves or a level is shown
  assign gate_enable = rst | px_valid | pixel_valid | lvl_valid;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // coverage of the incoming pixel
  assign sum_base = px_row_start ? 16'd0 : cover_sum;
  assign coverage = sum_base + px_area;

  // -4096 or below: bit 15 set, and bits 14 to 12 not all set or bits 11 to 0
  // all clear. Written on the bits, so that -32768 cannot overflow it.
  assign out_of_range = coverage[15] & (~&coverage[14:12] | ~|coverage[11:0]);
  assign coverage_wrapped = px_valid & out_of_range;

  always_comb begin
    if (coverage[15]) begin
      coverage_clamped = out_of_range ? 13'd4096 : 13'd0;
    end else if (coverage[14:0] > 15'd4096) begin
      coverage_clamped = 13'd4096;
    end else begin
      coverage_clamped = coverage[12:0];
    end
  end

  // Level i is reached when error >= THRESHOLD_i - coverage. A threshold of
  // 16384 or more can never be reached because the value stays below 12288.
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      if (thresholds[16*i+14] | thresholds[16*i+15]) begin
        limit_next[16*i+:16] = 16'd8192;
      end else begin
        limit_next[16*i+:16] = {2'b00, thresholds[16*i+:14]} - {3'b000, coverage_clamped};
      end
    end
  end

  // first stage
  always_ff @(posedge gclk) begin
    if (rst) begin
      cover_sum <= 16'd0;
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= px_valid;
      if (px_valid) begin
        cover_sum <= sum_base + px_cover;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (px_valid) begin
      pixel_coverage <= coverage_clamped;
      limit <= limit_next;
    end
  end

  // error carry loop
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      above[i] = $signed({{2{error[13]}}, error}) >= $signed(limit[16*i+:16]);
    end
  end

  always_comb begin
    level = 4'd0;
    for (int i = 0; i < 15; i++) begin
      level = level + {3'b000, above[i]};
    end
  end

  // Only the upper error bound needs a clamp. A negative value reaches no
  // threshold, so its level is 0 and the value itself stays at or above -8192.
  assign value = $signed({error[13], error}) + $signed({2'b00, pixel_coverage});

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      residual[l] = value - $signed({1'b0, NOMINAL[16*l+:14]});
      if (residual[l] > 15'sd8191) begin
        residual_clamped[l] = 14'sd8191;
      end else begin
        residual_clamped[l] = residual[l][13:0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      lvl_valid <= 1'b0;
    end else begin
      lvl_valid <= pixel_valid;
    end
  end

  // The carry is cleared as a row's first pixel enters, which drops the carry
  // of the previous row's last pixel. This keeps the row start out of the loop.
  always_ff @(posedge gclk) begin
    if (rst) begin
      error <= 14'sd0;
    end else if (px_valid && px_row_start) begin
      error <= 14'sd0;
    end else if (pixel_valid) begin
      error <= residual_clamped[level];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      lvl <= 4'd0;
    end else if (pixel_valid) begin
      lvl <= level;
    end
  end

endmodule
