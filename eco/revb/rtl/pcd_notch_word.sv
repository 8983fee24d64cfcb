// Weak word register

module pcd_notch_word #(
  parameter int IN_W = 24
) (
  input  logic                   clk,
  input  logic                   high,
  input  logic                   round,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  output logic [63:0]            word
);

  // The cut keeps sum bits LOW to LOW + 15. The whole part is one bit wider
  // than the sum's, so that rounding the largest sum up cannot wrap.
  localparam int LOW = 5;
  localparam int WHOLE_W = IN_W - LOW + 1;

  logic signed [IN_W-1:0] sum [2];
  logic [15:0]            cut [2];
  logic [31:0]            sample;

  // Keep every bit of the recohere sum under the names of revision A, so that
  // the ECO finds them in the routed revision A netlist
  (* keep *) logic signed [IN_W-1:0] sum_re;
  (* keep *) logic signed [IN_W-1:0] sum_im;

  // End the recohere's last addition here
  always_ff @(posedge clk) begin
    sum_re <= in_re;
    sum_im <= in_im;
  end

  assign sum[0] = sum_re;
  assign sum[1] = sum_im;

  // Cut I and Q alike
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic                      up;
    logic signed [WHOLE_W-1:0] whole;
    logic                      clamp_high;
    logic                      clamp_low;
    logic [15:0]               rounded;

    // Round up where the dropped bits exceed a half, or equal it on an odd value
    assign up = sum[axis][LOW-1] && (sum[axis][LOW] || (sum[axis][LOW-2:0] != '0));
    assign whole = WHOLE_W'($signed(sum[axis][IN_W-1:LOW])) + WHOLE_W'(up);

    // Clamp to 7FFF or 8000
    assign clamp_high = !whole[WHOLE_W-1] && (whole[WHOLE_W-2:15] != '0);
    assign clamp_low = whole[WHOLE_W-1] && !(&whole[WHOLE_W-2:15]);
    assign rounded = clamp_high ? 16'h7FFF
                     : clamp_low ? 16'h8000
                     : whole[15:0];

    // Select the rounding last, so that the increment starts at the sum registers
    // and CTRL.round, a flop of u_regs, drives only the select. With round clear
    // this is the truncation to bits 20:5, which wraps.
    assign cut[axis] = round ? rounded : sum[axis][LOW+15:LOW];
  end

  assign sample = {cut[1], cut[0]};

  // Fill the even sub-gate half, then the odd one
  always_ff @(posedge clk) begin
    if (high) begin
      word[63:32] <= sample;
    end else begin
      word[31:0] <= sample;
    end
  end

endmodule
