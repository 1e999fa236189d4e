// Pipelined radix-4 restoring divider for the edge slopes
//
// The input register takes quotient bit 30 of floor(dividend * 65536 / divisor)
// and each of the 15 stages behind it takes two more bits by comparing the
// partial remainder with d, 2d and 3d at once, so a division enters on every
// advance and leaves 16 advances later with its side data. Each stage keeps
// only the dividend bits it has yet to use and the quotient bits made so far.
// All registers run on one gated clock that is open on advance and in reset.
module slope_divider #(
  parameter int SIDE_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  in_valid,
  input  logic [14:0]           in_dividend,
  input  logic [14:0]           in_divisor,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [30:0]           out_quotient,
  output logic [14:0]           out_divisor,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic [SIDE_WIDTH-1:0] next_side,
  output logic                  busy
);

  localparam int STAGES = 15;

  logic gclk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (advance | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Stage registers, index 0 is the input register. The remainder and 3d are
  // not kept behind the last stage.
  logic [STAGES:0]                 valid_q;
  logic [STAGES-1:0][13:0]         rem_q;
  logic [STAGES:0][14:0]           div_q;
  logic [STAGES-1:0][15:0]         triple_q;
  logic [STAGES:0][SIDE_WIDTH-1:0] side_q;

  always_ff @(posedge gclk) begin
    valid_q[0] <= rst ? 1'b0 : in_valid;
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_valid
    always_ff @(posedge gclk) begin
      valid_q[k] <= rst ? 1'b0 : valid_q[k-1];
    end
  end

  // num_q holds the dividend bits still to come above the quotient bits made
  // so far. The low numerator bits are zero and get no flops.
  for (genvar k = 0; k <= STAGES; k++) begin : stage
    localparam int MADE = 2 * k + 1;
    localparam int WIDTH = (MADE > 15) ? MADE : 15;

    // The remainder stays below the divisor (at most 16384), so 14 bits hold
    // it. After MADE quotient bits it is also below 2^MADE.
    localparam logic [13:0] REMAINDER_MASK = (MADE >= 14) ? 14'h3fff : 14'((1 << MADE) - 1);

    logic [WIDTH-1:0] num_q;

    if (k == 0) begin : first
      logic take;

      assign take = (in_divisor <= {14'd0, in_dividend[14]});

      always_ff @(posedge gclk) begin
        rem_q[0] <= REMAINDER_MASK & {13'd0, in_dividend[14] & (in_divisor != 15'd1)};
        num_q <= {in_dividend[13:0], take};
        div_q[0] <= in_divisor;
        triple_q[0] <= {1'b0, in_divisor} + {in_divisor, 1'b0};
        side_q[0] <= in_side;
      end
    end else begin : step
      localparam int LAST_WIDTH = (MADE - 2 > 15) ? MADE - 2 : 15;

      logic [LAST_WIDTH-1:0] last;
      logic [1:0]            bits;
      logic [15:0]           partial;
      logic [16:0]           less_one;
      logic [16:0]           less_two;
      logic [16:0]           less_three;
      logic [1:0]            digit;
      logic [13:0]           remainder;

      assign last = stage[k-1].num_q;

      // numerator bits, zero once the dividend is used up
      if (MADE - 2 < 15) begin : from_dividend
        assign bits = last[LAST_WIDTH-1 -: 2];
      end else begin : from_zeros
        assign bits = 2'b00;
      end

      // compare 4r + bits with d, 2d and 3d
      assign partial = {rem_q[k-1], bits};
      assign less_one = {1'b0, partial} - {2'b00, div_q[k-1]};
      assign less_two = {1'b0, partial} - {1'b0, div_q[k-1], 1'b0};
      assign less_three = {1'b0, partial} - {1'b0, triple_q[k-1]};

      always_comb begin
        if (!less_three[16]) begin
          digit = 2'd3;
          remainder = less_three[13:0];
        end else if (!less_two[16]) begin
          digit = 2'd2;
          remainder = less_two[13:0];
        end else if (!less_one[16]) begin
          digit = 2'd1;
          remainder = less_one[13:0];
        end else begin
          digit = 2'd0;
          remainder = partial[13:0];
        end
      end

      always_ff @(posedge gclk) begin
        num_q <= WIDTH'({last, digit});
        div_q[k] <= div_q[k-1];
        side_q[k] <= side_q[k-1];
      end

      if (k < STAGES) begin : carry
        always_ff @(posedge gclk) begin
          rem_q[k] <= REMAINDER_MASK & remainder;
          triple_q[k] <= triple_q[k-1];
        end
      end
    end
  end

  assign out_valid = valid_q[STAGES];
  assign out_quotient = stage[STAGES].num_q;
  assign out_divisor = div_q[STAGES];
  assign out_side = side_q[STAGES];
  assign next_side = side_q[STAGES-1];
  assign busy = |valid_q;

endmodule
