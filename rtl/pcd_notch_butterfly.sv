// Single-delay feedback butterfly

module pcd_notch_butterfly #(
  parameter int SPAN  = 16,
  parameter int IN_W  = 16,
  parameter int OUT_W = 17
) (
  input  logic                    clk,
  input  logic                    second,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  logic signed [OUT_W-1:0] line_re [SPAN];
  logic signed [OUT_W-1:0] line_im [SPAN];
  logic signed [OUT_W-1:0] wide_re;
  logic signed [OUT_W-1:0] wide_im;
  logic signed [OUT_W-1:0] head_re;
  logic signed [OUT_W-1:0] head_im;

  assign wide_re = OUT_W'(in_re);
  assign wide_im = OUT_W'(in_im);
  assign head_re = line_re[SPAN-1];
  assign head_im = line_im[SPAN-1];

  // Store the first half, then the differences of the second
  always_ff @(posedge clk) begin
    line_re[0] <= second ? head_re - wide_re : wide_re;
    line_im[0] <= second ? head_im - wide_im : wide_im;
    for (int k = 1; k < SPAN; k++) begin
      line_re[k] <= line_re[k-1];
      line_im[k] <= line_im[k-1];
    end
  end

  // Pass sums on at once and differences one span later
  assign out_re = second ? head_re + wide_re : head_re;
  assign out_im = second ? head_im + wide_im : head_im;

endmodule
