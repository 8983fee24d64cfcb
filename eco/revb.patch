Revision B's RTL against rtl/, written by make revb-patch from eco/revb/rtl/
--- a/rtl/pcd_notch.sv
+++ b/rtl/pcd_notch.sv
@@ -24,6 +24,7 @@
   input  logic [191:0]                 wcode,
   input  logic                         centre_valid,
   input  logic [4:0]                   centre,
+  input  logic                         round,
 
   output logic [LANES-1:0]             nw_valid,
   output logic [2*LANES-1:0]           nw_bank,
@@ -413,6 +414,7 @@
     pcd_notch_word u_word (
       .clk   (clk),
       .high  (word_high),
+      .round (round),
       .in_re (weak_re[k]),
       .in_im (weak_im[k]),
       .word  (nw_data[64*k +: 64])
--- a/rtl/pcd_notch_word.sv
+++ b/rtl/pcd_notch_word.sv
@@ -5,20 +5,25 @@
 ) (
   input  logic                   clk,
   input  logic                   high,
+  input  logic                   round,
   input  logic signed [IN_W-1:0] in_re,
   input  logic signed [IN_W-1:0] in_im,
   output logic [63:0]            word
 );
 
-  logic [31:0] sample;
+  // The cut keeps sum bits LOW to LOW + 15. The whole part is one bit wider
+  // than the sum's, so that rounding the largest sum up cannot wrap.
+  localparam int LOW = 5;
+  localparam int WHOLE_W = IN_W - LOW + 1;
 
-  // Keep every bit of the recohere sum, though only bits 20:5 are read here.
-  // Synthesis would otherwise drop the low and high bits, which revision B's
-  // rounding (bits 4:0) and saturation (bits 23:20) read.
-  /* verilator lint_off UNUSEDSIGNAL */
+  logic signed [IN_W-1:0] sum [2];
+  logic [15:0]            cut [2];
+  logic [31:0]            sample;
+
+  // Keep every bit of the recohere sum under the names of revision A, so that
+  // the ECO finds them in the routed revision A netlist
   (* keep *) logic signed [IN_W-1:0] sum_re;
   (* keep *) logic signed [IN_W-1:0] sum_im;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // End the recohere's last addition here
   always_ff @(posedge clk) begin
@@ -26,8 +31,35 @@
     sum_im <= in_im;
   end
 
-  // Truncate to 16 bits, the only place where weak samples lose precision
-  assign sample = {sum_im[20:5], sum_re[20:5]};
+  assign sum[0] = sum_re;
+  assign sum[1] = sum_im;
+
+  // Cut I and Q alike
+  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
+    logic                      up;
+    logic signed [WHOLE_W-1:0] whole;
+    logic                      clamp_high;
+    logic                      clamp_low;
+    logic [15:0]               rounded;
+
+    // Round up where the dropped bits exceed a half, or equal it on an odd value
+    assign up = sum[axis][LOW-1] && (sum[axis][LOW] || (sum[axis][LOW-2:0] != '0));
+    assign whole = WHOLE_W'($signed(sum[axis][IN_W-1:LOW])) + WHOLE_W'(up);
+
+    // Clamp to 7FFF or 8000
+    assign clamp_high = !whole[WHOLE_W-1] && (whole[WHOLE_W-2:15] != '0);
+    assign clamp_low = whole[WHOLE_W-1] && !(&whole[WHOLE_W-2:15]);
+    assign rounded = clamp_high ? 16'h7FFF
+                     : clamp_low ? 16'h8000
+                     : whole[15:0];
+
+    // Select the rounding last, so that the increment starts at the sum registers
+    // and CTRL.round, a flop of u_regs, drives only the select. With round clear
+    // this is the truncation to bits 20:5, which wraps.
+    assign cut[axis] = round ? rounded : sum[axis][LOW+15:LOW];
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
@@ -76,6 +76,7 @@
 
   // Configuration and status
   logic                     enable;
+  logic                     round;
   logic [191:0]             scode;
   logic [191:0]             wcode;
   logic                     scode_write;
@@ -338,6 +339,7 @@
     .rdata        (bus_rdata),
     .err          (bus_err),
     .enable       (enable),
+    .round        (round),
     .scode        (scode),
     .wcode        (wcode),
     .scode_write  (scode_write),
@@ -530,6 +532,7 @@
     .wcode          (wcode),
     .centre_valid   (strong_valid),
     .centre         (strong_centre),
+    .round          (round),
     .nw_valid       (notch_write_valid),
     .nw_bank        (notch_write_bank),
     .nw_addr        (notch_write_address),
