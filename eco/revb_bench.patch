Revision B's testbench against tb/, written by make revb-patch from eco/revb/tb/
--- a/tb/windhoek_pcd_tb.sv
+++ b/tb/windhoek_pcd_tb.sv
@@ -125,6 +125,7 @@
   int case_satcnt;
   int case_frameerr;
   bit case_clean;
+  bit case_round;
   int first_beat [MAX_TAGS];
 
   // Random streams, one per process
@@ -239,7 +240,7 @@
 
   function automatic logic [31:0] register_mask(input logic [11:0] address);
     logic [9:0] word = address[11:2];
-    if (word == 0) return 32'h0000_0001;
+    if (word == 0) return 32'h0000_0003;
     if (word == 5) return 32'hFFFF_FFFF;
     if (word >= 64 && word < 128) return 32'h0000_003F;
     if (word >= 128 && word < 160) return 32'h0000_0FFF;
@@ -277,6 +278,7 @@
   // Case files
   task automatic load_case(input string name);
     string folder = {cases_dir, "/", name, "/"};
+    string revision = case_round ? "_revb" : "";
     case_name = name;
     for (int i = 0; i < MAX_LINES; i++) input_lines[i] = {1'b1, 48'b0};
     for (int i = 0; i < MAX_TAGS; i++) tag_lines[i] = {1'b1, 16'b0};
@@ -288,9 +290,9 @@
     for (int i = 0; i < 4; i++) count_lines[i] = {1'b1, 32'b0};
     $readmemh({folder, "input.hex"}, input_lines);
     $readmemh({folder, "tags.hex"}, tag_lines);
-    $readmemh({folder, "expect_strong.hex"}, expect_strong);
-    $readmemh({folder, "expect_weak.hex"}, expect_weak);
-    $readmemh({folder, "regs.hex"}, write_lines);
+    $readmemh({folder, "expect_strong", revision, ".hex"}, expect_strong);
+    $readmemh({folder, "expect_weak", revision, ".hex"}, expect_weak);
+    $readmemh({folder, "regs", revision, ".hex"}, write_lines);
     $readmemh({folder, "counts.hex"}, count_lines);
 
     // Count the lines of each file
@@ -887,6 +889,7 @@
   task automatic run_workload();
     longint segment_cycles = 0;
     watchdog_cycles = 40000;
+    case_round = 1;
     load_case("weather");
     if (!case_clean || tag_count < 4) fail("case weather: needs at least four whole segments");
     power_up();
