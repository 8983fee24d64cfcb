--- a/rtl/pcd_cmul.sv
+++ b/rtl/pcd_cmul.sv
@@ -22,7 +22,15 @@
   input  logic signed [COEF_W-1:0] coef_difference,
 
   output logic signed [OUT_W-1:0]  out_re,
-  output logic signed [OUT_W-1:0]  out_im
+  output logic signed [OUT_W-1:0]  out_im,
+
+  // Operands of the open last addition, for a caller that rounds its sum:
+  // out_re = open_shared - open_re + carry and out_im = open_shared + open_im
+  // + carry, with a carry of -1 to 2 from the rounded-off bits. They read 0
+  // unless the sum is open.
+  output logic signed [OUT_W-1:0]  open_shared,
+  output logic signed [OUT_W-1:0]  open_re,
+  output logic signed [OUT_W-1:0]  open_im
 );
 
   // Products are kept modulo 2^PROD_W, which holds every result that fits OUT_W
@@ -83,15 +91,24 @@
         out_re <= shared_3 - re_3 + OUT_W'(carry_re_3);
         out_im <= shared_3 + im_3 + OUT_W'(carry_im_3);
       end
+      assign open_shared = '0;
+      assign open_re = '0;
+      assign open_im = '0;
     end else begin : g_open_sum
       assign out_re = shared_3 - re_3 + OUT_W'(carry_re_3);
       assign out_im = shared_3 + im_3 + OUT_W'(carry_im_3);
+      assign open_shared = shared_3;
+      assign open_re = re_3;
+      assign open_im = im_3;
     end
   end else begin : g_whole
     always_ff @(posedge clk) begin
       out_re <= OUT_W'((shared_2 - re_2 + HALF) >>> SHIFT);
       out_im <= OUT_W'((shared_2 + im_2 + HALF) >>> SHIFT);
     end
+    assign open_shared = '0;
+    assign open_re = '0;
+    assign open_im = '0;
   end
 
 endmodule
--- a/rtl/pcd_notch.sv
+++ b/rtl/pcd_notch.sv
@@ -24,6 +24,7 @@
   input  logic [191:0]                 wcode,
   input  logic                         centre_valid,
   input  logic [4:0]                   centre,
+  input  logic                         round,
 
   output logic [LANES-1:0]             nw_valid,
   output logic [2*LANES-1:0]           nw_bank,
@@ -148,6 +149,9 @@
   logic [4:0]            word_pulse;
   logic signed [23:0]    weak_re [LANES];
   logic signed [23:0]    weak_im [LANES];
+  logic signed [23:0]    weak_shared [LANES];
+  logic signed [23:0]    weak_term_re [LANES];
+  logic signed [23:0]    weak_term_im [LANES];
 
   // Find the pulse that a step works on, given when the gate's sample 0 gets there
   function automatic logic [4:0] position(input logic [PHASE_W-1:0] now, input int start);
@@ -406,15 +410,22 @@
       .inverse4_second   (inverse4_second),
       .recohere_coef     (recohere_coef),
       .out_re            (weak_re[k]),
-      .out_im            (weak_im[k])
+      .out_im            (weak_im[k]),
+      .out_shared        (weak_shared[k]),
+      .out_term_re       (weak_term_re[k]),
+      .out_term_im       (weak_term_im[k])
     );
 
     pcd_notch_word u_word (
-      .clk   (clk),
-      .high  (word_high),
-      .in_re (weak_re[k]),
-      .in_im (weak_im[k]),
-      .word  (nw_data[64*k +: 64])
+      .clk      (clk),
+      .high     (word_high),
+      .round    (round),
+      .in_re    (weak_re[k]),
+      .in_im    (weak_im[k]),
+      .shared   (weak_shared[k]),
+      .term_re  (weak_term_re[k]),
+      .term_im  (weak_term_im[k]),
+      .word     (nw_data[64*k +: 64])
     );
   end
 
--- a/rtl/pcd_notch_stream.sv
+++ b/rtl/pcd_notch_stream.sv
@@ -28,7 +28,10 @@
   input  logic [47:0]        recohere_coef,
 
   output logic signed [23:0] out_re,
