// Bin selection around the mask

module pcd_notch_kernel #(
  parameter int SPAN  = 2,
  parameter int IN_W  = 20,
  parameter int OUT_W = 22
) (
  input  logic                    clk,
  input  logic                    first,
  input  logic                    last,
  input  logic [1:0]              accumulate,
  input  logic [1:0]              rotate,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  logic signed [OUT_W-1:0] sum_re [SPAN];
  logic signed [OUT_W-1:0] sum_im [SPAN];
  logic signed [OUT_W-1:0] bin_re [SPAN];
  logic signed [OUT_W-1:0] bin_im [SPAN];
  logic signed [OUT_W-1:0] base_re;
  logic signed [OUT_W-1:0] base_im;
  logic signed [OUT_W-1:0] term_re;
  logic signed [OUT_W-1:0] term_im;
  logic                    minus_re;
  logic                    minus_im;
  logic signed [OUT_W-1:0] total_re;
  logic signed [OUT_W-1:0] total_im;
  logic signed [OUT_W-1:0] pick_re;
  logic signed [OUT_W-1:0] pick_im;
  logic signed [OUT_W-1:0] part_re;
  logic signed [OUT_W-1:0] part_im;
  logic                    flip_re;
  logic                    flip_im;

  // Add j^accumulate times the input to the running sum of this series
  assign base_re = first ? '0 : sum_re[SPAN-1];
  assign base_im = first ? '0 : sum_im[SPAN-1];
  assign term_re = OUT_W'(accumulate[0] ? in_im : in_re);
  assign term_im = OUT_W'(accumulate[0] ? in_re : in_im);
  assign minus_re = accumulate[0] ^ accumulate[1];
  assign minus_im = accumulate[1];
  assign total_re = base_re + (term_re ^ {OUT_W{minus_re}}) + OUT_W'(minus_re);
  assign total_im = base_im + (term_im ^ {OUT_W{minus_im}}) + OUT_W'(minus_im);

  // Hold running sums, and each finished bin for its four outputs
  always_ff @(posedge clk) begin
    sum_re[0] <= total_re;
    sum_im[0] <= total_im;
    bin_re[0] <= last ? total_re : bin_re[SPAN-1];
    bin_im[0] <= last ? total_im : bin_im[SPAN-1];
    for (int k = 1; k < SPAN; k++) begin
      sum_re[k] <= sum_re[k-1];
      sum_im[k] <= sum_im[k-1];
      bin_re[k] <= bin_re[k-1];
      bin_im[k] <= bin_im[k-1];
    end
  end

  // Give out the bin times j^rotate
  assign pick_re = last ? total_re : bin_re[SPAN-1];
  assign pick_im = last ? total_im : bin_im[SPAN-1];
  assign part_re = rotate[0] ? pick_im : pick_re;
  assign part_im = rotate[0] ? pick_re : pick_im;
  assign flip_re = rotate[0] ^ rotate[1];
  assign flip_im = rotate[1];
  always_ff @(posedge clk) begin
    out_re <= (part_re ^ {OUT_W{flip_re}}) + OUT_W'(flip_re);
    out_im <= (part_im ^ {OUT_W{flip_im}}) + OUT_W'(flip_im);
  end

endmodule
