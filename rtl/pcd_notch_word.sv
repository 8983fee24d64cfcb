// Weak word register

module pcd_notch_word #(
  parameter int IN_W = 24
) (
  input  logic                   clk,
  input  logic                   high,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  output logic [63:0]            word
);

  logic [31:0] sample;

  // Keep every bit of the recohere sum, though only bits 20:5 are read here.
  // Synthesis would otherwise drop the low and high bits, which revision B's
  // rounding (bits 4:0) and saturation (bits 23:20) read.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic signed [IN_W-1:0] sum_re;
  (* keep *) logic signed [IN_W-1:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // End the recohere's last addition here
  always_ff @(posedge clk) begin
    sum_re <= in_re;
    sum_im <= in_im;
  end

  // Truncate to 16 bits, the only place where weak samples lose precision
  assign sample = {sum_im[20:5], sum_re[20:5]};

  // Fill the even sub-gate half, then the odd one
  always_ff @(posedge clk) begin
    if (high) begin
      word[63:32] <= sample;
    end else begin
      word[31:0] <= sample;
    end
  end

endmodule
