--- a/rtl/pcd_notch.sv
+++ b/rtl/pcd_notch.sv
@@ -24,6 +24,7 @@
   input  logic [191:0]                 wcode,
   input  logic                         centre_valid,
   input  logic [4:0]                   centre,
+  input  logic                         round,
 
   output logic [LANES-1:0]             nw_valid,
   output logic [2*LANES-1:0]           nw_bank,
@@ -412,6 +413,7 @@
     pcd_notch_word u_word (
       .clk   (clk),
       .high  (word_high),
+      .round (round),
       .in_re (weak_re[k]),
       .in_im (weak_im[k]),
       .word  (nw_data[64*k +: 64])
--- a/rtl/pcd_notch_word.sv
+++ b/rtl/pcd_notch_word.sv
@@ -5,30 +5,48 @@
 ) (
   input  logic                   clk,
   input  logic                   high,
-  // The recohere sum comes straight from its last adder. Only bits 20:5 are
-  // read here, but every operand bit below them reaches this register.
-  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic                   round,
+  // The recohere sum comes straight from its last adder, so every bit of it
+  // reaches this register.
   input  logic signed [IN_W-1:0] in_re,
   input  logic signed [IN_W-1:0] in_im,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [63:0]            word
 );
 
-  logic [31:0] sample;
+  localparam int SUM_W = IN_W - 4;
 
-  // Keep every bit of the recohere sum, though only bits 20:5 are read here.
-  // Synthesis would otherwise drop the adders' low and high sum bits, which
-  // revision B's rounding (bits 4:0) and saturation (bits 23:20) read.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic signed [IN_W-1:0] sum_re;
   (* keep *) logic signed [IN_W-1:0] sum_im;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic                   up_re;
+  logic                   up_im;
+  logic [SUM_W-1:0]       rounded_re;
+  logic [SUM_W-1:0]       rounded_im;
+  logic                   clamp_re;
+  logic                   clamp_im;
+  logic [15:0]            cut_re;
+  logic [15:0]            cut_im;
+  logic [31:0]            sample;
 
+  // Keep every bit of the recohere sum under the names of revision A, so that
+  // the ECO finds the rounding's inputs in the routed revision A netlist.
   assign sum_re = in_re;
   assign sum_im = in_im;
 
-  // Truncate to 16 bits, the only place where weak samples lose precision
-  assign sample = {sum_im[20:5], sum_re[20:5]};
+  // Cut to 16 bits at bit 5, the only place where weak samples lose precision.
+  // With round clear this is the truncation to bits 20:5, which wraps. With
+  // round set, one is added where the five dropped bits exceed a half, or equal
+  // it while bit 5 is 1 (half to even), and the sum is clamped.
+  assign up_re = round && sum_re[4] && (sum_re[5] || (sum_re[3:0] != 4'd0));
+  assign up_im = round && sum_im[4] && (sum_im[5] || (sum_im[3:0] != 4'd0));
+  assign rounded_re = {sum_re[IN_W-1], sum_re[IN_W-1:5]} + SUM_W'(up_re);
+  assign rounded_im = {sum_im[IN_W-1], sum_im[IN_W-1:5]} + SUM_W'(up_im);
+
+  // Clamp to 7FFF or 8000 where the sum leaves the 16-bit range
+  assign clamp_re = round && (rounded_re[SUM_W-1:15] != {(SUM_W - 15){rounded_re[SUM_W-1]}});
+  assign clamp_im = round && (rounded_im[SUM_W-1:15] != {(SUM_W - 15){rounded_im[SUM_W-1]}});
+  assign cut_re = clamp_re ? {rounded_re[SUM_W-1], {15{!rounded_re[SUM_W-1]}}} : rounded_re[15:0];
+  assign cut_im = clamp_im ? {rounded_im[SUM_W-1], {15{!rounded_im[SUM_W-1]}}} : rounded_im[15:0];
+  assign sample = {cut_im, cut_re};
 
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
