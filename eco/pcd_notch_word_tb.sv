// Weak word register testbench, revision B

module pcd_notch_word_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_W = 24;
  localparam int DIRECTED = 44;
  localparam int RANDOM = 20000;

  logic                   clk = 1'b0;
  logic                   high = 1'b0;
  logic                   round = 1'b0;
  logic signed [IN_W-1:0] in_re = '0;
  logic signed [IN_W-1:0] in_im = '0;
  logic [63:0]            word;

  pcd_notch_word #(
    .IN_W (IN_W)
  ) dut (
    .clk   (clk),
    .high  (high),
    .round (round),
    .in_re (in_re),
    .in_im (in_im),
    .word  (word)
  );

  // Directed cases: recohere sum Z, then the expected I or Q with round clear
  // (Z[20:5], wrapping) and with round set (Z / 32 to nearest, ties to even,
  // clamped to 16 bits)
  int cases [DIRECTED][3] = '{
    '{0, 0, 0},
    '{16, 0, 0},                            // 0.5, tie from even
    '{48, 1, 2},                            // 1.5, tie from odd
    '{80, 2, 2},                            // 2.5
    '{112, 3, 4},                           // 3.5
    '{15, 0, 0},                            // just below a tie
    '{17, 0, 1},                            // just above a tie
    '{47, 1, 1},
    '{49, 1, 2},
    '{18, 0, 1},                            // each dropped bit alone above a tie
    '{20, 0, 1},
    '{24, 0, 1},
    '{31, 0, 1},
    '{32, 1, 1},
    '{-16, -1, 0},                          // -0.5, tie from odd -1
    '{-48, -2, -2},                         // -1.5, tie from even -2
    '{-80, -3, -2},                         // -2.5
    '{-112, -4, -4},                        // -3.5
    '{-15, -1, 0},
    '{-17, -1, -1},
    '{-47, -2, -1},
    '{-49, -2, -2},
    '{-1, -1, 0},
    '{-32, -1, -1},
    '{524273, 16383, 16384},                // 16383.53, carry through 14 bits
    '{1048528, 32766, 32766},               // 32766.5, tie from even
    '{1048496, 32765, 32766},               // 32765.5, tie from odd
    '{1048559, 32767, 32767},               // 32767.47
    '{1048560, 32767, 32767},               // 32767.5 rounds to 32768, clamped
    '{1048561, 32767, 32767},
    '{1048576, -32768, 32767},              // 32768.0 wraps or clamps
    '{1310720, -24576, 32767},              // 40960.0
    '{8388607, -1, 32767},                  // largest sum
    '{-1048576, -32768, -32768},            // -32768.0
    '{-1048560, -32768, -32768},            // -32767.5, tie from even -32768
    '{-1048577, 32767, -32768},             // -32768.03 rounds up to -32768
    '{-1048592, 32767, -32768},             // -32768.5, tie from odd -32769
    '{-1048593, 32767, -32768},             // -32768.53, clamped
    '{-1048624, 32766, -32768},             // -32769.5, tie from even -32770, clamped
    '{-1310720, 24576, -32768},             // -40960.0
    '{-8388608, 0, -32768},                 // smallest sum
    '{-8388592, 0, -32768},
    '{2097152, 0, 32767},                   // 65536.0
    '{-2097169, -1, -32768}
  };

  int errors = 0;
  int checks = 0;

  // Reference cut, as the interface specification states it
  function automatic logic [15:0] expected_cut(input logic signed [IN_W-1:0] sum, input bit rounding);
    longint whole = longint'(sum) >>> 5;
    int rest = int'(sum[4:0]);
    if (!rounding) return 16'(whole);
    if (rest > 16 || (rest == 16 && whole[0])) whole++;
    if (whole > 32767) whole = 32767;
    if (whole < -32768) whole = -32768;
    return 16'(whole);
  endfunction

  always #5 clk = ~clk;

  // Present one pair of sums to one half, then other values, since the sums
  // are registered first; check both halves after the second edge
  task automatic apply(input logic signed [IN_W-1:0] re, input logic signed [IN_W-1:0] im, input bit rounding,
                       input bit upper, input logic [15:0] expect_re, input logic [15:0] expect_im, input string what,
                       input logic [31:0] bits = '0);
    logic [31:0] other;
    @(negedge clk);
    other = upper ? word[31:0] : word[63:32];
    in_re = re;
    in_im = im;
    round = rounding;
    high = upper;
    @(negedge clk);
    in_re = IN_W'(bits);
    in_im = IN_W'({bits[15:0], bits[31:16]});
    @(posedge clk);
    #1;
    checks++;
    if ((upper ? word[63:32] : word[31:0]) !== {expect_im, expect_re}) begin
      errors++;
      if (errors <= 20)
        $display("UNIT FAIL %0s: round %0d, half %0d, Z %0d and %0d gave I %0d Q %0d, expected I %0d Q %0d",
                 what, rounding, upper, re, im, $signed(upper ? word[47:32] : word[15:0]),
                 $signed(upper ? word[63:48] : word[31:16]), $signed(expect_re), $signed(expect_im));
    end
    if ((upper ? word[31:0] : word[63:32]) !== other) begin
      errors++;
      if (errors <= 20) $display("UNIT FAIL %0s: the other half changed", what);
    end
  endtask

  // Step the random state
  function automatic logic [31:0] next(input logic [31:0] state);
    logic [31:0] value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    logic [31:0] state = 32'h2545_F491;

    // Fill both halves once so that no check compares unknown values
    apply('0, '0, 1'b0, 1'b0, 16'd0, 16'd0, "start");
    apply('0, '0, 1'b0, 1'b1, 16'd0, 16'd0, "start");
    checks = 0;

    // Directed cases on I and Q, each axis against another case, in both
    // halves, four times with other partners
    for (int pass = 0; pass < 16; pass++) begin
      bit rounding;
      bit upper;
      rounding = pass[0];
      upper = pass[1];
      for (int n = 0; n < DIRECTED; n++) begin
        int m;
        m = (n + 7 * pass + 3) % DIRECTED;
        state = next(state);
        apply(IN_W'(cases[n][0]), IN_W'(cases[m][0]), rounding, upper,
              16'(cases[n][rounding ? 2 : 1]), 16'(cases[m][rounding ? 2 : 1]), $sformatf("directed case %0d", n),
              state);
        state = next(state);
        apply(IN_W'(cases[m][0]), IN_W'(cases[n][0]), rounding, !upper,
              16'(cases[m][rounding ? 2 : 1]), 16'(cases[n][rounding ? 2 : 1]), $sformatf("directed case %0d on Q", n),
              state);
      end
      $display("directed cases, round %0d, first half %0s, pass %0d: %0d checks, %0d errors", rounding,
               upper ? "odd" : "even", pass / 4, checks, errors);
    end

    // Random sums, half of them near the 16-bit limits or with a tie
    for (int n = 0; n < RANDOM; n++) begin
      logic signed [IN_W-1:0] sums [2];
      bit rounding;
      bit upper;
      for (int axis = 0; axis < 2; axis++) begin
        state = next(state);
        case (state[31:30])
          2'd0: sums[axis] = IN_W'(state);
          2'd1: sums[axis] = {{(IN_W - 15){state[29]}}, state[14:0]};
          2'd2: sums[axis] = {state[28] ? 3'b111 : 3'b000, state[20] ? 2'b10 : 2'b01, state[15:0], 3'b000} | IN_W'(16);
          default: sums[axis] = {{(IN_W - 21){state[29]}}, state[20:0]} ^ IN_W'(state[27:23]);
        endcase
      end
      rounding = state[22];
      upper = state[21];
      state = next(state);
      apply(sums[0], sums[1], rounding, upper, expected_cut(sums[0], rounding), expected_cut(sums[1], rounding),
            $sformatf("random pair %0d", n), next(state));
    end
    $display("random pairs: %0d checks in all, %0d errors", checks, errors);

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
