// Notch datapath of one stream

module pcd_notch_stream #(
  parameter int SUB = 2
) (
  input  logic               clk,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  input  logic               forward0_second,
  input  logic [47:0]        forward0_coef,
  input  logic               forward1_second,
  input  logic [47:0]        forward1_coef,
  input  logic               forward2_second,
  input  logic [1:0]         forward2_step,

  input  logic               kernel_first,
  input  logic               kernel_last,
  input  logic [1:0]         kernel_accumulate,
  input  logic [1:0]         kernel_rotate,

  input  logic [1:0]         inverse2_step,
  input  logic               inverse2_second,
  input  logic [47:0]        inverse3_coef,
  input  logic               inverse3_second,
  input  logic [47:0]        inverse4_coef,
  input  logic               inverse4_second,
  input  logic [47:0]        recohere_coef,

  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  logic signed [16:0] forward0_re;
  logic signed [16:0] forward0_im;
  logic signed [17:0] twiddle0_re;
  logic signed [17:0] twiddle0_im;
  logic signed [18:0] forward1_re;
  logic signed [18:0] forward1_im;
  logic signed [18:0] twiddle1_re;
  logic signed [18:0] twiddle1_im;
  logic signed [19:0] forward2_re;
  logic signed [19:0] forward2_im;
  logic signed [19:0] twiddle2_re;
  logic signed [19:0] twiddle2_im;
  logic signed [21:0] bin_re;
  logic signed [21:0] bin_im;
  logic signed [21:0] twiddle_inverse2_re;
  logic signed [21:0] twiddle_inverse2_im;
  logic signed [22:0] inverse2_re;
  logic signed [22:0] inverse2_im;
  logic signed [22:0] twiddle_inverse3_re;
  logic signed [22:0] twiddle_inverse3_im;
  logic signed [22:0] inverse3_re;
  logic signed [22:0] inverse3_im;
  logic signed [22:0] twiddle_inverse4_re;
  logic signed [22:0] twiddle_inverse4_im;
  logic signed [23:0] inverse4_re;
  logic signed [23:0] inverse4_im;

  // Transform forward over pulses 16 apart
  pcd_notch_butterfly #(
    .SPAN  (16 * SUB),
    .IN_W  (16),
    .OUT_W (17)
  ) u_forward0 (
    .clk    (clk),
    .second (forward0_second),
    .in_re  (in_re),
    .in_im  (in_im),
    .out_re (forward0_re),
    .out_im (forward0_im)
  );

  pcd_cmul #(
    .DATA_W (17),
    .OUT_W  (18)
  ) u_twiddle0 (
    .clk             (clk),
    .in_re           (forward0_re),
    .in_im           (forward0_im),
    .coef_cosine     (forward0_coef[47:32]),
    .coef_sum        (forward0_coef[31:16]),
    .coef_difference (forward0_coef[15:0]),
    .out_re          (twiddle0_re),
    .out_im          (twiddle0_im)
  );

  // Transform forward over pulses 8 apart
  pcd_notch_butterfly #(
    .SPAN  (8 * SUB),
    .IN_W  (18),
    .OUT_W (19)
  ) u_forward1 (
    .clk    (clk),
    .second (forward1_second),
    .in_re  (twiddle0_re),
    .in_im  (twiddle0_im),
    .out_re (forward1_re),
    .out_im (forward1_im)
  );

  pcd_cmul #(
    .DATA_W (19),
    .OUT_W  (19)
  ) u_twiddle1 (
    .clk             (clk),
    .in_re           (forward1_re),
    .in_im           (forward1_im),
    .coef_cosine     (forward1_coef[47:32]),
    .coef_sum        (forward1_coef[31:16]),
    .coef_difference (forward1_coef[15:0]),
    .out_re          (twiddle1_re),
    .out_im          (twiddle1_im)
  );

  // Transform forward over pulses 4 apart
  pcd_notch_butterfly #(
    .SPAN  (4 * SUB),
    .IN_W  (19),
    .OUT_W (20)
  ) u_forward2 (
    .clk    (clk),
    .second (forward2_second),
    .in_re  (twiddle1_re),
    .in_im  (twiddle1_im),
    .out_re (forward2_re),
    .out_im (forward2_im)
  );

  pcd_notch_octant #(
    .CONJUGATE (1'b1),
    .IN_W      (20),
    .OUT_W     (20)
  ) u_twiddle2 (
    .clk    (clk),
    .step   (forward2_step),
    .in_re  (forward2_re),
    .in_im  (forward2_im),
    .out_re (twiddle2_re),
    .out_im (twiddle2_im)
  );

  // Keep one bin of each group of four. This stands for forward stages 3 and 4,
  // the mask and inverse stages 0 and 1, whose twiddles are all 1 or -j.
  pcd_notch_kernel #(
    .SPAN  (SUB),
    .IN_W  (20),
    .OUT_W (22)
  ) u_kernel (
    .clk        (clk),
    .first      (kernel_first),
    .last       (kernel_last),
    .accumulate (kernel_accumulate),
    .rotate     (kernel_rotate),
    .in_re      (twiddle2_re),
    .in_im      (twiddle2_im),
    .out_re     (bin_re),
    .out_im     (bin_im)
  );

  // Transform back over pulses 4 apart
  pcd_notch_octant #(
    .CONJUGATE (1'b0),
    .IN_W      (22),
    .OUT_W     (22)
  ) u_twiddle_inverse2 (
    .clk    (clk),
    .step   (inverse2_step),
    .in_re  (bin_re),
    .in_im  (bin_im),
    .out_re (twiddle_inverse2_re),
    .out_im (twiddle_inverse2_im)
  );

  pcd_notch_butterfly #(
    .SPAN  (4 * SUB),
    .IN_W  (22),
    .OUT_W (23)
  ) u_inverse2 (
    .clk    (clk),
    .second (inverse2_second),
    .in_re  (twiddle_inverse2_re),
    .in_im  (twiddle_inverse2_im),
    .out_re (inverse2_re),
    .out_im (inverse2_im)
  );

  // Transform back over pulses 8 apart
  pcd_cmul #(
    .DATA_W (23),
    .OUT_W  (23),
    .SPLIT  (1'b1)
  ) u_twiddle_inverse3 (
    .clk             (clk),
    .in_re           (inverse2_re),
    .in_im           (inverse2_im),
    .coef_cosine     (inverse3_coef[47:32]),
    .coef_sum        (inverse3_coef[31:16]),
    .coef_difference (inverse3_coef[15:0]),
    .out_re          (twiddle_inverse3_re),
    .out_im          (twiddle_inverse3_im)
  );

  pcd_notch_butterfly #(
    .SPAN  (8 * SUB),
    .IN_W  (23),
    .OUT_W (23)
  ) u_inverse3 (
    .clk    (clk),
    .second (inverse3_second),
    .in_re  (twiddle_inverse3_re),
    .in_im  (twiddle_inverse3_im),
    .out_re (inverse3_re),
    .out_im (inverse3_im)
  );

  // Transform back over pulses 16 apart
  pcd_cmul #(
    .DATA_W (23),
    .OUT_W  (23),
    .SPLIT  (1'b1)
  ) u_twiddle_inverse4 (
    .clk             (clk),
    .in_re           (inverse3_re),
    .in_im           (inverse3_im),
    .coef_cosine     (inverse4_coef[47:32]),
    .coef_sum        (inverse4_coef[31:16]),
    .coef_difference (inverse4_coef[15:0]),
    .out_re          (twiddle_inverse4_re),
    .out_im          (twiddle_inverse4_im)
  );

  pcd_notch_butterfly #(
    .SPAN  (16 * SUB),
    .IN_W  (23),
    .OUT_W (24)
  ) u_inverse4 (
    .clk    (clk),
    .second (inverse4_second),
    .in_re  (twiddle_inverse4_re),
    .in_im  (twiddle_inverse4_im),
    .out_re (inverse4_re),
    .out_im (inverse4_im)
  );

  // Recohere to the weak code; the last addition ends at the word register's
  // sum registers. Its 25 x 16 products take two stages, since one missed the
  // clock.
  pcd_cmul #(
    .DATA_W         (24),
    .OUT_W          (24),
    .SPLIT          (1'b1),
    .REGISTER_SUM   (1'b0),
    .PRODUCT_STAGES (2)
  ) u_recohere (
    .clk             (clk),
    .in_re           (inverse4_re),
    .in_im           (inverse4_im),
    .coef_cosine     (recohere_coef[47:32]),
    .coef_sum        (recohere_coef[31:16]),
    .coef_difference (recohere_coef[15:0]),
    .out_re          (out_re),
    .out_im          (out_im)
  );

endmodule