@@ -894,7 +897,7 @@
     gap_percent = 0;
     program_case(1'b0);
     start_stream(0, tag_count, CHECK_EXACT);
-    write_register(CTRL, 32'h1);
+    write_register(CTRL, 32'h3);
     wait_stream(6000);
     check_counters(case_segments, case_satcnt, case_frameerr, "after the weather case");
     wait_idle("after the weather case");
@@ -1013,9 +1016,9 @@
       check_all_registers("read-write field");
     end
     write_register(CTRL, 32'hFFFF_FFFF);
-    expect_register(CTRL, 32'h1, "CTRL with every bit written");
+    expect_register(CTRL, 32'h3, "CTRL with every bit written");
     write_register(CTRL, 32'hFFFF_FFFE);
-    expect_register(CTRL, 32'h0, "CTRL with all but enable written");
+    expect_register(CTRL, 32'h2, "CTRL with all but enable written");
 
     // Address bits 1:0 are ignored
     write_register(12'(LEAK + 3), 32'hA5C3_0F96);
@@ -1780,6 +1783,94 @@
     check_counters(1, 0, dropped, "after the segment that follows the reset");
   endtask
 
+  //--------------------------------------------------------------------------
+  // Rounding
+  //--------------------------------------------------------------------------
+
+  // Write CTRL with round changed, with enable clear and set: each write ends
+  // with apb_slverr and CTRL reads back unchanged
+  task automatic refuse_round_change(input string why);
+    logic [31:0] held = shadow[0];
+    for (int value = 0; value < 4; value++) begin
+      logic [31:0] data = (test_random(0) & 32'hFFFF_FFFC) | 32'(value);
+      if (data[1] != held[1]) begin
+        expect_error(1'b1, CTRL, data);
+        expect_register(CTRL, held, {"after a refused write of CTRL.round ", why});
+      end
+    end
+    $display("[%0t] CTRL.round changes %0s: apb_slverr, CTRL stays %08h", $realtime, why, held);
+  endtask
+
+  // Clear CTRL.enable after the last beat, then refuse a change of round while busy
+  task automatic refuse_round_while_busy();
+    bit busy;
+    int entries;
+    while (stream_next < stream_end) @(negedge clk);
+    write_register(CTRL, shadow[0] & 32'h2);
+    closing = 1;
+    read_status(busy, entries);
+    if (!busy) fail("STATUS.busy clear before the last records of the case");
+    refuse_round_change("while disabled and busy");
+    read_status(busy, entries);
+    if (!busy) fail("STATUS.busy fell before the refused writes were checked");
+  endtask
+
+  // Stream a whole case with round as given, then wait until idle
+  task automatic round_case(input string name, input bit round, input logic [31:0] start_value);
+    case_round = round;
+    load_case(name);
+    if (!case_clean) fail($sformatf("case %0s: segments are not whole", name));
+    $display("[%0t] case %0s with CTRL.round %0d", $realtime, name, round);
+    program_case(1'b0);
+    start_whole_case(CHECK_EXACT);
+    write_register(CTRL, start_value);
+    while (stream_next - stream_base < SEGMENT_BEATS / 2) @(negedge clk);
+    refuse_round_change("while enabled and streaming");
+    write_register(CTRL, start_value);
+    refuse_round_while_busy();
+    wait_stream(20000);
+    wait_idle({"after case ", name});
+  endtask
+
+  // CTRL.round changed between segments, and refused while enabled or busy
+  task automatic run_round();
+    bit busy;
+    int entries;
+    int segments = 0;
+    watchdog_cycles = 150000;
+    power_up();
+    ready_random(100, 1000, 5, 20);
+    gap_percent = 0;
+
+    // Enabled and idle, with the reset value of round
+    write_register(CTRL, 32'h1);
+    read_status(busy, entries);
+    if (busy) fail("STATUS.busy set before any beat");
+    refuse_round_change("while enabled and idle");
+    write_register(CTRL, 32'h0);
+
+    // Truncation, then rounding set alone while idle, then both bits in one write
+    round_case("rounding", 1'b0, 32'h1);
+    segments += case_segments;
+    write_register(CTRL, 32'h2);
+    expect_register(CTRL, 32'h2, "CTRL.round set while idle");
+    round_case("rounding", 1'b1, 32'h3);
+    segments += case_segments;
+    round_case("fullscale", 1'b1, 32'h3);
+    segments += case_segments;
+    round_case("rounding", 1'b0, 32'h1);
+    segments += case_segments;
+    expect_register(CTRL, 32'h0, "after the last case");
+    expect_register(SEGCNT, 32'(segments), "after the rounding cases");
+
+    // A core reset clears round
+    write_register(CTRL, 32'h2);
+    core_reset_pulse(RESET_NS);
+    repeat (8) @(negedge pclk);
+    expect_register(CTRL, 32'h0, "after rst_n with CTRL.round set");
+    $display("[%0t] rst_n cleared CTRL.round", $realtime);
+  endtask
+
   // Main sequence
   initial begin
     #0.5;
@@ -1796,6 +1887,7 @@
       "reset_both": run_reset_both();
       "config": run_config();
       "reset_input": run_reset_input();
+      "round": run_round();
       default: fail({"unknown test ", test_name});
     endcase
     $display("[%0t] test %0s done after %0d cycles, %0d beats, %0d records, %0d core resets, %0d APB resets",
