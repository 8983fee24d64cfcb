// Pipelined complex multiplier

module pcd_cmul #(
  parameter int DATA_W = 16,
  parameter int COEF_W = 16,
  parameter int OUT_W  = 16,
  parameter int SHIFT  = 14,
  parameter bit SPLIT  = 1'b0,
  parameter bit REGISTER_SUM = 1'b1,
  parameter int PRODUCT_STAGES = 1
) (
  input  logic                     clk,
  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,

  // The coefficient (wr, wi) comes as wr, wr + wi and wi - wr, from registers
  // loaded by the clock edge that takes in_re and in_im. The result appears
  // three cycles after the data, four with SPLIT, and one more with
  // PRODUCT_STAGES = 2. With SPLIT and without REGISTER_SUM the last addition
  // is left open for the caller's register, and the result comes one edge
  // sooner.
  input  logic signed [COEF_W-1:0] coef_cosine,
  input  logic signed [COEF_W-1:0] coef_sum,
  input  logic signed [COEF_W-1:0] coef_difference,

  output logic signed [OUT_W-1:0]  out_re,
  output logic signed [OUT_W-1:0]  out_im
);

  // Products are kept modulo 2^PROD_W, which holds every result that fits OUT_W
  localparam int PROD_W = OUT_W + SHIFT;
  localparam logic signed [PROD_W-1:0] HALF = PROD_W'(1) <<< (SHIFT - 1);

  logic signed [DATA_W:0]   total_1;
  logic signed [DATA_W-1:0] re_1;
  logic signed [DATA_W-1:0] im_1;
  logic signed [PROD_W-1:0] shared_2;
  logic signed [PROD_W-1:0] re_2;
  logic signed [PROD_W-1:0] im_2;

  // Add I and Q ahead of the shared product
  always_ff @(posedge clk) begin
    total_1 <= (DATA_W + 1)'(in_re) + (DATA_W + 1)'(in_im);
    re_1 <= in_re;
    im_1 <= in_im;
  end

  // Multiply in one stage, or in two: partial products over the
  // coefficient's low and high halves first, then their sums
  if (PRODUCT_STAGES == 2) begin : g_partial
    localparam int LOW_W = COEF_W / 2;
    localparam int HIGH_W = COEF_W - LOW_W;
    // Partial products keep only the bits that reach PROD_W
    localparam int SHARED_LOW_W = (DATA_W + 1 + LOW_W < PROD_W) ? DATA_W + 1 + LOW_W : PROD_W;
    localparam int SHARED_HIGH_W = (DATA_W + 1 + HIGH_W < PROD_W - LOW_W) ? DATA_W + 1 + HIGH_W : PROD_W - LOW_W;
    localparam int TERM_LOW_W = (DATA_W + LOW_W < PROD_W) ? DATA_W + LOW_W : PROD_W;
    localparam int TERM_HIGH_W = (DATA_W + HIGH_W < PROD_W - LOW_W) ? DATA_W + HIGH_W : PROD_W - LOW_W;

    logic signed [LOW_W:0]              cosine_low;
    logic signed [HIGH_W-1:0]           cosine_high;
    logic signed [LOW_W:0]              sum_low;
    logic signed [HIGH_W-1:0]           sum_high;
    logic signed [LOW_W:0]              difference_low;
    logic signed [HIGH_W-1:0]           difference_high;
    logic signed [SHARED_LOW_W-1:0]     shared_low;
    logic signed [SHARED_HIGH_W-1:0]    shared_high;
    logic signed [TERM_LOW_W-1:0]       re_low;
    logic signed [TERM_HIGH_W-1:0]      re_high;
    logic signed [TERM_LOW_W-1:0]       im_low;
    logic signed [TERM_HIGH_W-1:0]      im_high;

    // Split each coefficient into an unsigned low half and a signed high half
    assign cosine_low = {1'b0, coef_cosine[LOW_W-1:0]};
    assign cosine_high = coef_cosine[COEF_W-1:LOW_W];
    assign sum_low = {1'b0, coef_sum[LOW_W-1:0]};
    assign sum_high = coef_sum[COEF_W-1:LOW_W];
    assign difference_low = {1'b0, coef_difference[LOW_W-1:0]};
    assign difference_high = coef_difference[COEF_W-1:LOW_W];

    // Multiply by each half
    always_ff @(posedge clk) begin
      shared_low <= SHARED_LOW_W'(total_1) * SHARED_LOW_W'(cosine_low);
      shared_high <= SHARED_HIGH_W'(total_1) * SHARED_HIGH_W'(cosine_high);
      re_low <= TERM_LOW_W'(im_1) * TERM_LOW_W'(sum_low);
      re_high <= TERM_HIGH_W'(im_1) * TERM_HIGH_W'(sum_high);
      im_low <= TERM_LOW_W'(re_1) * TERM_LOW_W'(difference_low);
      im_high <= TERM_HIGH_W'(re_1) * TERM_HIGH_W'(difference_high);
    end

    // Sum the halves into the whole products
    always_ff @(posedge clk) begin
      shared_2 <= (PROD_W'(shared_high) <<< LOW_W) + PROD_W'(shared_low);
      re_2 <= (PROD_W'(re_high) <<< LOW_W) + PROD_W'(re_low);
      im_2 <= (PROD_W'(im_high) <<< LOW_W) + PROD_W'(im_low);
    end
  end else begin : g_whole_product
    always_ff @(posedge clk) begin
      shared_2 <= PROD_W'(total_1) * PROD_W'(coef_cosine);
      re_2 <= PROD_W'(im_1) * PROD_W'(coef_sum);
      im_2 <= PROD_W'(re_1) * PROD_W'(coef_difference);
    end
  end

  // Combine and round half up; with SPLIT the carry out of the rounded-off
  // bits is registered first, which adds a cycle but keeps each add short
  if (SPLIT) begin : g_split
    localparam int LOW_W = SHIFT + 3;

    logic signed [LOW_W-1:0] low_shared;
    logic signed [LOW_W-1:0] low_re;
    logic signed [LOW_W-1:0] low_im;
    logic signed [OUT_W-1:0] shared_3;
    logic signed [OUT_W-1:0] re_3;
    logic signed [OUT_W-1:0] im_3;
    logic signed [1:0]       carry_re_3;
    logic [1:0]              carry_im_3;

    assign low_shared = {3'b000, shared_2[SHIFT-1:0]};
    assign low_re = {3'b000, re_2[SHIFT-1:0]};
    assign low_im = {3'b000, im_2[SHIFT-1:0]};

    always_ff @(posedge clk) begin
      shared_3 <= OUT_W'(shared_2 >>> SHIFT);
      re_3 <= OUT_W'(re_2 >>> SHIFT);
      im_3 <= OUT_W'(im_2 >>> SHIFT);
      carry_re_3 <= 2'((low_shared - low_re + LOW_W'(HALF)) >>> SHIFT);
      carry_im_3 <= 2'((low_shared + low_im + LOW_W'(HALF)) >>> SHIFT);
    end

    if (REGISTER_SUM) begin : g_sum
      always_ff @(posedge clk) begin
        out_re <= shared_3 - re_3 + OUT_W'(carry_re_3);
        out_im <= shared_3 + im_3 + OUT_W'(carry_im_3);
      end
    end else begin : g_open_sum
      assign out_re = shared_3 - re_3 + OUT_W'(carry_re_3);
      assign out_im = shared_3 + im_3 + OUT_W'(carry_im_3);
    end
  end else begin : g_whole
    always_ff @(posedge clk) begin
      out_re <= OUT_W'((shared_2 - re_2 + HALF) >>> SHIFT);
      out_im <= OUT_W'((shared_2 + im_2 + HALF) >>> SHIFT);
    end
  end

endmodule