-  output logic signed [23:0] out_im
+  output logic signed [23:0] out_im,
+  output logic signed [23:0] out_shared,
+  output logic signed [23:0] out_term_re,
+  output logic signed [23:0] out_term_im
 );
 
   logic signed [16:0] forward0_re;
@@ -83,7 +86,10 @@
     .coef_sum        (forward0_coef[31:16]),
     .coef_difference (forward0_coef[15:0]),
     .out_re          (twiddle0_re),
-    .out_im          (twiddle0_im)
+    .out_im          (twiddle0_im),
+    .open_shared     (),
+    .open_re         (),
+    .open_im         ()
   );
 
   // Transform forward over pulses 8 apart
@@ -111,7 +117,10 @@
     .coef_sum        (forward1_coef[31:16]),
     .coef_difference (forward1_coef[15:0]),
     .out_re          (twiddle1_re),
-    .out_im          (twiddle1_im)
+    .out_im          (twiddle1_im),
+    .open_shared     (),
+    .open_re         (),
+    .open_im         ()
   );
 
   // Transform forward over pulses 4 apart
@@ -199,7 +208,10 @@
     .coef_sum        (inverse3_coef[31:16]),
     .coef_difference (inverse3_coef[15:0]),
     .out_re          (twiddle_inverse3_re),
-    .out_im          (twiddle_inverse3_im)
+    .out_im          (twiddle_inverse3_im),
+    .open_shared     (),
+    .open_re         (),
+    .open_im         ()
   );
 
   pcd_notch_butterfly #(
@@ -228,7 +240,10 @@
     .coef_sum        (inverse4_coef[31:16]),
     .coef_difference (inverse4_coef[15:0]),
     .out_re          (twiddle_inverse4_re),
-    .out_im          (twiddle_inverse4_im)
+    .out_im          (twiddle_inverse4_im),
+    .open_shared     (),
+    .open_re         (),
+    .open_im         ()
   );
 
   pcd_notch_butterfly #(
@@ -244,7 +259,8 @@
     .out_im (inverse4_im)
   );
 
-  // Recohere to the weak code; the last addition feeds the word register
+  // Recohere to the weak code; the last addition and its operands feed the
+  // word register
   pcd_cmul #(
     .DATA_W       (24),
     .OUT_W        (24),
@@ -258,7 +274,10 @@
     .coef_sum        (recohere_coef[31:16]),
     .coef_difference (recohere_coef[15:0]),
     .out_re          (out_re),
-    .out_im          (out_im)
+    .out_im          (out_im),
+    .open_shared     (out_shared),
+    .open_re         (out_term_re),
+    .open_im         (out_term_im)
   );
 
 endmodule
--- a/rtl/pcd_notch_word.sv
+++ b/rtl/pcd_notch_word.sv
@@ -5,30 +5,125 @@
 ) (
   input  logic                   clk,
   input  logic                   high,
-  // The recohere sum comes straight from its last adder. Only bits 20:5 are
-  // read here, but every operand bit below them reaches this register.
+  input  logic                   round,
+  // The recohere sum comes straight from its last adder, and its operands from
+  // the registers in front of that adder: in_re = shared - term_re + carry and
+  // in_im = shared + term_im + carry, with a carry of -1 to 2. Only the sum's
+  // bits below SELECT and the operands' bits from SELECT - 1 up are read here.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic signed [IN_W-1:0] in_re,
   input  logic signed [IN_W-1:0] in_im,
+  input  logic signed [IN_W-1:0] shared,
+  input  logic signed [IN_W-1:0] term_re,
+  input  logic signed [IN_W-1:0] term_im,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [63:0]            word
 );
 
-  logic [31:0] sample;
+  // The cut keeps sum bits LOW to LOW + 15. Bits from SELECT up are added
+  // again from the operands, for each carry into SELECT, since the adder's
+  // ripple reaches them too late for the rounding.
+  localparam int LOW = 5;
+  localparam int HIGH = LOW + 15;
+  localparam int SELECT = 15;
+  localparam int UPPER_W = IN_W - SELECT;
+  localparam int RIPPLE_W = SELECT - LOW;
+  localparam int KEPT_W = HIGH + 1 - SELECT;
 
