// Rotation by multiples of pi/4

module pcd_notch_octant #(
  parameter bit CONJUGATE = 1'b0,
  parameter int IN_W      = 20,
  parameter int OUT_W     = 20
) (
  input  logic                    clk,
  input  logic [1:0]              step,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int SUM_W  = IN_W + 1;
  localparam int PROD_W = OUT_W + 14;
  localparam logic signed [PROD_W-1:0] HALF   = PROD_W'(8192);
  localparam logic signed [PROD_W-1:0] CORNER = PROD_W'(11585);
  localparam logic signed [PROD_W-1:0] UNIT   = PROD_W'(16384);

  logic                    odd;
  logic signed [IN_W-1:0]  first_re;
  logic signed [IN_W-1:0]  first_im;
  logic signed [IN_W-1:0]  second_re;
  logic signed [IN_W-1:0]  second_im;
  logic                    minus_re;
  logic                    minus_im;
  logic                    negate_re;
  logic                    negate_im;
  logic signed [SUM_W-1:0] term_re;
  logic signed [SUM_W-1:0] term_im;
  logic signed [SUM_W-1:0] total_re;
  logic signed [SUM_W-1:0] total_im;
  logic signed [SUM_W-1:0] total_re_1;
  logic signed [SUM_W-1:0] total_im_1;
  logic                    odd_1;
  logic                    negate_re_1;
  logic                    negate_im_1;
  logic signed [PROD_W-1:0] product_re_2;
  logic signed [PROD_W-1:0] product_im_2;
  logic                    odd_2;
  logic                    negate_re_2;
  logic                    negate_im_2;
  logic signed [PROD_W-1:0] bias_re;
  logic signed [PROD_W-1:0] bias_im;

  // Choose the terms of each pre-sum. For w = P[8 step] (or its conjugate) the
  // parts are rnd(k e, 14), with k = 11585 on odd steps and 16384 on even ones,
  // and e = first +/- second, negated where the sign of k would be negative.
  assign odd = step[0];
  always_comb begin
    if (CONJUGATE) begin
      first_re = step[1] ? in_im : in_re;
      second_re = step[1] ? in_re : in_im;
      minus_re = step == 2'd3;
      negate_re = 1'b0;
      first_im = step[1] ? in_re : in_im;
      second_im = step[1] ? in_im : in_re;
      minus_im = step == 2'd1;
      negate_im = step[1];
    end else begin
      first_re = step == 2'd2 ? in_im : in_re;
      second_re = in_im;
      minus_re = step == 2'd1;
      negate_re = step[1];
      first_im = step == 2'd0 ? in_im : in_re;
      second_im = in_im;
      minus_im = step == 2'd3;
      negate_im = 1'b0;
    end
  end

  // Form the pre-sums; a negated sum is stored inverted and corrected later
  assign term_re = odd ? SUM_W'(second_re) : '0;
  assign term_im = odd ? SUM_W'(second_im) : '0;
  assign total_re = SUM_W'(first_re) + (term_re ^ {SUM_W{minus_re}}) + SUM_W'(minus_re);
  assign total_im = SUM_W'(first_im) + (term_im ^ {SUM_W{minus_im}}) + SUM_W'(minus_im);
  always_ff @(posedge clk) begin
    total_re_1 <= total_re ^ {SUM_W{negate_re}};
    total_im_1 <= total_im ^ {SUM_W{negate_im}};
    odd_1 <= odd;
    negate_re_1 <= negate_re;
    negate_im_1 <= negate_im;
  end

  // Scale by cos(pi/4), or by one as a shift
  always_ff @(posedge clk) begin
    product_re_2 <= odd_1 ? PROD_W'(total_re_1) * CORNER : PROD_W'(total_re_1) <<< 14;
    product_im_2 <= odd_1 ? PROD_W'(total_im_1) * CORNER : PROD_W'(total_im_1) <<< 14;
    odd_2 <= odd_1;
    negate_re_2 <= negate_re_1;
    negate_im_2 <= negate_im_1;
  end

  // Round, adding k back where the sum was inverted (k ~e + k = -k e)
  assign bias_re = HALF + (negate_re_2 ? (odd_2 ? CORNER : UNIT) : '0);
  assign bias_im = HALF + (negate_im_2 ? (odd_2 ? CORNER : UNIT) : '0);
  always_ff @(posedge clk) begin
    out_re <= OUT_W'((product_re_2 + bias_re) >>> 14);
    out_im <= OUT_W'((product_im_2 + bias_im) >>> 14);
  end

endmodule
