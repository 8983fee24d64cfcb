// Input framing and strong-trip cohere

module pcd_ingress #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [32*LANES-1:0] in_data,
  input  logic                in_first,
  input  logic [15:0]         in_tag,

  input  logic                enable,
  input  logic                code_write,
  input  logic [4:0]          code_index,
  input  logic [5:0]          code_data,

  input  logic                release_valid,
  input  logic                release_half,
  output logic                full_valid,
  output logic                full_half,
  output logic [31:0]         half_tags,

  output logic                write_valid,
  output logic                write_half,
  output logic [1:0]          write_bank,
  output logic [8:0]          write_address,
  output logic [63:0]         write_data,

  output logic [1:0]          sat_inc,
  output logic                frame_err,
  output logic                busy
);

  localparam int BEATS = 4096 / LANES;
  localparam int BEAT_W = $clog2(BEATS);
  localparam int SUB_W = (LANES == 1) ? 1 : 0;

  logic                    accept;
  logic                    take;
  logic                    last;
  logic [BEAT_W-1:0]       beat_index;
  logic [BEAT_W-1:0]       beat_count;
  logic                    in_segment;
  logic                    next_in_segment;
  logic                    fill_half;
  logic                    next_fill_half;
  logic [1:0]              free;
  logic [1:0]              next_free;
  logic [15:0]             tags [2];

  logic                    valid_1;
  logic                    last_1;
  logic                    half_1;
  logic [BEAT_W-1:0]       index_1;
  logic [32*LANES-1:0]     data_1;
  logic [5:0]              code;
  logic [47:0]             phasor;

  logic                    valid_2;
  logic                    last_2;
  logic                    half_2;
  logic [BEAT_W-1:0]       index_2;
  logic [32*LANES-1:0]     data_2;
  logic signed [15:0]      cosine_2;
  logic signed [15:0]      plus_2;
  logic signed [15:0]      minus_2;

  logic                    valid_3;
  logic                    last_3;
  logic                    half_3;
  logic [BEAT_W-1:0]       index_3;

  logic                    valid_4;
  logic                    last_4;
  logic                    half_4;
  logic [BEAT_W-1:0]       index_4;
  logic [32*LANES-1:0]     samples_4;
  logic [LANES-1:0]        sat_4;
  logic [10:0]             word_4;

  // Frame the input stream. While input is disabled, a segment already begun
  // is finished, but an early in_first only drops it and starts none.
  assign accept = in_valid & in_ready;
  assign take = accept & (in_segment ? (~in_first | enable) : in_first);
  assign beat_index = in_first ? '0 : beat_count;
  assign last = take & (beat_index == BEAT_W'(BEATS - 1));

  // Own the half being filled
  always_comb begin
    next_free = free;
    if (release_valid) begin
      next_free[release_half] = 1'b1;
    end
    if (last) begin
      next_free[fill_half] = 1'b0;
    end
  end

  assign next_fill_half = fill_half ^ last;
  assign next_in_segment = take ? ~last : in_segment & ~(accept & in_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
      beat_count <= '0;
      fill_half <= 1'b0;
      free <= 2'b11;
      in_ready <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      in_segment <= next_in_segment;
      if (take) begin
        beat_count <= beat_index + 1'b1;
      end
      fill_half <= next_fill_half;
      free <= next_free;
      in_ready <= (enable | next_in_segment) & next_free[next_fill_half];
      frame_err <= accept & (in_first == in_segment);
    end
  end

  // Keep the tag of each strong half
  always_ff @(posedge clk) begin
    if (accept & in_first) begin
      tags[fill_half] <= in_tag;
    end
  end

  assign half_tags = {tags[1], tags[0]};

  // Register the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= take;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    last_1 <= last;
    half_1 <= fill_half;
    index_1 <= beat_index;
    data_1 <= in_data;
  end

  // Look up the strong code of the pulse in a copy of SCODE. The register
  // block keeps the table of record, but the strong column lies between it
  // and the ingress, so a 192-bit bus from there would fill the channels.
  // The table registers its read-back, so it is indexed by the pulse of the
  // beat as it is taken, and gives the code with the registered beat.
  pcd_table #(
    .ENTRIES (32),
    .WIDTH   (6),
    .RESET   ('0)
  ) u_scode (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (code_write),
    .index      (code_index),
    .data       (code_data),
    // The lookup takes the read port, so the packed entries stay unused
    /* verilator lint_off PINCONNECTEMPTY */
    .values     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read       (1'b1),
    .read_index (beat_index[BEAT_W-1 -: 5]),
    .read_data  (code)
  );

  // Hold cos, cos + sin and cos - sin for the three-multiply product
  always_comb begin
    case (code)
      6'd0 : phasor = { 16'sd16384,  16'sd16384,  16'sd16384};
      6'd1 : phasor = { 16'sd16305,  16'sd17911,  16'sd14699};
      6'd2 : phasor = { 16'sd16069,  16'sd19265,  16'sd12873};
      6'd3 : phasor = { 16'sd15679,  16'sd20435,  16'sd10923};
      6'd4 : phasor = { 16'sd15137,  16'sd21407,  16'sd8867};
      6'd5 : phasor = { 16'sd14449,  16'sd22172,  16'sd6726};
      6'd6 : phasor = { 16'sd13623,  16'sd22725,  16'sd4521};
      6'd7 : phasor = { 16'sd12665,  16'sd23059,  16'sd2271};
      6'd8 : phasor = { 16'sd11585,  16'sd23170,  16'sd0};
      6'd9 : phasor = { 16'sd10394,  16'sd23059, -16'sd2271};
      6'd10: phasor = { 16'sd9102,  16'sd22725, -16'sd4521};
      6'd11: phasor = { 16'sd7723,  16'sd22172, -16'sd6726};
      6'd12: phasor = { 16'sd6270,  16'sd21407, -16'sd8867};
      6'd13: phasor = { 16'sd4756,  16'sd20435, -16'sd10923};
      6'd14: phasor = { 16'sd3196,  16'sd19265, -16'sd12873};
      6'd15: phasor = { 16'sd1606,  16'sd17911, -16'sd14699};
      6'd16: phasor = { 16'sd0,  16'sd16384, -16'sd16384};
      6'd17: phasor = {-16'sd1606,  16'sd14699, -16'sd17911};
      6'd18: phasor = {-16'sd3196,  16'sd12873, -16'sd19265};
      6'd19: phasor = {-16'sd4756,  16'sd10923, -16'sd20435};
      6'd20: phasor = {-16'sd6270,  16'sd8867, -16'sd21407};
      6'd21: phasor = {-16'sd7723,  16'sd6726, -16'sd22172};
      6'd22: phasor = {-16'sd9102,  16'sd4521, -16'sd22725};
      6'd23: phasor = {-16'sd10394,  16'sd2271, -16'sd23059};
      6'd24: phasor = {-16'sd11585,  16'sd0, -16'sd23170};
      6'd25: phasor = {-16'sd12665, -16'sd2271, -16'sd23059};
      6'd26: phasor = {-16'sd13623, -16'sd4521, -16'sd22725};
      6'd27: phasor = {-16'sd14449, -16'sd6726, -16'sd22172};
      6'd28: phasor = {-16'sd15137, -16'sd8867, -16'sd21407};
      6'd29: phasor = {-16'sd15679, -16'sd10923, -16'sd20435};
      6'd30: phasor = {-16'sd16069, -16'sd12873, -16'sd19265};
      6'd31: phasor = {-16'sd16305, -16'sd14699, -16'sd17911};
      6'd32: phasor = {-16'sd16384, -16'sd16384, -16'sd16384};
      6'd33: phasor = {-16'sd16305, -16'sd17911, -16'sd14699};
      6'd34: phasor = {-16'sd16069, -16'sd19265, -16'sd12873};
      6'd35: phasor = {-16'sd15679, -16'sd20435, -16'sd10923};
      6'd36: phasor = {-16'sd15137, -16'sd21407, -16'sd8867};
      6'd37: phasor = {-16'sd14449, -16'sd22172, -16'sd6726};
      6'd38: phasor = {-16'sd13623, -16'sd22725, -16'sd4521};
      6'd39: phasor = {-16'sd12665, -16'sd23059, -16'sd2271};
      6'd40: phasor = {-16'sd11585, -16'sd23170,  16'sd0};
      6'd41: phasor = {-16'sd10394, -16'sd23059,  16'sd2271};
      6'd42: phasor = {-16'sd9102, -16'sd22725,  16'sd4521};
      6'd43: phasor = {-16'sd7723, -16'sd22172,  16'sd6726};
      6'd44: phasor = {-16'sd6270, -16'sd21407,  16'sd8867};
      6'd45: phasor = {-16'sd4756, -16'sd20435,  16'sd10923};
      6'd46: phasor = {-16'sd3196, -16'sd19265,  16'sd12873};
      6'd47: phasor = {-16'sd1606, -16'sd17911,  16'sd14699};
      6'd48: phasor = { 16'sd0, -16'sd16384,  16'sd16384};
      6'd49: phasor = { 16'sd1606, -16'sd14699,  16'sd17911};
      6'd50: phasor = { 16'sd3196, -16'sd12873,  16'sd19265};
      6'd51: phasor = { 16'sd4756, -16'sd10923,  16'sd20435};
      6'd52: phasor = { 16'sd6270, -16'sd8867,  16'sd21407};
      6'd53: phasor = { 16'sd7723, -16'sd6726,  16'sd22172};
      6'd54: phasor = { 16'sd9102, -16'sd4521,  16'sd22725};
      6'd55: phasor = { 16'sd10394, -16'sd2271,  16'sd23059};
      6'd56: phasor = { 16'sd11585,  16'sd0,  16'sd23170};
      6'd57: phasor = { 16'sd12665,  16'sd2271,  16'sd23059};
      6'd58: phasor = { 16'sd13623,  16'sd4521,  16'sd22725};
      6'd59: phasor = { 16'sd14449,  16'sd6726,  16'sd22172};
      6'd60: phasor = { 16'sd15137,  16'sd8867,  16'sd21407};
      6'd61: phasor = { 16'sd15679,  16'sd10923,  16'sd20435};
      6'd62: phasor = { 16'sd16069,  16'sd12873,  16'sd19265};
      6'd63: phasor = { 16'sd16305,  16'sd14699,  16'sd17911};
      default: phasor = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    last_2 <= last_1;
    half_2 <= half_1;
    index_2 <= index_1;
    data_2 <= data_1;
    cosine_2 <= phasor[47:32];
    plus_2 <= phasor[31:16];
    minus_2 <= phasor[15:0];
  end

  always_ff @(posedge clk) begin
    last_3 <= last_2;
    half_3 <= half_2;
    index_3 <= index_2;
    last_4 <= last_3;
    half_4 <= half_3;
    index_4 <= index_3;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] in_i;
    logic signed [15:0] in_q;
    logic signed [16:0] sum_2;
    logic signed [24:0] sum_high_3;
    logic signed [24:0] sum_low_3;
    logic signed [23:0] q_high_3;
    logic signed [23:0] q_low_3;
    logic signed [23:0] i_high_3;
    logic signed [23:0] i_low_3;
    logic signed [17:0] real_round;
    logic signed [17:0] imag_round;
    logic [15:0]        real_sat;
    logic [15:0]        imag_sat;
    logic               real_clamp;
    logic               imag_clamp;

    // Add I and Q for the shared product
    assign in_i = data_1[32*lane +: 16];
    assign in_q = data_1[32*lane+16 +: 16];

    always_ff @(posedge clk) begin
      sum_2 <= in_i + in_q;
    end

    // Form partial products, high and low coefficient bytes apart
    always_ff @(posedge clk) begin
      sum_high_3 <= sum_2 * $signed(cosine_2[15:8]);
      sum_low_3 <= sum_2 * $signed({1'b0, cosine_2[7:0]});
      q_high_3 <= $signed(data_2[32*lane+16 +: 16]) * $signed(minus_2[15:8]);
      q_low_3 <= $signed(data_2[32*lane+16 +: 16]) * $signed({1'b0, minus_2[7:0]});
      i_high_3 <= $signed(data_2[32*lane +: 16]) * $signed(plus_2[15:8]);
      i_low_3 <= $signed(data_2[32*lane +: 16]) * $signed({1'b0, plus_2[7:0]});
    end

    // Sum the products and round off 14 bits
    assign real_round = 18'(((32'(sum_high_3 - q_high_3) <<< 8) + 32'(sum_low_3) - 32'(q_low_3) + 32'sd8192) >>> 14);
    assign imag_round = 18'(((32'(sum_high_3 - i_high_3) <<< 8) + 32'(sum_low_3) - 32'(i_low_3) + 32'sd8192) >>> 14);

    // Saturate to 16 bits
    assign real_clamp = (real_round[17:15] != {3{real_round[17]}});
    assign imag_clamp = (imag_round[17:15] != {3{imag_round[17]}});
    assign real_sat = real_clamp ? {real_round[17], {15{~real_round[17]}}} : real_round[15:0];
    assign imag_sat = imag_clamp ? {imag_round[17], {15{~imag_round[17]}}} : imag_round[15:0];

    always_ff @(posedge clk) begin
      samples_4[32*lane +: 32] <= {imag_sat, real_sat};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sat_4[lane] <= 1'b0;
      end else begin
        sat_4[lane] <= valid_3 & (real_clamp | imag_clamp);
      end
    end
  end

  // Count clamped samples
  if (LANES == 1) begin : g_count_one
    assign sat_inc = {1'b0, sat_4[0]};
  end else begin : g_count_two
    assign sat_inc = {&sat_4, ^sat_4};
  end

  // Write one word to bank {p[0], k} at 16g + p[4:1]
  assign word_4 = index_4[BEAT_W-1:SUB_W];
  assign write_half = half_4;
  assign write_bank = {word_4[6], word_4[0]};
  assign write_address = {word_4[5:1], word_4[10:7]};

  if (LANES == 1) begin : g_pair
    logic [31:0] even_sample;

    // Pair two beats into one word
    always_ff @(posedge clk) begin
      if (valid_4 & !index_4[0]) begin
        even_sample <= samples_4;
      end
    end

    assign write_valid = valid_4 & index_4[0];
    assign write_data = {samples_4, even_sample};
  end else begin : g_word
    assign write_valid = valid_4;
    assign write_data = samples_4;
  end

  // Report the full half with its last word
  assign full_valid = valid_4 & last_4;
  assign full_half = half_4;

  assign busy = in_segment | valid_1 | valid_2 | valid_3 | valid_4;

endmodule
