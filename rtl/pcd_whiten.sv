// Whitening transform

module pcd_whiten #(
  parameter int LANES  = 2,
  parameter int INFO_W = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [255:0]        in_words,
  input  logic [INFO_W-1:0]   in_info,

  input  logic                coef_write,
  input  logic [3:0]          coef_index,
  input  logic [11:0]         coef_data,
  input  logic                coef_read,
  input  logic [3:0]          coef_read_index,
  output logic [11:0]         coef_read_data,

  output logic                out_valid,
  output logic                out_first,
  output logic                out_last,
  output logic [4:0]          out_pulse,
  output logic [1:0]          out_sub,
  output logic [32*LANES-1:0] out_samples,
  output logic                out_sat,
  output logic [INFO_W-1:0]   out_info
);

  localparam int STEPS = 8 / LANES;
  localparam int STEP_W = (LANES == 1) ? 3 : 2;
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(STEPS - 1);
  localparam logic [STEP_W-1:0] SWAP_STEP = STEP_W'(STEPS / 2 - 1);
  localparam logic [191:0] IDENTITY = {12'd1024, {4{12'd0}}, 12'd1024, {4{12'd0}},
                                       12'd1024, {4{12'd0}}, 12'd1024};

  logic [191:0]        coef;
  logic                strobe_valid;
  logic                strobe_first;
  logic                strobe_last;
  logic [INFO_W-1:0]   strobe_info;
  logic                busy;
  logic [STEP_W-1:0]   step;
  logic [3:0]          pair;
  logic                read_first;
  logic                read_last;
  logic [127:0]        pulse_now;
  logic [127:0]        pulse_next;
  logic [1:0]          row_base;
  logic [1:0]          operand_valid;
  logic [1:0]          operand_first;
  logic [1:0]          operand_last;
  logic [4:0]          operand_pulse [2];
  logic [1:0]          operand_sub [2];
  logic                scaled_valid;
  logic                scaled_first;
  logic                scaled_last;
  logic [4:0]          scaled_pulse;
  logic [1:0]          scaled_sub;
  logic [32*LANES-1:0] clamped_samples;
  logic [2*LANES-1:0]  clamped;

  // Hold the matrix beside the multipliers
  pcd_table #(
    .ENTRIES (16),
    .WIDTH   (12),
    .RESET   (IDENTITY)
  ) u_coef (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (coef_write),
    .index      (coef_index),
    .data       (coef_data),
    .values     (coef),
    .read       (coef_read),
    .read_index (coef_read_index),
    .read_data  (coef_read_data)
  );

  // Clamp a rounded sum to 16 bits, flag in bit 16
  function automatic logic [16:0] clamp(input logic [19:0] value);
    logic in_range;
    in_range = (&value[19:15]) | ~(|value[19:15]);
    if (in_range) begin
      clamp = {1'b0, value[15:0]};
    end else begin
      clamp = {1'b1, value[19], {15{~value[19]}}};
    end
  endfunction

  // Register the read strobe beside the multipliers
  // The cube holds a read's words until its next read, at least FRAME cycles later,
  // so the words are taken one cycle after the strobe and need no register here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_valid <= 1'b0;
      strobe_first <= 1'b0;
      strobe_last <= 1'b0;
    end else begin
      strobe_valid <= in_valid;
      strobe_first <= in_valid && in_first;
      strobe_last <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      strobe_info <= in_info;
    end
  end

  // Count the output steps of a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (strobe_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != LAST_STEP);
      step <= step + 1'b1;
    end
  end

  // Number the pulse pairs of a gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else if (strobe_valid) begin
      pair <= strobe_first ? 4'd0 : pair + 4'd1;
      read_first <= strobe_first;
      read_last <= strobe_last;
    end
  end

  // Hold the read, one pulse in front of the multipliers
  always_ff @(posedge clk) begin
    if (strobe_valid) begin
      pulse_now <= in_words[127:0];
    end else if (busy && step == SWAP_STEP) begin
      pulse_now <= pulse_next;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_valid) begin
      pulse_next <= in_words[255:128];
    end
  end

  // First row of this step
  assign row_base = 2'(step[STEP_W-2:0]) << (LANES - 1);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]         row;
    logic signed [11:0] weight [4];
    logic signed [15:0] sample_i [4];
    logic signed [15:0] sample_q [4];
    logic signed [11:0] weight_held [4];
    logic signed [15:0] sample_i_held [4];
    logic signed [15:0] sample_q_held [4];
    logic signed [27:0] product_i [4];
    logic signed [27:0] product_q [4];
    logic signed [29:0] sum_i;
    logic signed [29:0] sum_q;
    logic [19:0]        scaled_i;
    logic [19:0]        scaled_q;
    logic [16:0]        result_i;
    logic [16:0]        result_q;

    assign row = row_base | 2'(lane);

    // Select the row's coefficients and the pulse's samples
    for (genvar column = 0; column < 4; column++) begin : g_column
      assign weight[column] = coef[12*(4*row+column) +: 12];
      assign sample_i[column] = pulse_now[32*column +: 16];
      assign sample_q[column] = pulse_now[32*column+16 +: 16];
    end

    // Register the operands
    always_ff @(posedge clk) begin
      weight_held <= weight;
      sample_i_held <= sample_i;
      sample_q_held <= sample_q;
    end

    // Multiply
    for (genvar column = 0; column < 4; column++) begin : g_product
      always_ff @(posedge clk) begin
        product_i[column] <= 28'(weight_held[column]) * 28'(sample_i_held[column]);
        product_q[column] <= 28'(weight_held[column]) * 28'(sample_q_held[column]);
      end
    end

    // Add, with half of the rounding step
    assign sum_i = 30'(product_i[0]) + 30'(product_i[1]) + 30'(product_i[2]) + 30'(product_i[3]) + 30'sd512;
    assign sum_q = 30'(product_q[0]) + 30'(product_q[1]) + 30'(product_q[2]) + 30'(product_q[3]) + 30'sd512;

    // Drop the ten fraction bits
    always_ff @(posedge clk) begin
      scaled_i <= 20'(sum_i >>> 10);
      scaled_q <= 20'(sum_q >>> 10);
    end

    // Saturate
    assign result_i = clamp(scaled_i);
    assign result_q = clamp(scaled_q);
    assign clamped_samples[32*lane +: 32] = {result_q[15:0], result_i[15:0]};
    assign clamped[2*lane] = result_i[16];
    assign clamped[2*lane+1] = result_q[16];
  end

  // Follow the operands and products with their position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= '0;
      operand_first <= '0;
      operand_last <= '0;
      scaled_valid <= 1'b0;
      scaled_first <= 1'b0;
      scaled_last <= 1'b0;
    end else begin
      operand_valid <= {operand_valid[0], busy};
      operand_first <= {operand_first[0], busy && read_first && step == '0};
      operand_last <= {operand_last[0], busy && read_last && step == LAST_STEP};
      scaled_valid <= operand_valid[1];
      scaled_first <= operand_first[1];
      scaled_last <= operand_last[1];
    end
  end

  always_ff @(posedge clk) begin
    operand_pulse[0] <= {pair, step[STEP_W-1]};
    operand_sub[0] <= row_base;
    operand_pulse[1] <= operand_pulse[0];
    operand_sub[1] <= operand_sub[0];
    scaled_pulse <= operand_pulse[1];
    scaled_sub <= operand_sub[1];
  end

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_sat <= 1'b0;
    end else begin
      out_valid <= scaled_valid;
      out_first <= scaled_first;
      out_last <= scaled_last;
      out_sat <= scaled_valid && (|clamped);
    end
  end

  always_ff @(posedge clk) begin
    out_pulse <= scaled_pulse;
    out_sub <= scaled_sub;
    out_samples <= clamped_samples;
  end

  always_ff @(posedge clk) begin
    if (scaled_valid && scaled_first) begin
      out_info <= strobe_info;
    end
  end

endmodule
