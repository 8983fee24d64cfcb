// Weak word register

module pcd_notch_word #(
  parameter int IN_W = 24
) (
  input  logic                   clk,
  input  logic                   high,
  // The recohere sum comes straight from its last adder. Only bits 20:5 are
  // read here, but every operand bit below them reaches this register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]            word
);

  logic [31:0] sample;

  // Truncate to 16 bits, the only place where weak samples lose precision.
  // The full recohere sum is formed here, so rounding can replace the truncation.
  assign sample = {in_im[20:5], in_re[20:5]};

  // Fill the even sub-gate half, then the odd one
  always_ff @(posedge clk) begin
    if (high) begin
      word[63:32] <= sample;
    end else begin
      word[31:0] <= sample;
    end
  end

endmodule
