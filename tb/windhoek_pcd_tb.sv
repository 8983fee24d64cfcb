// Windhoek-PCD testbench

module windhoek_pcd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Lanes; must match the default of the design
  localparam int LANES = 1;

  localparam int SEGMENT_SAMPLES = 4096;
  localparam int SEGMENT_BEATS = SEGMENT_SAMPLES / LANES;
  localparam int GATES = 32;
  localparam int MAX_LINES = 65536;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_TAGS = 512;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_SEGMENTS = 64;

  // APB clock 0.45% short of 20 ns, so that its phase drifts against clk
  localparam real PCLK_NS = 19.91;
  localparam real RESET_NS = 100.0;

  // Register addresses
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SATCNT = 12'h008;
  localparam logic [11:0] FRAMEERR = 12'h00C;
  localparam logic [11:0] SEGCNT = 12'h010;
  localparam logic [11:0] LEAK = 12'h014;
  localparam logic [11:0] SCODE = 12'h100;
  localparam logic [11:0] WCODE = 12'h180;
  localparam logic [11:0] SWHITE = 12'h200;
  localparam logic [11:0] WWHITE = 12'h240;

  // Register kinds
  localparam int UNMAPPED = 0;
  localparam int READ_WRITE = 1;
  localparam int READ_ONLY = 2;
  localparam int WRITE_CLEARS = 3;

  // APB outcomes
  localparam int DONE = 0;
  localparam int SLVERR = 1;
  localparam int ABORTED = 2;

  // Record checking modes
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_ORDER = 2;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic in_valid;
  logic in_ready;
  logic [32*LANES-1:0] in_data;
  logic in_first;
  logic [15:0] in_tag;
  logic rec_valid;
  logic rec_ready;
  logic [95:0] rec_data;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  windhoek_pcd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_tag     (in_tag),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name;
  string cases_dir;
  int unsigned seed;
  real clk_ns;
  longint watchdog_cycles;

  // Loaded case; bit 48, 96, 16, 44 and 32 mark lines the file did not fill
  string case_name;
  logic [48:0] input_lines [MAX_LINES];
  logic [16:0] tag_lines [MAX_TAGS];
  logic [96:0] expect_strong [MAX_RECORDS];
  logic [96:0] expect_weak [MAX_RECORDS];
  logic [44:0] write_lines [MAX_WRITES];
  logic [32:0] count_lines [4];
  int line_count;
  int beat_count;
  int tag_count;
  int record_count;
  int write_count;
  int case_segments;
  int case_satcnt;
  int case_frameerr;
  bit case_clean;
  int first_beat [MAX_TAGS];

  // Random streams, one per process
  logic [31:0] random_test;
  logic [31:0] random_input;
  logic [31:0] random_record;

  // Core side
  longint cycle;
  realtime core_fall_time;
  realtime clk_negedge_time;
  int core_resets;
  bit core_checks;
  bit quiet_input;
  bit closing;
  bit quiet_records;
  logic in_ready_seen;
  logic rec_valid_seen;
  logic [95:0] rec_data_seen;

  // Input stream
  bit stream_on;
  int stream_base;
  int stream_next;
  int stream_end;
  int stream_tag;
  int gap_percent;
  int gap_max;
  int gap_left;
  longint beats_accepted;
  longint last_beat_cycle;

  // Record stream
  int check_mode;
  int expect_first;
  int expect_count;
  int strong_got;
  int weak_got;
  int segments_done;
  longint last_record_cycle;
  longint records_taken;
  int ready_mode;
  bit ready_state;
  int ready_left;
  int ready_low_max;
  int ready_high_max;
  int ready_long;
  int ready_long_percent;
  int ready_drop_percent;

  // Throughput and latency
  longint segment_first_cycle [MAX_SEGMENTS];
  longint segment_last_cycle [MAX_SEGMENTS];
  longint last_strong_cycle [MAX_SEGMENTS];
  longint worst_latency;

  // APB side
  realtime preset_fall_time;
  realtime pclk_posedge_time;
  int preset_falls;
  bit apb_busy;
  bit apb_checks;
  int apb_length;
  logic [31:0] shadow [160];

  // Random numbers
  function automatic logic [31:0] shift_random(input logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic int unsigned test_random(input int unsigned range);
    random_test = shift_random(random_test);
    return (range == 0) ? random_test : random_test % range;
  endfunction

  function automatic int unsigned input_random(input int unsigned range);
    random_input = shift_random(random_input);
    return (range == 0) ? random_input : random_input % range;
  endfunction

  function automatic int unsigned record_random(input int unsigned range);
    random_record = shift_random(random_record);
    return (range == 0) ? random_record : random_record % range;
  endfunction

  // Failure
  task automatic fail(input string reason);
    $display("[%0t] BENCH FAIL %0s", $realtime, reason);
    $error("%0s", reason);
    $finish;
  endtask

  function automatic string record_text(input logic [95:0] record);
    return $sformatf("tag %04h gate %0d trip %0d centre %0d r1_sat %0d r0_clip %0d white_sat %0d r0 %0d r1_re %0d r1_im %0d",
                     record[95:80], record[79:75], record[74], record[73:69], record[68], record[67], record[66],
                     record[65:44], $signed(record[43:22]), $signed(record[21:0]));
  endfunction

  // Register map
  function automatic int register_kind(input logic [11:0] address);
    logic [9:0] word = address[11:2];
    if (word == 0 || word == 5) return READ_WRITE;
    if (word == 1 || word == 4) return READ_ONLY;
    if (word == 2 || word == 3) return WRITE_CLEARS;
    if (word >= 64 && word < 160) return READ_WRITE;
    return UNMAPPED;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    logic [9:0] word = address[11:2];
    if (word == 0) return 32'h0000_0001;
    if (word == 5) return 32'hFFFF_FFFF;
    if (word >= 64 && word < 128) return 32'h0000_003F;
    if (word >= 128 && word < 160) return 32'h0000_0FFF;
    return 32'h0000_0000;
  endfunction

  function automatic logic [31:0] register_reset(input logic [11:0] address);
    logic [9:0] word = address[11:2];
    if (word >= 128 && word < 160 && (word - 128) % 16 % 5 == 0) return 32'd1024;
    return 32'd0;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    logic [9:0] word = address[11:2];
    case (word)
      0: return "CTRL";
      1: return "STATUS";
      2: return "SATCNT";
      3: return "FRAMEERR";
      4: return "SEGCNT";
      5: return "LEAK";
      default: ;
    endcase
    if (word >= 64 && word < 96) return $sformatf("SCODE[%0d]", word - 64);
    if (word >= 96 && word < 128) return $sformatf("WCODE[%0d]", word - 96);
    if (word >= 128 && word < 144) return $sformatf("SWHITE[%0d][%0d]", (word - 128) / 4, (word - 128) % 4);
    if (word >= 144 && word < 160) return $sformatf("WWHITE[%0d][%0d]", (word - 144) / 4, (word - 144) % 4);
    return $sformatf("unmapped %03h", address);
  endfunction

  function automatic void reset_shadow();
    for (int word = 0; word < 160; word++) shadow[word] = register_reset(12'(word * 4));
  endfunction

  // Case files
  task automatic load_case(input string name);
    string folder = {cases_dir, "/", name, "/"};
    case_name = name;
    for (int i = 0; i < MAX_LINES; i++) input_lines[i] = {1'b1, 48'b0};
    for (int i = 0; i < MAX_TAGS; i++) tag_lines[i] = {1'b1, 16'b0};
    for (int i = 0; i < MAX_RECORDS; i++) begin
      expect_strong[i] = {1'b1, 96'b0};
      expect_weak[i] = {1'b1, 96'b0};
    end
    for (int i = 0; i < MAX_WRITES; i++) write_lines[i] = {1'b1, 44'b0};
    for (int i = 0; i < 4; i++) count_lines[i] = {1'b1, 32'b0};
    $readmemh({folder, "input.hex"}, input_lines);
    $readmemh({folder, "tags.hex"}, tag_lines);
    $readmemh({folder, "expect_strong.hex"}, expect_strong);
    $readmemh({folder, "expect_weak.hex"}, expect_weak);
    $readmemh({folder, "regs.hex"}, write_lines);
    $readmemh({folder, "counts.hex"}, count_lines);

    // Count the lines of each file
    line_count = 0;
    while (line_count < MAX_LINES && input_lines[line_count][48] === 1'b0) line_count++;
    tag_count = 0;
    while (tag_count < MAX_TAGS && tag_lines[tag_count][16] === 1'b0) tag_count++;
    record_count = 0;
    while (record_count < MAX_RECORDS && expect_strong[record_count][96] === 1'b0) record_count++;
    write_count = 0;
    while (write_count < MAX_WRITES && write_lines[write_count][44] === 1'b0
           && write_lines[write_count][43:32] != 12'hFFF) write_count++;
    if (line_count == 0 || tag_count == 0 || record_count == 0 || write_count == 0)
      fail($sformatf("case %0s: a file in %0s is missing or empty", name, folder));
    if (line_count % LANES != 0) fail($sformatf("case %0s: %0d samples are not whole beats", name, line_count));
    for (int i = 0; i < record_count; i++)
      if (expect_weak[i][96] !== 1'b0) fail($sformatf("case %0s: fewer weak than strong records", name));
    if (expect_weak[record_count][96] !== 1'b1) fail($sformatf("case %0s: more weak than strong records", name));
    if (write_lines[write_count][44] !== 1'b0) fail($sformatf("case %0s: regs.hex does not end with address FFF", name));
    for (int i = 0; i < 3; i++)
      if (count_lines[i][32] !== 1'b0) fail($sformatf("case %0s: counts.hex has fewer than three values", name));
    case_segments = count_lines[0][31:0];
    case_satcnt = count_lines[1][31:0];
    case_frameerr = LANES == 1 && count_lines[3][32] === 1'b0 ? count_lines[3][31:0] : count_lines[2][31:0];
    beat_count = line_count / LANES;

    // Find the first beats and judge whether every segment is whole
    begin
      int firsts = 0;
      for (int b = 0; b < beat_count; b++)
        if (input_lines[b * LANES][32]) begin
          if (firsts < MAX_TAGS) first_beat[firsts] = b;
          firsts++;
        end
      if (firsts != tag_count)
        fail($sformatf("case %0s: %0d first beats but %0d tags", name, firsts, tag_count));
      case_clean = (beat_count == SEGMENT_BEATS * tag_count) && (record_count == GATES * tag_count)
                   && (case_segments == tag_count);
      for (int k = 0; k < tag_count && case_clean; k++)
        if (first_beat[k] != k * SEGMENT_BEATS) case_clean = 0;
    end
    if (record_count != GATES * case_segments)
      fail($sformatf("case %0s: %0d records for %0d complete segments", name, record_count, case_segments));
    $display("[%0t] case %0s: %0d beats, %0d segments started, %0d complete, %0d register writes, SATCNT %0d, FRAMEERR %0d, %0s",
             $realtime, name, beat_count, tag_count, case_segments, write_count, case_satcnt, case_frameerr,
             case_clean ? "whole segments only" : "framing faults");
  endtask

  // Beats of the loaded case
  function automatic logic [32*LANES-1:0] beat_data(input int beat);
    logic [32*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++) data[32*lane +: 32] = input_lines[beat * LANES + lane][31:0];
    return data;
  endfunction

  function automatic bit beat_first(input int beat);
    return input_lines[beat * LANES][32];
  endfunction

  // Start values, plusargs and clocks
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_tag = 16'b0;
    in_data = '0;
    rec_ready = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'b0;
    apb_wdata = 32'b0;
    cycle = 0;
    core_fall_time = 0;
    clk_negedge_time = 0;
    core_resets = 0;
    core_checks = 0;
    quiet_input = 0;
    closing = 0;
    quiet_records = 0;
    in_ready_seen = 0;
    rec_valid_seen = 0;
    rec_data_seen = '0;
    stream_on = 0;
    stream_base = 0;
    stream_next = 0;
    stream_end = 0;
    stream_tag = 0;
    gap_percent = 0;
    gap_max = 1;
    gap_left = 0;
    beats_accepted = 0;
    last_beat_cycle = 0;
    check_mode = CHECK_NONE;
    expect_first = 0;
    expect_count = 0;
    strong_got = 0;
    weak_got = 0;
    segments_done = 0;
    last_record_cycle = 0;
    records_taken = 0;
    ready_mode = 0;
    ready_state = 1;
    ready_left = 0;
    ready_low_max = 1;
    ready_high_max = 400;
    ready_long = 1;
    ready_long_percent = 0;
    ready_drop_percent = 0;
    worst_latency = 0;
    preset_fall_time = 0;
    pclk_posedge_time = 0;
    preset_falls = 0;
    apb_busy = 0;
    apb_checks = 0;
    apb_length = 0;
    watchdog_cycles = 100000;
    reset_shadow();

    $timeformat(-9, 1, " ns", 12);

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    clk_ns = 7.692;
    void'($value$plusargs("period_ns=%f", clk_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + test_name[i];
    random_test = 32'h1234_5678 ^ seed;
    random_input = 32'h9E37_79B9 ^ (seed * 3);
    random_record = 32'h7F4A_7C15 ^ (seed * 7);
    if (random_test == 0) random_test = 1;
    if (random_input == 0) random_input = 1;
    if (random_record == 0) random_record = 1;

    // Check the lane count of the bus against the bench's own
    if ($bits(in_data) != 32 * LANES || (LANES != 1 && LANES != 2))
      fail($sformatf("in_data is %0d bits, LANES %0d", $bits(in_data), LANES));

    // Start both clocks, pclk at a phase of its own
    fork
      forever #(clk_ns / 2.0) clk = ~clk;
      begin
        #(1.0 + (test_random(1000) * PCLK_NS / 1000.0));
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // Cycle count and pclk edge time
  always @(posedge clk) cycle = cycle + 1;
  always @(posedge pclk) pclk_posedge_time = $realtime;

  // Watchdog
  always @(posedge clk)
    // Budgets are set for two lanes; one lane takes twice the cycles
    if (cycle * LANES > watchdog_cycles * 2)
      fail($sformatf("watchdog: test %0s still running after %0d cycles", test_name, cycle));

  // Core side, every falling edge of clk
  always @(negedge clk) core_step();

  task automatic core_step();
    bit reset_hit;
    bit accepted;
    bit taken;
    reset_hit = (core_fall_time > clk_negedge_time) || !rst_n;
    clk_negedge_time = $realtime;

    // Check outputs that must stay low
    if (!rst_n || quiet_input)
      if (in_ready !== 1'b0) fail(rst_n ? "in_ready high after a core reset or a dropped segment, before CTRL.enable was set"
                                        : "in_ready high while rst_n is low");
    if (!rst_n || quiet_records)
      if (rec_valid !== 1'b0) fail(rst_n ? "rec_valid high after a core reset with no segment sent"
                                         : "rec_valid high while rst_n is low");
    if (core_checks) begin
      if ($isunknown(in_ready) || $isunknown(rec_valid)) fail("in_ready or rec_valid unknown after reset");
      if (rec_valid === 1'b1 && $isunknown(rec_data)) fail("rec_data unknown with rec_valid");
    end

    // Account the beat and record of the edge just passed
    accepted = !reset_hit && in_valid && in_ready_seen;
    taken = !reset_hit && rec_ready && rec_valid_seen;
    if (accepted) beat_accepted();
    if (taken) record_taken(rec_data_seen);

    // With the input disabled, a segment begun is finished and no other starts
    if (closing && rst_n && !reset_hit) begin
      bit mid_segment = ((stream_next - stream_base) % SEGMENT_BEATS) != 0;
      if (in_ready !== mid_segment)
        fail($sformatf("in_ready %b with CTRL.enable clear, %0d beats into a segment", in_ready,
                       (stream_next - stream_base) % SEGMENT_BEATS));
    end

    // Check that a record not taken is held
    if (!reset_hit && rec_valid_seen && !rec_ready)
      if (rec_valid !== 1'b1 || rec_data !== rec_data_seen)
        fail($sformatf("record not held while rec_ready was low: had %0s, now valid %b %0s",
                       record_text(rec_data_seen), rec_valid, record_text(rec_data)));

    drive_input(accepted);
    drive_ready();
    in_ready_seen = in_ready;
    rec_valid_seen = rec_valid;
    rec_data_seen = rec_data;
  endtask

  // Input beats
  task automatic beat_accepted();
    int relative = stream_next - stream_base;
    int segment = relative / SEGMENT_BEATS;
    beats_accepted++;
    last_beat_cycle = cycle;
    if (case_clean && segment < MAX_SEGMENTS) begin
      if (relative % SEGMENT_BEATS == 0) segment_first_cycle[segment] = cycle;
      if (relative % SEGMENT_BEATS == SEGMENT_BEATS - 1) segment_last_cycle[segment] = cycle;
    end
    if (beat_first(stream_next)) stream_tag++;
    stream_next++;
  endtask

  task automatic drive_input(input bit accepted);
    // Hold a beat until it is taken
    if (stream_on && in_valid && !accepted) return;

    // Leave a gap now and then
    if (gap_left > 0) gap_left--;
    else if (stream_on && gap_percent > 0 && input_random(100) < gap_percent) gap_left = input_random(gap_max);

    if (stream_on && stream_next < stream_end && gap_left == 0) begin
      in_valid = 1'b1;
      in_data = beat_data(stream_next);
      in_first = beat_first(stream_next);
      in_tag = in_first ? tag_lines[stream_tag][15:0] : 16'(input_random(0));
    end else begin
      // Drive noise that the design must ignore
      in_valid = 1'b0;
      for (int lane = 0; lane < LANES; lane++) in_data[32*lane +: 32] = input_random(0);
      in_first = input_random(2);
      in_tag = 16'(input_random(0));
    end
  endtask

  // Record readiness
  task automatic drive_ready();
    case (ready_mode)
      0: rec_ready = 1'b1;
      1: begin
        if (ready_left == 0) begin
          ready_state = !ready_state;
          if (ready_state) ready_left = 1 + record_random(ready_high_max);
          else if (record_random(100) < ready_long_percent) ready_left = ready_long;
          else ready_left = 1 + record_random(ready_low_max);
        end
        ready_left--;
        rec_ready = ready_state && record_random(100) >= ready_drop_percent;
      end
      // Take every record of the stream but its last
      3: rec_ready = (strong_got + weak_got) < 2 * expect_count - 1;
      default: rec_ready = 1'b0;
    endcase
  endtask

  // Records
  task automatic record_taken(input logic [95:0] record);
    bit is_weak = record[74];
    int index = is_weak ? weak_got : strong_got;
    logic [95:0] expected;
    logic [95:0] mask;
    records_taken++;
    last_record_cycle = cycle;
    if (check_mode == CHECK_NONE) return;
    if (index >= expect_count)
      fail($sformatf("case %0s: unexpected %0s record %0d at cycle %0d, after all %0d were received: %0s",
                     case_name, is_weak ? "weak" : "strong", index, cycle, expect_count, record_text(record)));
    if (is_weak && weak_got >= strong_got)
      fail($sformatf("case %0s: weak record %0d at cycle %0d left before the strong record of its gate: %0s",
                     case_name, index, cycle, record_text(record)));
    expected = is_weak ? expect_weak[expect_first + index][95:0] : expect_strong[expect_first + index][95:0];
    mask = (check_mode == CHECK_EXACT) ? {96{1'b1}} : {22'h3FFFFF, 74'b0};
    if ((record & mask) !== (expected & mask))
      fail($sformatf("case %0s: %0s record %0d (file line %0d) at cycle %0d differs in %0s\n  got      %h  %0s\n  expected %h  %0s",
                     case_name, is_weak ? "weak" : "strong", index, expect_first + index + 2, cycle,
                     (check_mode == CHECK_EXACT) ? "value" : "tag, gate or trip",
                     record, record_text(record), expected, record_text(expected)));
    if (is_weak) weak_got++;
    else strong_got++;
    if (!is_weak && strong_got % GATES == 0 && strong_got / GATES <= MAX_SEGMENTS)
      last_strong_cycle[strong_got / GATES - 1] = cycle;

    // Note each finished segment
    while (segments_done < (strong_got < weak_got ? strong_got : weak_got) / GATES) begin
      if (case_clean && check_mode == CHECK_EXACT && segments_done < MAX_SEGMENTS) begin
        longint latency = cycle - segment_last_cycle[segments_done];
        if (latency > worst_latency) worst_latency = latency;
        $display("[%0t] segment %0d (tag %04h): all %0d records match, %0d cycles after its last beat",
                 $realtime, segments_done, expected[95:80], 2 * GATES, latency);
      end else begin
        $display("[%0t] segment %0d (tag %04h): all %0d records %0s", $realtime, segments_done, expected[95:80],
                 2 * GATES, (check_mode == CHECK_EXACT) ? "match" : "in order");
      end
      segments_done++;
    end
  endtask

  // Streams
  task automatic start_stream(input int first_segment, input int segments, input int mode);
    stream_base = first_beat[first_segment];
    stream_next = stream_base;
    stream_end = (first_segment + segments < tag_count) ? first_beat[first_segment + segments] : beat_count;
    stream_tag = first_segment;
    expect_first = GATES * first_segment;
    expect_count = GATES * segments;
    strong_got = 0;
    weak_got = 0;
    segments_done = 0;
    check_mode = mode;
    last_record_cycle = cycle;
    last_beat_cycle = cycle;
    stream_on = 1;
  endtask

  task automatic start_whole_case(input int mode);
    stream_base = 0;
    stream_next = 0;
    stream_end = beat_count;
    stream_tag = 0;
    expect_first = 0;
    expect_count = record_count;
    strong_got = 0;
    weak_got = 0;
    segments_done = 0;
    check_mode = mode;
    last_record_cycle = cycle;
    last_beat_cycle = cycle;
    stream_on = 1;
  endtask

  task automatic stop_stream(input string why);
    if (stream_on)
      $display("[%0t] stream stopped (%0s): %0d of %0d beats sent, %0d strong and %0d weak of %0d records received",
               $realtime, why, stream_next - stream_base, stream_end - stream_base, strong_got, weak_got, expect_count);
    stream_on = 0;
    check_mode = CHECK_NONE;
  endtask

  task automatic wait_stream(input longint idle_limit);
    while (stream_next < stream_end || strong_got < expect_count || weak_got < expect_count) begin
      @(negedge clk);
      if (cycle - last_record_cycle > idle_limit && cycle - last_beat_cycle > idle_limit)
        fail($sformatf("case %0s: nothing moved for %0d cycles: %0d of %0d beats accepted, %0d strong and %0d weak of %0d records",
                       case_name, idle_limit, stream_next - stream_base, stream_end - stream_base,
                       strong_got, weak_got, expect_count));
    end
    // Look for stray records a while longer
    repeat (300) @(negedge clk);
    stream_on = 0;
  endtask

  // APB side, every falling edge of pclk
  always @(negedge pclk) begin
    if (!presetn && (apb_ready !== 1'b0 || apb_slverr !== 1'b0))
      fail("apb_ready or apb_slverr high while presetn is low");
    if (apb_checks && presetn && ($isunknown(apb_ready) || (apb_ready === 1'b1 && $isunknown(apb_slverr))))
      fail("apb_ready or apb_slverr unknown after reset");
  end

  // One APB transfer, set up at once; the caller picks the moment
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int outcome, output int length);
    int falls;
    logic ready_seen;
    logic error_seen;
    logic [31:0] data_seen;
    apb_busy = 1;
    while (!presetn) @(negedge pclk);
    falls = preset_falls;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : test_random(0);
    length = 1;
    rdata = 32'b0;

    // Enter the access phase after the setup edge
    @(posedge pclk);
    @(negedge pclk);
    if (preset_falls != falls) begin
      outcome = ABORTED;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_busy = 0;
      return;
    end
    apb_enable = 1'b1;
    forever begin
      ready_seen = apb_ready;
      error_seen = apb_slverr;
      data_seen = apb_rdata;
      @(negedge pclk);
      length++;
      if (preset_falls != falls) begin
        // The transfer ended only if its last edge came before presetn fell
        if (ready_seen === 1'b1 && preset_fall_time > pclk_posedge_time) begin
          outcome = error_seen ? SLVERR : DONE;
          rdata = data_seen;
        end else outcome = ABORTED;
        break;
      end
      if (ready_seen === 1'b1) begin
        if ($isunknown(error_seen) || (!write && !error_seen && $isunknown(data_seen)))
          fail($sformatf("APB %0s of %0s ended with unknown apb_slverr or apb_rdata",
                         write ? "write" : "read", register_name(address)));
        outcome = error_seen ? SLVERR : DONE;
        rdata = data_seen;
        break;
      end
      if (length > 400) fail($sformatf("APB %0s of %0s did not end in 400 pclk cycles",
                                       write ? "write" : "read", register_name(address)));
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_busy = 0;
  endtask

  // Register accesses
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int outcome);
    int length;
    @(negedge pclk);
    apb_transfer(write, address, wdata, rdata, outcome, length);
    if (outcome == DONE || outcome == SLVERR)
      if (length > apb_length) apb_length = length;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int outcome;
    if (address[11:2] == 0 && data[0]) begin
      quiet_input = 0;
      closing = 0;
      quiet_records = 0;
    end
    apb_access(1'b1, address, data, rdata, outcome);
    if (outcome != DONE)
      fail($sformatf("write of %08h to %0s ended with %0s", data, register_name(address),
                     outcome == SLVERR ? "apb_slverr" : "no response"));
    if (register_kind(address) == READ_WRITE) shadow[address[11:2]] = data & register_mask(address);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int outcome;
    apb_access(1'b0, address, 32'b0, data, outcome);
    if (outcome != DONE)
      fail($sformatf("read of %0s ended with %0s", register_name(address), outcome == SLVERR ? "apb_slverr" : "no response"));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string why);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%0s: %0s reads %08h, expected %08h", why, register_name(address), data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    int outcome;
    apb_access(write, address, wdata, rdata, outcome);
    if (outcome != SLVERR)
      fail($sformatf("%0s of %0s ended without apb_slverr", write ? "write" : "read", register_name(address)));
  endtask

  task automatic read_status(output bit busy, output int entries);
    logic [31:0] data;
    read_register(STATUS, data);
    if ((data & 32'hFFFF_FF0E) != 0) fail($sformatf("STATUS reads %08h: unused bits set", data));
    busy = data[0];
    entries = data[7:4];
    if (entries > 8) fail($sformatf("STATUS.entries is %0d, more than 8", entries));
  endtask

  task automatic wait_idle(input string why);
    bit busy;
    int entries;
    for (int i = 0; i < 50; i++) begin
      read_status(busy, entries);
      if (!busy && entries == 0) return;
    end
    fail($sformatf("%0s: STATUS still busy %0d with %0d entries", why, busy, entries));
  endtask

  task automatic check_all_registers(input string why);
    for (int word = 0; word < 160; word++) begin
      logic [11:0] address = 12'(word * 4);
      if (register_kind(address) == READ_WRITE) expect_register(address, shadow[word], why);
    end
  endtask

  task automatic check_counters(input int segments, input int satcnt, input int frameerr, input string why);
    expect_register(SEGCNT, 32'(segments % 65536), why);
    expect_register(SATCNT, 32'(satcnt > 65535 ? 65535 : satcnt), why);
    expect_register(FRAMEERR, 32'(frameerr > 65535 ? 65535 : frameerr), why);
  endtask

  // Write a case's configuration, optionally without its final CTRL.enable
  task automatic program_case(input bit enable);
    for (int i = 0; i < write_count; i++) begin
      logic [11:0] address = write_lines[i][43:32];
      if (address[11:2] != 0 || enable) write_register(address, write_lines[i][31:0]);
    end
  endtask

  task automatic restore_defaults();
    for (int word = 0; word < 160; word++) begin
      logic [11:0] address = 12'(word * 4);
      if (register_kind(address) == READ_WRITE) write_register(address, register_reset(address));
    end
  endtask

  // Resets
  task automatic core_reset_pulse(input realtime length);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    core_resets++;
    quiet_input = 1;
    closing = 0;
    quiet_records = 1;
    stop_stream("rst_n asserted");
    #0.001;
    if (core_checks && (in_ready !== 1'b0 || rec_valid !== 1'b0))
      fail("in_ready or rec_valid not low at once when rst_n fell");
    #(length - 0.001);
    rst_n = 1'b1;
    reset_shadow();
  endtask

  task automatic apb_reset_pulse(input realtime length);
    presetn = 1'b0;
    preset_fall_time = $realtime;
    preset_falls++;
    #0.001;
    if (apb_checks && (apb_ready !== 1'b0 || apb_slverr !== 1'b0))
      fail("apb_ready or apb_slverr not low at once when presetn fell");
    #(length - 0.001);
    presetn = 1'b1;
  endtask

  // Start both resets before the first clock edge, then check the idle outputs
  // From a random start a reset net may already be low, so the outputs are
  // judged only once a clock edge has passed inside the reset.
  task automatic power_up();
    fork
      core_reset_pulse(RESET_NS + test_random(100));
      apb_reset_pulse(RESET_NS + test_random(100));
    join
    core_checks = 1;
    apb_checks = 1;
    repeat (4) @(negedge pclk);
    $display("[%0t] out of reset, clk %0.3f ns, pclk %0.3f ns, seed %0d", $realtime, clk_ns, PCLK_NS, seed);
  endtask

  // Measure how long an access takes while idle
  task automatic measure_apb();
    logic [31:0] data;
    for (int i = 0; i < 4; i++) read_register(STATUS, data);
    $display("[%0t] an APB access takes up to %0d pclk cycles", $realtime, apb_length);
  endtask

  // Random record backpressure
  task automatic ready_random(input int low_max, input int long_low, input int long_percent, input int drop_percent);
    ready_low_max = low_max;
    ready_high_max = 400;
    ready_long = long_low;
    ready_long_percent = long_percent;
    ready_drop_percent = drop_percent;
    ready_left = 0;
    ready_mode = 1;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained workload with throughput and latency figures
  task automatic run_workload();
    longint segment_cycles = 0;
    watchdog_cycles = 40000;
    load_case("weather");
    if (!case_clean || tag_count < 4) fail("case weather: needs at least four whole segments");
    power_up();
    ready_mode = 0;
    gap_percent = 0;
    program_case(1'b0);
    start_stream(0, tag_count, CHECK_EXACT);
    write_register(CTRL, 32'h1);
    wait_stream(6000);
    check_counters(case_segments, case_satcnt, case_frameerr, "after the weather case");
    wait_idle("after the weather case");

    // Steady state from the third segment on
    for (int k = 2; k + 1 < tag_count; k++)
      if (segment_first_cycle[k + 1] - segment_first_cycle[k] > segment_cycles)
        segment_cycles = segment_first_cycle[k + 1] - segment_first_cycle[k];
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE segment_cycles %0d", segment_cycles);
    $display("FIGURE latency_cycles %0d", worst_latency);

    // The first beat of segment m+2 takes the strong half, and its tag, of
    // segment m. Report how long before m's last strong record that happens.
    begin
      longint lead = 0;
      for (int k = 0; k + 2 < tag_count; k++)
        if (k == 0 || last_strong_cycle[k] - segment_first_cycle[k + 2] < lead)
          lead = last_strong_cycle[k] - segment_first_cycle[k + 2];
      $display("[%0t] the tag of segment m+2 reaches the strong half at least %0d cycles before the last strong record of m leaves",
               $realtime, lead);
    end
    if (segment_cycles * LANES > 4096)
      fail($sformatf("throughput: %0d cycles per segment at %0d lanes, limit %0d", segment_cycles, LANES, 4096 / LANES));
    if (worst_latency * LANES > 8600)
      fail($sformatf("latency: %0d cycles at %0d lanes, limit %0d", worst_latency, LANES, 8600 / LANES));
  endtask

  // Long and random rec_ready low periods, input gaps and CTRL.enable toggles
  task automatic run_backpressure();
    watchdog_cycles = 120000;
    load_case("weather");
    if (!case_clean) fail("case weather: segments are not whole");
    power_up();
    ready_random(300, 6000, 3, 30);
    gap_percent = 5;
    gap_max = 40;
    program_case(1'b0);
    start_stream(0, tag_count, CHECK_EXACT);
    write_register(CTRL, 32'h1);
    fork
      wait_stream(20000);
      begin
        // Clear and set CTRL.enable while beats flow
        for (int i = 0; i < 3; i++) begin
          logic [31:0] rdata;
          int outcome;
          repeat (1000 + test_random(2500)) @(negedge clk);
          if (stream_next >= stream_end) break;
          apb_access(1'b1, CTRL, 32'h0, rdata, outcome);
          if (outcome != DONE) fail("write of 0 to CTRL ended with apb_slverr");
          closing = 1;
          $display("[%0t] CTRL.enable cleared after %0d beats", $realtime, stream_next - stream_base);
          repeat (50 + test_random(1500)) @(negedge clk);
          write_register(CTRL, 32'h1);
          $display("[%0t] CTRL.enable set again", $realtime);
        end
      end
    join
    check_counters(case_segments, case_satcnt, case_frameerr, "after the weather case");
    wait_idle("after the weather case");

    // Take a record about every 32 cycles, so that the FIFO stays nearly full
    // and each pass reserves its entries at cycles the bench chooses
    $display("[%0t] three segments with the record FIFO kept nearly full", $realtime);
    ready_random(100, 1, 0, 0);
    ready_high_max = 2;
    gap_percent = 0;
    start_stream(tag_count - 3, 3, CHECK_EXACT);
    wait_stream(20000);
    expect_register(SEGCNT, 32'(case_segments + 3), "after three more segments");
    wait_idle("after three more segments");
  endtask

  // Registers, then a configuration change between cases
  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] pattern [160];
    logic [11:0] unmapped [$];
    int segments = 0;
    bit busy;
    int entries;
    watchdog_cycles = 150000;
    power_up();

    // Check every reset value
    $display("[%0t] reset values", $realtime);
    for (int word = 0; word < 160; word++) begin
      logic [11:0] address = 12'(word * 4);
      if (register_kind(address) != UNMAPPED) expect_register(address, register_reset(address), "reset value");
    end

    // Check that unlisted addresses answer apb_slverr on reads
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h0FC, 12'h280, 12'h284, 12'h2FC,
                 12'h300, 12'h400, 12'h800, 12'hFFC};
    for (int i = 0; i < 4; i++) begin
      unmapped.push_back(12'((test_random(1024 - 160) + 160) * 4));
      unmapped.push_back(12'((test_random(64 - 6) + 6) * 4));
    end
    $display("[%0t] %0d unmapped addresses", $realtime, unmapped.size());
    foreach (unmapped[i]) expect_error(1'b0, unmapped[i], 32'b0);

    // Write every RW field with a pattern and its complement
    for (int pass = 0; pass < 2; pass++) begin
      $display("[%0t] read-write fields, pass %0d", $realtime, pass);
      for (int word = 0; word < 160; word++) begin
        logic [11:0] address = 12'(word * 4);
        if (register_kind(address) == READ_WRITE) begin
          if (pass == 0) pattern[word] = test_random(0);
          else pattern[word] = ~pattern[word];
          // CTRL.enable stays low while no stream runs
          if (word == 0) pattern[word][0] = 1'b0;
          write_register(address, pattern[word]);
        end
      end
      check_all_registers("read-write field");
    end
    write_register(CTRL, 32'hFFFF_FFFF);
    expect_register(CTRL, 32'h1, "CTRL with every bit written");
    write_register(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h0, "CTRL with all but enable written");

    // Address bits 1:0 are ignored
    write_register(12'(LEAK + 3), 32'hA5C3_0F96);
    expect_register(12'(LEAK + 1), 32'hA5C3_0F96, "LEAK through address bits 1:0");
    expect_register(12'(LEAK + 2), 32'hA5C3_0F96, "LEAK through address bits 1:0");

    // Writes to read-only and unmapped addresses answer apb_slverr and change nothing
    $display("[%0t] writes to read-only and unmapped addresses", $realtime);
    expect_error(1'b1, STATUS, 32'hFFFF_FFFF);
    expect_error(1'b1, SEGCNT, 32'hFFFF_FFFF);
    foreach (unmapped[i]) expect_error(1'b1, unmapped[i], test_random(0));
    check_all_registers("after writes to read-only and unmapped addresses");
    expect_register(STATUS, 32'h0, "STATUS after a write");
    expect_register(SEGCNT, 32'h0, "SEGCNT after a write");

    // Count framing faults and cohere saturations with a made-up segment
    // Pulse 0 saturates at phase 8; the others take every even phase
    $display("[%0t] FRAMEERR and SATCNT with a made-up segment", $realtime);
    restore_defaults();
    for (int p = 0; p < 32; p++) write_register(SCODE + 12'(4 * p), p == 0 ? 32'd8 : 32'(2 * p));
    build_saturating_case();
    start_whole_case(CHECK_ORDER);
    ready_random(200, 3000, 10, 10);
    write_register(CTRL, 32'h1);
    busy = 0;
    for (int i = 0; !busy; i++) begin
      read_status(busy, entries);
      if (i > 100) fail("STATUS.busy never rose during the made-up segment");
    end
    wait_stream(10000);
    segments++;
    check_counters(segments, 2 * 64, 3, "after the made-up segment");
    wait_idle("after the made-up segment");
    write_register(SATCNT, test_random(0));
    write_register(FRAMEERR, test_random(0));
    check_counters(segments, 0, 0, "after writes to SATCNT and FRAMEERR");

    // Run weather, then change to config2 while idle
    $display("[%0t] configuration change between cases", $realtime);
    write_register(CTRL, 32'h0);
    restore_defaults();
    load_case("weather");
    if (!case_clean) fail("case weather: segments are not whole");
    program_case(1'b1);
    start_stream(0, 2, CHECK_EXACT);
    wait_stream(20000);
    segments += 2;
    wait_idle("after two weather segments");
    write_register(CTRL, 32'h0);
    restore_defaults();
    load_case("config2");
    program_case(1'b0);
    start_whole_case(CHECK_EXACT);
    write_register(CTRL, 32'h1);
    wait_stream(20000);
    segments += case_segments;
    wait_idle("after config2");
    expect_register(SEGCNT, 32'(segments), "after config2");
    check_all_registers("configuration after config2");
  endtask

  // A segment with saturating samples on pulse 0, behind three framing faults
  task automatic build_saturating_case();
    case_name = "made-up";
    line_count = LANES * (3 + SEGMENT_BEATS);
    beat_count = 3 + SEGMENT_BEATS;
    for (int i = 0; i < line_count; i++) begin
      logic [31:0] sample;
      int n = i - 3 * LANES;
      if (n >= 0 && n < 128) sample = {16'sd32767, 16'sd32767};
      else sample = {16'(test_random(4096)) - 16'd2048, 16'(test_random(4096)) - 16'd2048};
      input_lines[i] = {1'b0, 15'b0, n == 0, sample};
    end
    tag_lines[0] = {1'b0, 16'hC0DE};
    tag_count = 1;
    first_beat[0] = 3;
    record_count = GATES;
    for (int g = 0; g < GATES; g++) begin
      expect_strong[g] = {1'b0, 16'hC0DE, 5'(g), 1'b0, 74'b0};
      expect_weak[g] = {1'b0, 16'hC0DE, 5'(g), 1'b1, 74'b0};
    end
    case_clean = 0;
  endtask

  // The record FIFO fills while rec_ready is low from the start
  task automatic run_fifo();
    bit busy;
    int entries;
    longint stalled;
    watchdog_cycles = 60000;
    load_case("weather");
    if (!case_clean || tag_count < 3) fail("case weather: needs three whole segments");
    power_up();
    ready_mode = 2;
    gap_percent = 0;
    program_case(1'b0);
    start_stream(0, tag_count, CHECK_EXACT);
    write_register(CTRL, 32'h1);

    // Wait until beats stop
    stalled = 0;
    while (stalled < 3000) begin
      longint prior = beats_accepted;
      @(negedge clk);
      stalled = (beats_accepted == prior) ? stalled + 1 : 0;
      if (cycle > 20000) fail("beats never stopped with rec_ready low");
    end
    $display("[%0t] beats stopped after %0d of %0d, rec_valid %b", $realtime, stream_next - stream_base,
             stream_end - stream_base, rec_valid);
    if (stream_next - stream_base != 2 * SEGMENT_BEATS)
      fail($sformatf("with rec_ready low the design took %0d beats, expected two segments (%0d)",
                     stream_next - stream_base, 2 * SEGMENT_BEATS));
    if (rec_valid !== 1'b1) fail("rec_valid low with records waiting");
    for (int i = 0; i < 3; i++) begin
      read_status(busy, entries);
      if (!busy || entries != 8) fail($sformatf("STATUS busy %0d entries %0d with the record FIFO full, expected 1 and 8",
                                                busy, entries));
    end
    $display("[%0t] STATUS busy 1 entries 8; releasing rec_ready", $realtime);
    ready_random(100, 1, 0, 50);
    repeat (200) @(negedge clk);
    ready_mode = 0;
    wait_stream(8000);
    check_counters(case_segments, case_satcnt, case_frameerr, "after the weather case");
    wait_idle("after the weather case");
  endtask

  // A case checked with its counters, then the write-clears
  task automatic run_case(input string name);
    watchdog_cycles = 120000;
    load_case(name);
    power_up();
    ready_random(100, 2000, 2, 20);
    gap_percent = 3;
    gap_max = 8;
    program_case(1'b0);
    start_whole_case(CHECK_EXACT);
    write_register(CTRL, 32'h1);
    wait_stream(12000);
    check_counters(case_segments, case_satcnt, case_frameerr, {"after case ", name});
    wait_idle({"after case ", name});
    check_counters(case_segments, case_satcnt, case_frameerr, "on a second read");
    write_register(SATCNT, 32'h0);
    write_register(FRAMEERR, 32'hFFFF_FFFF);
    check_counters(case_segments, 0, 0, "after writes to SATCNT and FRAMEERR");
  endtask

  // FRAMEERR stops at FFFF after that many beats without a segment
  task automatic run_framing();
    run_case("framing");
    watchdog_cycles = cycle + 90000;
    $display("[%0t] %0d beats without in_first", $realtime, 2 * (MAX_LINES / LANES));
    case_name = "made-up";
    beat_count = MAX_LINES / LANES;
    line_count = MAX_LINES;
    // Keep samples small so that no cohere can saturate
    for (int i = 0; i < line_count; i++)
      input_lines[i] = {17'b0, 16'(test_random(16384)) - 16'd8192, 16'(test_random(16384)) - 16'd8192};
    tag_count = 0;
    record_count = 0;
    case_clean = 0;
    ready_mode = 0;
    gap_percent = 0;
    for (int pass = 0; pass < 2; pass++) begin
      start_whole_case(CHECK_EXACT);
      wait_stream(1000);
    end
    check_counters(case_segments, 0, 65535, "after 65536 framing faults");
  endtask

  // SATCNT stops at FFFF after sixteen segments that saturate every sample
  task automatic run_fullscale();
    int segments = MAX_LINES / SEGMENT_SAMPLES;
    run_case("fullscale");
    watchdog_cycles = cycle + 60000;
    $display("[%0t] %0d segments that saturate every sample", $realtime, segments);
    case_name = "made-up";
    line_count = MAX_LINES;
    beat_count = MAX_LINES / LANES;
    for (int i = 0; i < line_count; i++)
      input_lines[i] = {16'b0, i % SEGMENT_SAMPLES == 0, 16'sd32767, 16'sd32767};
    tag_count = segments;
    record_count = GATES * segments;
    for (int k = 0; k < segments; k++) begin
      tag_lines[k] = {1'b0, 16'(test_random(0))};
      first_beat[k] = k * SEGMENT_BEATS;
      for (int g = 0; g < GATES; g++) begin
        expect_strong[GATES * k + g] = {1'b0, tag_lines[k][15:0], 5'(g), 1'b0, 74'b0};
        expect_weak[GATES * k + g] = {1'b0, tag_lines[k][15:0], 5'(g), 1'b1, 74'b0};
      end
    end
    case_clean = 0;
    // Every odd phase saturates a sample of full scale on both axes
    write_register(CTRL, 32'h0);
    for (int p = 0; p < 32; p++) write_register(SCODE + 12'(4 * p), 32'(2 * p + 1));
    for (int p = 0; p < 32; p++) write_register(WCODE + 12'(4 * p), 32'd0);
    ready_mode = 0;
    gap_percent = 0;
    start_whole_case(CHECK_ORDER);
    write_register(CTRL, 32'h1);
    wait_stream(8000);
    check_counters(case_segments + segments, 65535, 0, "after 65536 saturated samples");
  endtask

  //--------------------------------------------------------------------------
  // Reset runs
  //--------------------------------------------------------------------------

  // Let the stream set up after a reset run with the reset configuration
  task automatic restart_traffic();
    ready_random(200, 1500, 5, 20);
    write_register(CTRL, 32'h1);
    repeat (1500 + test_random(3500)) @(negedge clk);
  endtask

  // Check the registers a core reset returns, with one written value allowed
  task automatic check_after_core_reset(input string why);
    check_counters(0, 0, 0, why);
    expect_register(CTRL, shadow[0], why);
    expect_register(STATUS, 32'h0, why);
    expect_register(LEAK, shadow[5], why);
    expect_register(SCODE + 12'd20, shadow[64 + 5], why);
    expect_register(SWHITE, shadow[128], why);
  endtask

  // Program a case again and compare two of its segments
  task automatic final_segments(input string why);
    int first = test_random(tag_count - 1);
    $display("[%0t] %0s: segments %0d and %0d of %0s", $realtime, why, first, first + 1, case_name);
    program_case(1'b0);
    start_stream(first, 2, CHECK_EXACT);
    ready_random(100, 1000, 5, 20);
    write_register(CTRL, 32'h1);
    wait_stream(12000);
    expect_register(SEGCNT, 32'd2, why);
    wait_idle(why);
  endtask

  // rst_n alone, once in every cycle of an APB transfer
  task automatic run_reset_core();
    int cycles;
    watchdog_cycles = 150000;
    load_case("weather");
    if (!case_clean) fail("case weather: segments are not whole");
    power_up();
    measure_apb();
    cycles = apb_length + 2;
    program_case(1'b0);
    start_stream(0, tag_count, CHECK_EXACT);
    ready_random(200, 1500, 5, 20);
    write_register(CTRL, 32'h1);
    repeat (2000 + test_random(4000)) @(negedge clk);
    for (int offset = 0; offset < cycles; offset++) begin
      core_reset_in_transfer(offset);
      if (offset + 1 < cycles) restart_traffic();
    end

    // Reset once more with a write inside the reset, then read every register
    #(test_random(1000) * 0.1);
    fork
      core_reset_pulse(RESET_NS);
      begin
        logic [31:0] rdata;
        int outcome;
        int length;
        @(negedge pclk);
        apb_transfer(1'b1, LEAK, 32'h5A5A_A5A5, rdata, outcome, length);
        if (outcome != SLVERR) fail("a write that started while rst_n was low ended without apb_slverr");
      end
    join
    repeat (8) @(negedge pclk);
    check_all_registers("reset value after rst_n");
    check_after_core_reset("after rst_n");
    final_segments("after rst_n");
  endtask

  // One core reset that starts a given number of pclk cycles into a transfer
  task automatic core_reset_in_transfer(input int offset);
    bit write = offset % 2 == 0;
    logic [11:0] target = write ? LEAK : (offset % 4 == 1 ? LEAK : STATUS);
    logic [31:0] value = test_random(0);
    logic [31:0] prior = shadow[target[11:2]];
    logic [31:0] rdata;
    int outcome;
    int length;
    logic [11:0] after_target = SCODE + 12'd20;
    logic [31:0] after_value = 32'(1 + test_random(63));
    int after_outcome;
    realtime rise;
    $display("[%0t] rst_n in pclk cycle %0d of a %0s of %0s", $realtime, offset, write ? "write" : "read",
             register_name(target));
    fork
      begin
        @(negedge pclk);
        apb_transfer(write, target, value, rdata, outcome, length);
      end
      begin
        logic [31:0] after_data;
        @(negedge pclk);
        #(offset * PCLK_NS + (1 + test_random(98)) * PCLK_NS / 100.0);
        core_reset_pulse(RESET_NS);
        rise = $realtime;

        // Offer a beat and an access in the first cycle after the reset ends
        start_stream(test_random(tag_count - 1), 2, CHECK_ORDER);
        wait (!apb_busy);
        if ($realtime - rise > 0.5) $display("[%0t] the transfer ended %0.1f ns after rst_n rose", $realtime, $realtime - rise);
        apb_transfer(offset % 3 != 2, after_target, after_value, after_data, after_outcome, length);
        if (offset % 3 == 2 && after_outcome == DONE && after_data !== shadow[after_target[11:2]])
          fail($sformatf("read of %0s just after rst_n gave %08h, expected the reset value %08h",
                         register_name(after_target), after_data, shadow[after_target[11:2]]));
        if (offset % 3 != 2 && after_outcome == DONE) shadow[after_target[11:2]] = after_value;
      end
    join
    $display("[%0t] transfer ended with %0s, the one after reset with %0s", $realtime,
             outcome == DONE ? "no error" : "apb_slverr", after_outcome == DONE ? "no error" : "apb_slverr");

    // A read that ended without error saw the value from before the reset
    if (!write && outcome == DONE && target == LEAK && rdata !== prior)
      fail($sformatf("read of LEAK across rst_n gave %08h, expected %08h", rdata, prior));
    if (!write && outcome == DONE && target == STATUS && (rdata & 32'hFFFF_FF0E) != 0)
      fail($sformatf("read of STATUS across rst_n gave %08h", rdata));

    // Let the five-cycle window pass, then check the reset values
    repeat (6) @(negedge pclk);
    check_after_core_reset("after rst_n in a transfer");
  endtask

  // presetn alone: in traffic, with transfers cut in every cycle; then writes cut while idle
  task automatic run_reset_apb();
    int cycles;
    int segments;
    logic [31:0] old_value;
    watchdog_cycles = 150000;
    load_case("weather");
    if (!case_clean) fail("case weather: segments are not whole");
    power_up();
    measure_apb();
    cycles = apb_length + 2;
    program_case(1'b0);
    start_stream(0, tag_count, CHECK_EXACT);
    ready_random(200, 1500, 5, 20);
    gap_percent = 3;
    gap_max = 20;
    write_register(CTRL, 32'h1);
    fork
      wait_stream(12000);
      for (int offset = 0; offset < cycles; offset++) begin
        repeat (200 + test_random(800)) @(negedge pclk);
        apb_reset_in_transfer(offset, 1'b0);
      end
    join
    segments = tag_count;
    check_counters(segments, case_satcnt, case_frameerr, "after presetn in traffic");
    wait_idle("after presetn in traffic");

    // Cut writes of LEAK while idle and disabled
    write_register(CTRL, 32'h0);
    old_value = shadow[5];
    for (int offset = 0; offset < cycles; offset++) apb_reset_in_transfer(offset, 1'b1);
    write_register(LEAK, old_value);
    check_all_registers("after presetn in writes");

    // The stream still matches
    start_stream(tag_count - 1, 1, CHECK_EXACT);
    ready_mode = 0;
    write_register(CTRL, 32'h1);
    wait_stream(12000);
    expect_register(SEGCNT, 32'(segments + 1), "after presetn");
  endtask

  // One presetn pulse that starts a given number of pclk cycles into a transfer
  task automatic apb_reset_in_transfer(input int offset, input bit idle);
    int choice = idle ? 5 : offset % 5;
    bit write = choice >= 3;
    logic [11:0] target;
    logic [31:0] value;
    logic [31:0] rdata;
    int outcome;
    int length;
    logic [31:0] after_data;
    int after_outcome;
    logic [31:0] before_leak = shadow[5];
    case (choice)
      0: target = LEAK;
      1: target = STATUS;
      2: target = SEGCNT;
      3: target = FRAMEERR;
      4: target = STATUS;
      default: target = LEAK;
    endcase
    value = idle ? ~before_leak : test_random(0);
    fork
      begin
        @(negedge pclk);
        apb_transfer(write, target, value, rdata, outcome, length);
      end
      begin
        @(negedge pclk);
        #(offset * PCLK_NS + (1 + test_random(98)) * PCLK_NS / 100.0);
        apb_reset_pulse(RESET_NS);

        // Access in the first cycle after the reset ends
        wait (!apb_busy);
        apb_transfer(1'b0, LEAK, 32'b0, after_data, after_outcome, length);
      end
    join
    $display("[%0t] presetn in pclk cycle %0d of a %0s of %0s: %0s%0s", $realtime, offset, write ? "write" : "read",
             register_name(target), outcome == DONE ? "ended" : (outcome == SLVERR ? "apb_slverr" : "cut"),
             !idle ? ", in traffic" : (after_data === value ? ", written" : ", not written"));
    if (after_outcome != DONE) fail("the read of LEAK just after presetn did not end cleanly");

    // Check what the cut transfer did
    if (outcome != ABORTED) begin
      if (choice == 0 && (outcome != DONE || rdata !== before_leak))
        fail($sformatf("read of LEAK before presetn gave %08h with %0d", rdata, outcome));
      if ((choice == 1 || choice == 2) && outcome != DONE) fail("read before presetn ended with apb_slverr");
      if (choice == 1 && (rdata & 32'hFFFF_FF0E) != 0) fail($sformatf("STATUS reads %08h", rdata));
      if (choice == 3 && outcome != DONE) fail("write of FRAMEERR before presetn ended with apb_slverr");
      if (choice == 4 && outcome != SLVERR) fail("write of STATUS before presetn ended without apb_slverr");
      if (choice == 5 && outcome != DONE) fail("write of LEAK before presetn ended with apb_slverr");
    end
    if (idle) begin
      // The write happened whole or not at all
      if (outcome == DONE && after_data !== value)
        fail($sformatf("LEAK reads %08h after a write of %08h that ended", after_data, value));
      if (after_data !== value && after_data !== before_leak)
        fail($sformatf("LEAK reads %08h after a write of %08h cut by presetn, was %08h", after_data, value, before_leak));
      shadow[5] = after_data;
      expect_register(CTRL, shadow[0], "after presetn in a write");
    end else if (after_data !== before_leak) begin
      fail($sformatf("LEAK reads %08h after presetn, expected %08h", after_data, before_leak));
    end
  endtask

  // Both resets, together and overlapping in either order
  task automatic run_reset_both();
    int cycles;
    watchdog_cycles = 150000;
    load_case("weather");
    if (!case_clean) fail("case weather: segments are not whole");
    power_up();
    measure_apb();
    cycles = apb_length + 2;
    program_case(1'b0);
    start_stream(0, tag_count, CHECK_EXACT);
    ready_random(200, 1500, 5, 20);
    write_register(CTRL, 32'h1);
    repeat (2000 + test_random(4000)) @(negedge clk);
    for (int offset = 0; offset < cycles; offset++) begin
      both_resets_in_transfer(offset, offset % 3);
      if (offset + 1 < cycles) restart_traffic();
    end
    #(test_random(1000) * 0.1);
    fork
      core_reset_pulse(RESET_NS);
      apb_reset_pulse(RESET_NS);
    join
    repeat (8) @(negedge pclk);
    check_all_registers("reset value after both resets");
    check_after_core_reset("after both resets");
    final_segments("after both resets");
  endtask

  task automatic both_resets_in_transfer(input int offset, input int order);
    bit write = offset % 2 == 0;
    logic [31:0] value = test_random(0);
    logic [31:0] prior = shadow[5];
    logic [31:0] rdata;
    int outcome;
    int length;
    logic [11:0] after_target = SCODE + 12'd20;
    logic [31:0] after_value = 32'(1 + test_random(63));
    logic [31:0] after_data;
    int after_outcome;
    realtime apart = test_random(1500) * 0.1;
    fork
      begin
        @(negedge pclk);
        apb_transfer(write, LEAK, value, rdata, outcome, length);
      end
      begin
        @(negedge pclk);
        #(offset * PCLK_NS + (1 + test_random(98)) * PCLK_NS / 100.0);
        case (order)
          0: fork
               core_reset_pulse(RESET_NS);
               apb_reset_pulse(RESET_NS);
             join
          1: fork
               core_reset_pulse(RESET_NS + test_random(500) * 0.1);
               begin #(apart); apb_reset_pulse(RESET_NS); end
             join
          default: fork
               apb_reset_pulse(RESET_NS + test_random(500) * 0.1);
               begin #(apart); core_reset_pulse(RESET_NS); end
             join
        endcase

        // Offer a beat and an access in the first cycle after both resets end
        start_stream(test_random(tag_count - 1), 2, CHECK_ORDER);
        wait (!apb_busy);
        apb_transfer(1'b1, after_target, after_value, after_data, after_outcome, length);
        if (after_outcome == DONE) shadow[after_target[11:2]] = after_value;
      end
    join
    $display("[%0t] both resets (%0s) in pclk cycle %0d of a %0s of LEAK: %0s, the write after reset %0s", $realtime,
             order == 0 ? "together" : (order == 1 ? "rst_n first" : "presetn first"), offset,
             write ? "write" : "read", outcome == DONE ? "ended" : (outcome == SLVERR ? "apb_slverr" : "cut"),
             after_outcome == DONE ? "ended" : "apb_slverr");
    if (!write && outcome == DONE && rdata !== prior)
      fail($sformatf("read of LEAK across both resets gave %08h, expected %08h", rdata, prior));
    repeat (6) @(negedge pclk);
    check_after_core_reset("after both resets in a transfer");
  endtask

  // Table writes that must be refused, each read back unchanged
  task automatic refuse_table_writes(input string why);
    logic [11:0] targets [5];
    targets = '{LEAK, SCODE + 12'(4 * test_random(32)), WCODE + 12'(4 * test_random(32)),
                SWHITE + 12'(4 * test_random(16)), WWHITE + 12'(4 * test_random(16))};
    foreach (targets[i]) begin
      logic [11:0] address = targets[i];
      expect_error(1'b1, address, ~shadow[address[11:2]]);
      expect_register(address, shadow[address[11:2]], {"after a refused write ", why});
    end
    $display("[%0t] table writes %0s: apb_slverr, values unchanged", $realtime, why);
  endtask

  // LEAK write while STATUS.busy falls
  // The last record of a segment is held and released a given number of clk
  // cycles after the write's setup phase begins. The write must take effect
  // exactly when it ends without apb_slverr. The lock is taken to be judged
  // once, within three clk cycles of the pclk edge that starts the access
  // phase, so a record taken by that edge lets the write through and one
  // taken four or more clk cycles after it refuses the write.
  task automatic busy_falls_in_write(input int segment, input int delay, inout int refused_inside,
                                     inout int accepted);
    bit busy;
    int entries;
    int outcome;
    int length;
    longint request_cycle;
    longint end_cycle;
    longint taken_cycle;
    longint limit;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] value;

    // Hold the last record of one segment, with CTRL.enable cleared
    start_stream(segment, 1, CHECK_EXACT);
    ready_mode = 3;
    write_register(CTRL, 32'h1);
    while (stream_next == stream_base) @(negedge clk);
    write_register(CTRL, 32'h0);
    closing = 1;
    limit = cycle + 20000;
    while (strong_got + weak_got < 2 * GATES - 1 || rec_valid !== 1'b1) begin
      @(negedge clk);
      if (cycle > limit) fail($sformatf("segment %0d: the last record never became valid", segment));
    end
    repeat (20) @(negedge clk);
    read_status(busy, entries);
    if (!busy || entries != 1)
      fail($sformatf("STATUS busy %0d entries %0d with one record held, expected 1 and 1", busy, entries));

    // Write LEAK and release the record while the write is under way
    old_value = shadow[LEAK[11:2]];
    new_value = ~old_value;
    request_cycle = 0;
    end_cycle = 0;
    @(negedge pclk);
    fork
      apb_transfer(1'b1, LEAK, new_value, rdata, outcome, length);
      begin
        repeat (delay) @(negedge clk);
        ready_mode = 0;
      end
      begin
        wait (apb_enable === 1'b1);
        @(posedge pclk);
        request_cycle = cycle;
        wait (apb_ready === 1'b1);
        end_cycle = cycle;
      end
    join
    if (outcome != DONE && outcome != SLVERR) fail("LEAK write while STATUS.busy falls ended with no response");
    wait_stream(2000);
    taken_cycle = last_record_cycle;
    read_register(LEAK, value);

    // The answer must agree with the effect
    $display("[%0t] LEAK write, rec_ready after %0d cycles: last record taken %0d clk cycles after the request, answer %0d after it, %0s, LEAK %0s",
             $realtime, delay, taken_cycle - request_cycle, end_cycle - request_cycle,
             outcome == SLVERR ? "apb_slverr" : "no error", value === old_value ? "unchanged" : "written");
    if (outcome == SLVERR && value !== old_value)
      fail($sformatf("LEAK write while STATUS.busy fell ended with apb_slverr but LEAK reads %08h, was %08h",
                     value, old_value));
    if (outcome == DONE && value !== new_value)
      fail($sformatf("LEAK write while STATUS.busy fell ended without apb_slverr but LEAK reads %08h, expected %08h",
                     value, new_value));

    // The lock is judged when the request reaches the core
    if (taken_cycle <= request_cycle && outcome != DONE)
      fail($sformatf("LEAK write refused although the last record was taken %0d clk cycles before the request",
                     request_cycle - taken_cycle));
    if (taken_cycle >= request_cycle + 4 && outcome != SLVERR)
      fail($sformatf("LEAK write accepted although STATUS.busy fell %0d clk cycles after the request",
                     taken_cycle - request_cycle));
    if (outcome == SLVERR && taken_cycle >= request_cycle + 4 && taken_cycle + 3 <= end_cycle) refused_inside++;
    if (outcome == DONE) accepted++;

    // Put LEAK back while idle and disabled
    wait_idle("after a LEAK write while STATUS.busy fell");
    if (outcome == DONE) write_register(LEAK, old_value);
  endtask

  // Configuration writes refused while enabled or busy, and a drain by CTRL.enable
  task automatic run_config();
    bit busy;
    int entries;
    int segments = 0;
    int frameerr = 0;
    int into;
    int refused_inside = 0;
    int accepted = 0;
    watchdog_cycles = 240000;
    load_case("weather");
    if (!case_clean || tag_count < 4) fail("case weather: needs four whole segments");
    power_up();
    ready_mode = 0;
    gap_percent = 0;
    program_case(1'b0);

    // Enabled, with nothing in flight
    write_register(CTRL, 32'h1);
    read_status(busy, entries);
    if (busy) fail("STATUS.busy set before any beat");
    refuse_table_writes("while enabled and idle");

    // Clear CTRL.enable in the middle of segment 1
    start_stream(0, 3, CHECK_EXACT);
    ready_random(100, 1000, 5, 20);
    while (stream_next - stream_base < SEGMENT_BEATS + 1200) @(negedge clk);
    refuse_table_writes("while enabled and streaming");
    write_register(CTRL, 32'h0);
    closing = 1;
    into = stream_next - stream_base - SEGMENT_BEATS;
    if (into <= 0 || into >= SEGMENT_BEATS) fail("CTRL.enable was not cleared inside segment 1");
    $display("[%0t] CTRL.enable cleared %0d beats into segment 1", $realtime, into);
    read_status(busy, entries);
    if (!busy) fail("STATUS.busy clear in the middle of a segment");
    refuse_table_writes("while disabled and busy");

    // Segment 1 completes and drains; segment 2 never starts
    stream_end = first_beat[2];
    expect_count = 2 * GATES;
    wait_stream(20000);
    wait_idle("after clearing CTRL.enable in a segment");
    segments += 2;
    check_counters(segments, 0, frameerr, "after the drain");
    closing = 0;

    // An early in_first while disabled drops the partial segment and starts none
    write_register(CTRL, 32'h1);
    start_stream(2, 1, CHECK_EXACT);
    expect_count = 0;
    stream_end = first_beat[2] + 700;
    wait_stream(2000);
    write_register(CTRL, 32'h0);
    if (in_ready !== 1'b1) fail("in_ready low in the middle of a segment with CTRL.enable clear");
    start_stream(3, 1, CHECK_EXACT);
    expect_count = 0;
    stream_end = first_beat[3] + 1;
    while (stream_next < stream_end) @(negedge clk);
    quiet_input = 1;
    repeat (400) @(negedge clk);
    stream_on = 0;
    frameerr++;
    wait_idle("after an early in_first with CTRL.enable clear");
    check_counters(segments, 0, frameerr, "after an early in_first with CTRL.enable clear");
    $display("[%0t] early in_first with CTRL.enable clear: partial segment dropped, in_ready low", $realtime);

    // Idle and disabled: config2 is accepted and streams bit-exactly
    load_case("config2");
    program_case(1'b0);
    check_all_registers("after writing config2");
    start_whole_case(CHECK_EXACT);
    write_register(CTRL, 32'h1);
    wait_stream(20000);
    segments += case_segments;
    wait_idle("after config2");
    check_counters(segments, case_satcnt, frameerr + case_frameerr, "after config2");

    // LEAK writes while STATUS.busy falls, at every clk cycle of the access
    ready_mode = 0;
    for (int delay = 0; delay < 18; delay++) begin
      busy_falls_in_write(delay % tag_count, delay, refused_inside, accepted);
      segments++;
    end
    if (refused_inside == 0 || accepted == 0)
      fail($sformatf("LEAK writes while STATUS.busy fell: %0d refused with busy falling inside the access, %0d accepted; both must occur",
                     refused_inside, accepted));
    check_all_registers("after LEAK writes while STATUS.busy fell");
    expect_register(SEGCNT, 32'(segments % 65536), "after LEAK writes while STATUS.busy fell");
    $display("[%0t] LEAK writes while STATUS.busy fell: %0d refused with busy falling inside the access, %0d accepted",
             $realtime, refused_inside, accepted);
  endtask

  // rst_n alone in the middle of a segment, with the source holding its place
  task automatic run_reset_input();
    int segment;
    int position;
    int dropped;
    watchdog_cycles = 80000;
    load_case("weather");
    if (!case_clean || tag_count < 3) fail("case weather: needs three whole segments");
    power_up();
    ready_random(100, 1000, 5, 20);
    gap_percent = 0;
    program_case(1'b0);
    segment = 1 + test_random(tag_count - 2);
    start_stream(segment - 1, 2, CHECK_EXACT);
    write_register(CTRL, 32'h1);
    while (stream_next < first_beat[segment] + 1001) @(negedge clk);
    #(test_random(100) * clk_ns / 100.0);
    fork
      core_reset_pulse(RESET_NS);
      begin
        // Keep offering the beat that was due when rst_n fell
        #0.01;
        position = stream_next;
        stream_base = position;
        stream_end = first_beat[segment + 1];
        check_mode = CHECK_EXACT;
        expect_count = 0;
        strong_got = 0;
        weak_got = 0;
        segments_done = 0;
        stream_on = 1;
      end
    join
    dropped = first_beat[segment + 1] - position;
    $display("[%0t] rst_n pulsed %0d beats into segment %0d; %0d beats left without in_first", $realtime,
             position - first_beat[segment], segment, dropped);

    // The configuration and enable come back once the reset has reached the
    // APB side; the rest of the segment is dropped
    repeat (6) @(negedge pclk);
    program_case(1'b0);
    check_counters(0, 0, 0, "after rst_n in a segment");
    write_register(CTRL, 32'h1);
    wait_stream(2000);
    check_counters(0, 0, dropped, "after the rest of the interrupted segment");

    // The next segment, with in_first, is processed bit-exactly
    start_stream(segment + 1, 1, CHECK_EXACT);
    wait_stream(12000);
    wait_idle("after the segment that follows the reset");
    check_counters(1, 0, dropped, "after the segment that follows the reset");
  endtask

  // Main sequence
  initial begin
    #0.5;
    $display("[%0t] test %0s, %0d lanes", $realtime, test_name, LANES);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "apb": run_apb();
      "fifo": run_fifo();
      "framing": run_framing();
      "fullscale": run_fullscale();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "config": run_config();
      "reset_input": run_reset_input();
      default: fail({"unknown test ", test_name});
    endcase
    $display("[%0t] test %0s done after %0d cycles, %0d beats, %0d records, %0d core resets, %0d APB resets",
             $realtime, test_name, cycle, beats_accepted, records_taken, core_resets, preset_falls);
    $display("BENCH PASS");
    $finish;
  end

endmodule