-  // Keep every bit of the recohere sum, though only bits 20:5 are read here.
-  // Synthesis would otherwise drop the adders' low and high sum bits, which
-  // revision B's rounding (bits 4:0) and saturation (bits 23:20) read.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic signed [IN_W-1:0] sum_re;
   (* keep *) logic signed [IN_W-1:0] sum_im;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [IN_W-1:0]   sum [2];
+  logic [IN_W-1:0]   addend [2];
+  logic [15:0]       cut [2];
+  logic [31:0]       sample;
 
+  // Keep every bit of the recohere sum under the names of revision A, so that
+  // the ECO finds the sum's low bits in the routed revision A netlist
   assign sum_re = in_re;
   assign sum_im = in_im;
 
-  // Truncate to 16 bits, the only place where weak samples lose precision
-  assign sample = {sum_im[20:5], sum_re[20:5]};
+  // Pair each sum with the operand added to shared. What is left of the sum is
+  // a carry of 0 to 2 into bits 1:0, which only the sum's low bits show.
+  assign sum[0] = sum_re;
+  assign sum[1] = sum_im;
+  assign addend[0] = ~term_re;
+  assign addend[1] = term_im;
+
+  // Cut I and Q alike
+  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
+    logic                up;
+    logic [RIPPLE_W-1:0] below;
+    logic                generate_below;
+    logic [UPPER_W-1:0]  upper [2];
+    logic [KEPT_W-1:0]   above;
+    logic                clamp_high;
+    logic                clamp_low;
+    logic [15:0]         rounded;
+
+    // Keep the select's inputs, so that synthesis does not fold the selected
+    // upper bits back into the slow sum bits, which the ECO would then reuse
+    (* keep *) logic     below_carry;
+    (* keep *) logic     carry;
+    (* keep *) logic [1:0] over;
+    (* keep *) logic     edge_ones;
+    (* keep *) logic [1:0] under;
+    (* keep *) logic [RIPPLE_W:0] ones;
+
+    // Round up where the dropped bits exceed a half, or equal it on an odd value
+    assign up = round && sum[axis][LOW-1] && (sum[axis][LOW] || (sum[axis][LOW-2:0] != '0));
+
+    // Round the low bits of the sum, which arrive early. The run of ones is
+    // taken from bit LOW up, in the order that the ripple delivers the bits,
+    // two bits a step: each even step joins the pair of the next two sum bits,
+    // so that the chain has half as many gates as bits and keeps up with the
+    // ripple. The odd steps branch off it. up joins each bit last: an
+    // increment that starts from up waits for every sum bit in turn after it.
+    assign ones[0] = 1'b1;
+    for (genvar i = 0; i < RIPPLE_W; i += 2) begin : g_pair
+      assign ones[i+1] = ones[i] && sum[axis][LOW+i];
+      if (i + 1 < RIPPLE_W) begin : g_two
+        assign ones[i+2] = ones[i] && (sum[axis][LOW+i] && sum[axis][LOW+i+1]);
+      end
+    end
+    for (genvar i = 0; i < RIPPLE_W; i++) begin : g_below
+      assign below[i] = sum[axis][LOW+i] ^ (up && ones[i]);
+    end
+    assign below_carry = up && ones[RIPPLE_W];
+
+    // Add the upper bits for a carry into SELECT of 0 and 1. The generate of
+    // bit SELECT - 1 goes in here, so that the carry left to select with is
+    // that of a two-operand sum, 0 or 1.
+    assign generate_below = shared[SELECT-1] && addend[axis][SELECT-1];
+    assign upper[0] = shared[IN_W-1:SELECT] + addend[axis][IN_W-1:SELECT] + UPPER_W'(generate_below);
+    assign upper[1] = upper[0] + UPPER_W'(1);
+    assign carry = sum[axis][SELECT] ^ shared[SELECT] ^ addend[axis][SELECT] ^ generate_below;
+
+    // Classify the sum for either carry: above or below the 16-bit range, and
+    // at its top with every kept bit set
+    for (genvar c = 0; c < 2; c++) begin : g_carry
+      assign over[c] = !upper[c][UPPER_W-1] && (upper[c][UPPER_W-2:HIGH-SELECT] != '0);
+      assign under[c] = upper[c][UPPER_W-1] && !(&upper[c][UPPER_W-2:HIGH-SELECT]);
+    end
+    assign edge_ones = (upper[0][UPPER_W-1:HIGH-SELECT] == '0) && (&upper[0][HIGH-SELECT-1:0]);
+
+    // Select with the carry or the rounding's own carry. The two are never 1
+    // together: the rounding carries only where sum bits SELECT - 1 to LOW are
+    // all 1, and low operand bits large enough to carry as well set bit
+    // SELECT - 1 of both operands, which generate_below has taken. The clamp to
+    // 8000 holds whether or not the rounding adds one.
+    assign above = carry || below_carry ? upper[1][KEPT_W-1:0] : upper[0][KEPT_W-1:0];
+    assign clamp_high = round && (carry ? over[1] : over[0] || (edge_ones && below_carry));
+    assign clamp_low = round && (carry ? under[1] : under[0]);
+    assign rounded = {above, below};
+
+    // Clamp to 7FFF or 8000; with round clear this is the truncation to bits
+    // 20:5, which wraps
+    assign cut[axis] = clamp_high ? 16'h7FFF
+                       : clamp_low ? 16'h8000
+                       : rounded;
+  end
+
+  assign sample = {cut[1], cut[0]};
 
   // Fill the even sub-gate half, then the odd one
   always_ff @(posedge clk) begin
--- a/rtl/pcd_regs.sv
+++ b/rtl/pcd_regs.sv
@@ -14,6 +14,7 @@
   output logic         err,
 
   output logic         enable,
+  output logic         round,
   output logic [191:0] scode,
   output logic [191:0] wcode,
   output logic         scode_write,
@@ -53,6 +54,7 @@
   logic        mapped;
   logic        read_only;
   logic        locked;
+  logic        round_change;
   logic        table_store;
   logic        wcode_write;
   logic [5:0]  scode_read;
@@ -114,8 +116,11 @@
   assign table_read = start;
 
   // Refuse table writes while input is enabled or work is in flight, since the
-  // datapath reads the tables while it works
-  assign locked = hit_table && (enable || busy);
+  // datapath reads the tables while it works. A CTRL write that would change
+  // the weak rounding is refused in the same way, so that no segment mixes
+  // truncated and rounded samples.
+  assign round_change = hit_ctrl && (wdata[1] != round);
+  assign locked = (hit_table || round_change) && (enable || busy);
   assign table_store = store && hit_table && !locked;
 
   // Strobe the table writes
@@ -168,12 +173,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      round <= 1'b0;
       satcnt <= '0;
       frameerr <= '0;
       segcnt <= '0;
     end else begin
-      if (store && hit_ctrl) begin
+      if (store && hit_ctrl && !locked) begin
         enable <= wdata[0];
+        round <= wdata[1];
       end
       satcnt <= satcnt_sum[16] ? 16'hFFFF : satcnt_sum[15:0];
       frameerr <= frameerr_sum[16] ? 16'hFFFF : frameerr_sum[15:0];
@@ -186,6 +193,7 @@
     read_value = '0;
     if (hit_ctrl) begin
       read_value[0] = enable;
+      read_value[1] = round;
     end
     if (hit_status) begin
       read_value[7:4] = entries;
--- a/rtl/windhoek_pcd.sv
+++ b/rtl/windhoek_pcd.sv
@@ -58,6 +58,7 @@
 
   // Configuration and status
   logic                     enable;
+  logic                     round;
   logic [191:0]             scode;
   logic [191:0]             wcode;
   logic                     scode_write;
@@ -213,6 +214,7 @@
     .rdata        (bus_rdata),
     .err          (bus_err),
     .enable       (enable),
+    .round        (round),
     .scode        (scode),
     .wcode        (wcode),
     .scode_write  (scode_write),
@@ -405,6 +407,7 @@
     .wcode          (wcode),
     .centre_valid   (strong_valid),
     .centre         (strong_centre),
+    .round          (round),
     .nw_valid       (notch_write_valid),
     .nw_bank        (notch_write_bank),
     .nw_addr        (notch_write_address),
