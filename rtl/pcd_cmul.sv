// Pipelined complex multiplier

module pcd_cmul #(
  parameter int DATA_W = 16,
  parameter int COEF_W = 16,
  parameter int OUT_W  = 16,
  parameter int SHIFT  = 14,
  parameter bit SPLIT  = 1'b0,
  parameter bit REGISTER_SUM = 1'b1
) (
  input  logic                     clk,
  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,

  // The coefficient (wr, wi) comes as wr, wr + wi and wi - wr, from registers
  // loaded by the clock edge that takes in_re and in_im. The result appears
  // three cycles after the data, four with SPLIT. With SPLIT and without
  // REGISTER_SUM the last addition is left open for the caller's register,
  // and the result comes with the third edge.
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

  // Multiply
  always_ff @(posedge clk) begin
    shared_2 <= PROD_W'(total_1) * PROD_W'(coef_cosine);
    re_2 <= PROD_W'(im_1) * PROD_W'(coef_sum);
    im_2 <= PROD_W'(re_1) * PROD_W'(coef_difference);
  end

  // Combine and round half up; with SPLIT the carry out of the rounded-off
  // bits is registered first, which adds a cycle but keeps each add short
  if (SPLIT) begin : g_split
    localparam int LOW_W = SHIFT + 3;

    logic signed [LOW_W-1:0] low_shared;
    logic signed [LOW_W-1:0] low_re;
    logic signed [LOW_W-1:0] low_im;
    // Keep every operand bit, also those that a truncating caller never reads:
    // a rounding mode that saturates the open sum needs its top bits.
    (* keep *) logic signed [OUT_W-1:0] shared_3;
    (* keep *) logic signed [OUT_W-1:0] re_3;
    (* keep *) logic signed [OUT_W-1:0] im_3;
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
