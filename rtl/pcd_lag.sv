// Lag sums

module pcd_lag #(
  parameter int LANES  = 2,
  parameter int INFO_W = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [4:0]          in_pulse,
  input  logic [1:0]          in_sub,
  input  logic [32*LANES-1:0] in_samples,
  input  logic                in_sat,
  input  logic [INFO_W-1:0]   in_info,

  output logic                out_valid,
  output logic [21:0]         out_r0,
  output logic [21:0]         out_r1_re,
  output logic [21:0]         out_r1_im,
  output logic                out_sat,
  output logic [INFO_W-1:0]   out_info
);

  localparam int DEPTH = 4 / LANES;
  localparam int POWER_W = 31 + LANES;
  localparam int CROSS_W = 33 + LANES;

  logic [32*LANES-1:0] history [DEPTH];
  logic [32*LANES-1:0] previous;
  logic [POWER_W-1:0]  power_next;
  logic [CROSS_W-1:0]  cross_re_next;
  logic [CROSS_W-1:0]  cross_im_next;
  logic                beat_valid;
  logic                beat_first;
  logic                beat_last;
  logic                beat_single;
  logic [POWER_W-1:0]  beat_power;
  logic [CROSS_W-1:0]  beat_cross_re;
  logic [CROSS_W-1:0]  beat_cross_im;
  logic                gate_sat;
  logic [POWER_W:0]    weighted;
  logic [39:0]         minus;
  logic [16:0]         power_low;
  logic [21:0]         power_high;
  logic                power_carry;
  logic [17:0]         re_low;
  logic [21:0]         re_high;
  logic [1:0]          re_carry;
  logic [17:0]         im_low;
  logic [21:0]         im_high;
  logic [1:0]          im_carry;
  logic [17:0]         power_low_sum;
  logic [19:0]         re_low_sum;
  logic [19:0]         im_low_sum;
  logic [21:0]         power_high_sum;
  logic [21:0]         re_high_sum;
  logic [21:0]         im_high_sum;
  logic                done;

  // The sub-gate follows from the beat order, so in_sub is not read.
  logic unused_sub;
  assign unused_sub = ^in_sub;

  // Delay the samples by one pulse
  always_ff @(posedge clk) begin
    if (in_valid) begin
      history[0] <= in_samples;
      for (int stage = 1; stage < DEPTH; stage++) begin
        history[stage] <= history[stage-1];
      end
    end
  end

  // Pulse 0 has no predecessor
  assign previous = (in_pulse == 5'd0) ? '0 : history[DEPTH-1];

  // R1 is taken from squares, which cost half a multiplier each. With y the
  // sample and v the one a pulse before, |y + v|^2 and |y + jv|^2 less the
  // two powers are twice the real and imaginary part of y conj(v).
  always_comb begin
    power_next = '0;
    cross_re_next = '0;
    cross_im_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [16:0] now_i;
      logic signed [16:0] now_q;
      logic signed [16:0] old_i;
      logic signed [16:0] old_q;
      logic signed [16:0] sum_i;
      logic signed [16:0] sum_q;
      logic signed [16:0] rotated_i;
      logic signed [16:0] rotated_q;
      now_i = 17'(signed'(in_samples[32*lane +: 16]));
      now_q = 17'(signed'(in_samples[32*lane+16 +: 16]));
      old_i = 17'(signed'(previous[32*lane +: 16]));
      old_q = 17'(signed'(previous[32*lane+16 +: 16]));
      sum_i = now_i + old_i;
      sum_q = now_q + old_q;
      rotated_i = now_i - old_q;
      rotated_q = now_q + old_i;
      power_next = power_next + POWER_W'(unsigned'(34'(now_i) * 34'(now_i)))
                              + POWER_W'(unsigned'(34'(now_q) * 34'(now_q)));
      cross_re_next = cross_re_next + CROSS_W'(unsigned'(34'(sum_i) * 34'(sum_i)))
                                    + CROSS_W'(unsigned'(34'(sum_q) * 34'(sum_q)));
      cross_im_next = cross_im_next + CROSS_W'(unsigned'(34'(rotated_i) * 34'(rotated_i)))
                                    + CROSS_W'(unsigned'(34'(rotated_q) * 34'(rotated_q)));
    end
  end

  // Register the squares of a beat
  always_ff @(posedge clk) begin
    beat_power <= power_next;
    beat_cross_re <= cross_re_next;
    beat_cross_im <= cross_im_next;
    beat_single <= (in_pulse == 5'd31);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_first <= in_valid && in_first;
      beat_last <= in_valid && in_last;
    end
  end

  // Collect the saturation flags and the information of the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_sat <= 1'b0;
    end else if (in_valid) begin
      gate_sat <= in_sat || (gate_sat && !in_first);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      out_info <= in_info;
    end
  end

  // Every pulse but the last appears in two products of R1, so its power
  // counts twice there. The sums run modulo 2^40; only the total fits.
  assign weighted = beat_single ? {1'b0, beat_power} : {beat_power, 1'b0};
  assign minus = ~40'(weighted);

  // Add the low parts
  assign power_low_sum = 18'(beat_first ? 17'd0 : power_low) + 18'(beat_power[16:0]);
  assign re_low_sum = 20'(beat_first ? 18'd0 : re_low) + 20'(beat_cross_re[17:0]) + 20'(minus[17:0]) + 20'd1;
  assign im_low_sum = 20'(beat_first ? 18'd0 : im_low) + 20'(beat_cross_im[17:0]) + 20'(minus[17:0]) + 20'd1;

  // Add the high parts with the carries of the beat before
  assign power_high_sum = (beat_first ? 22'd0 : power_high)
                        + 22'(beat_power[POWER_W-1:17])
                        + 22'(beat_first ? 1'b0 : power_carry);
  assign re_high_sum = (beat_first ? 22'd0 : re_high)
                     + 22'(beat_cross_re[CROSS_W-1:18])
                     + minus[39:18]
                     + 22'(beat_first ? 2'd0 : re_carry);
  assign im_high_sum = (beat_first ? 22'd0 : im_high)
                     + 22'(beat_cross_im[CROSS_W-1:18])
                     + minus[39:18]
                     + 22'(beat_first ? 2'd0 : im_carry);

  // Accumulate
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      power_low <= power_low_sum[16:0];
      power_carry <= power_low_sum[17];
      power_high <= power_high_sum;
      re_low <= re_low_sum[17:0];
      re_carry <= re_low_sum[19:18];
      re_high <= re_high_sum;
      im_low <= im_low_sum[17:0];
      im_carry <= im_low_sum[19:18];
      im_high <= im_high_sum;
    end
  end

  // Close the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      out_valid <= 1'b0;
      out_sat <= 1'b0;
    end else begin
      done <= beat_last;
      out_valid <= done;
      if (beat_last) begin
        out_sat <= gate_sat;
      end
    end
  end

  // Add the last carries; the low parts are the dropped bits
  always_ff @(posedge clk) begin
    if (done) begin
      out_r0 <= power_high + 22'(power_carry);
      out_r1_re <= re_high + 22'(re_carry);
      out_r1_im <= im_high + 22'(im_carry);
    end
  end

endmodule
