// Notch centre

module pcd_centre #(
  parameter int INFO_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [21:0]       in_r0,
  input  logic [21:0]       in_r1_re,
  input  logic [21:0]       in_r1_im,
  input  logic              in_sat,
  input  logic [INFO_W-1:0] in_info,

  output logic              out_valid,
  output logic [21:0]       out_r0,
  output logic [21:0]       out_r1_re,
  output logic [21:0]       out_r1_im,
  output logic              out_sat,
  output logic [INFO_W-1:0] out_info,
  output logic [4:0]        out_centre
);

  // round(65536 tan((2i + 1) pi / 32))
  localparam logic [63:0] THRESHOLD = {16'd53784, 16'd35030, 16'd19880, 16'd6455};

  logic [21:0]       size_re;
  logic [21:0]       size_im;
  logic              swap;
  logic [21:0]       major_1;
  logic [21:0]       minor_1;
  logic              swap_1;
  logic              negative_re_1;
  logic              negative_im_1;
  logic [21:0]       limit_2 [4];
  logic [21:0]       minor_2;
  logic              swap_2;
  logic              negative_re_2;
  logic              negative_im_2;
  logic [2:0]        count;
  logic [3:0]        angle;
  logic [4:0]        base;
  logic [21:0]       r0_1;
  logic [21:0]       r0_2;
  logic [21:0]       r1_re_1;
  logic [21:0]       r1_re_2;
  logic [21:0]       r1_im_1;
  logic [21:0]       r1_im_2;
  logic              sat_1;
  logic              sat_2;
  logic [INFO_W-1:0] info_1;
  logic [INFO_W-1:0] info_2;
  logic              valid_1;
  logic              valid_2;

  // Fold the sum into the first octant
  assign size_re = in_r1_re[21] ? 22'd0 - in_r1_re : in_r1_re;
  assign size_im = in_r1_im[21] ? 22'd0 - in_r1_im : in_r1_im;
  assign swap = size_im > size_re;
  always_ff @(posedge clk) begin
    major_1 <= swap ? size_im : size_re;
    minor_1 <= swap ? size_re : size_im;
    swap_1 <= swap;
    negative_re_1 <= in_r1_re[21];
    negative_im_1 <= in_r1_im[21];
  end

  // Scale the major part by each threshold; v 65536 > u T exactly when v > floor(u T / 65536)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      limit_2[i] <= 22'((38'(major_1) * 38'(THRESHOLD[16*i +: 16])) >> 16);
    end
    minor_2 <= minor_1;
    swap_2 <= swap_1;
    negative_re_2 <= negative_re_1;
    negative_im_2 <= negative_im_1;
  end

  // Count thresholds passed and place the bin in its quadrant
  always_comb begin
    count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      count = count + 3'(minor_2 > limit_2[i]);
    end
  end
  assign angle = swap_2 ? 4'd8 - 4'(count) : 4'(count);
  assign base = negative_re_2 ? 5'd16 : 5'd0;
  always_ff @(posedge clk) begin
    out_centre <= (negative_re_2 ^ negative_im_2) ? base - 5'(angle) : base + 5'(angle);
  end

  // Carry the sums alongside
  always_ff @(posedge clk) begin
    r0_1 <= in_r0;
    r0_2 <= r0_1;
    out_r0 <= r0_2;
    r1_re_1 <= in_r1_re;
    r1_re_2 <= r1_re_1;
    out_r1_re <= r1_re_2;
    r1_im_1 <= in_r1_im;
    r1_im_2 <= r1_im_1;
    out_r1_im <= r1_im_2;
    sat_1 <= in_sat;
    sat_2 <= sat_1;
    out_sat <= sat_2;
    info_1 <= in_info;
    info_2 <= info_1;
    out_info <= info_2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
