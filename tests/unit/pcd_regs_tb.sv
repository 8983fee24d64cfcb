// Register path testbench: APB bridge and registers on two clocks

module pcd_regs_tb;

  localparam realtime CLK_HALF = 3.846ns;
  localparam realtime PCLK_HALF = 10ns;
  localparam realtime RESET_MIN = 100ns;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         core_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         req;
  logic [11:0]  addr;
  logic [31:0]  wdata;
  logic         write;
  logic         ack;
  logic [31:0]  rdata;
  logic         err;
  logic         enable;
  logic [191:0] scode;
  logic [191:0] wcode;
  logic         scode_write;
  logic         swhite_write;
  logic         wwhite_write;
  logic         leak_write;
  logic [4:0]   table_index;
  logic [31:0]  table_data;
  logic         table_read;
  logic [11:0]  swhite_read;
  logic [11:0]  wwhite_read;
  logic [31:0]  leak_value;
  logic [191:0] swhite;
  logic [191:0] wwhite;
  logic [15:0]  leak_a0;
  logic [15:0]  leak_a1;
  logic         busy;
  logic [3:0]   entries;
  logic [1:0]   sat_inc;
  logic         frame_err;
  logic         seg_done;

  // Register model
  logic         model_enable;
  logic [15:0]  model_a0;
  logic [15:0]  model_a1;
  logic [5:0]   model_scode [32];
  logic [5:0]   model_wcode [32];
  logic [11:0]  model_swhite [16];
  logic [11:0]  model_wwhite [16];
  logic [15:0]  model_satcnt;
  logic [15:0]  model_frameerr;
  logic [15:0]  model_segcnt;

  int           errors;
  int           accesses;
  int           cases;
  int           table_writes;
  int           table_clocks;
  bit           events_on;
  realtime      core_low_time;
  realtime      access_time;
  int           seg_total;
  int           outcomes [3][4];

  // Core reset release, as the core's own synchronizer would give it
  pcd_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  pcd_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req        (req),
    .addr       (addr),
    .wdata      (wdata),
    .write      (write),
    .ack        (ack),
    .rdata      (rdata),
    .err        (err),
    .core_rst_n (core_rst_n)
  );

  pcd_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req          (req),
    .addr         (addr),
    .wdata        (wdata),
    .write        (write),
    .ack          (ack),
    .rdata        (rdata),
    .err          (err),
    .enable       (enable),
    .scode        (scode),
    .wcode        (wcode),
    .scode_write  (scode_write),
    .swhite_write (swhite_write),
    .wwhite_write (wwhite_write),
    .leak_write   (leak_write),
    .table_index  (table_index),
    .table_data   (table_data),
    .table_read   (table_read),
    .swhite_read  (swhite_read),
    .wwhite_read  (wwhite_read),
    .leak_value   (leak_value),
    .busy         (busy),
    .entries      (entries),
    .sat_inc      (sat_inc),
    .frame_err    (frame_err),
    .seg_done     (seg_done)
  );

  // Tables that the top places in the whitening units and the egress
  pcd_table #(
    .ENTRIES (16),
    .WIDTH   (12),
    .RESET   ({12'd1024, {4{12'd0}}, 12'd1024, {4{12'd0}}, 12'd1024, {4{12'd0}}, 12'd1024})
  ) u_swhite (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (swhite_write),
    .index      (table_index[3:0]),
    .data       (table_data[11:0]),
    .values     (swhite),
    .read       (table_read),
    .read_index (table_index[3:0]),
    .read_data  (swhite_read)
  );

  pcd_table #(
    .ENTRIES (16),
    .WIDTH   (12),
    .RESET   ({12'd1024, {4{12'd0}}, 12'd1024, {4{12'd0}}, 12'd1024, {4{12'd0}}, 12'd1024})
  ) u_wwhite (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (wwhite_write),
    .index      (table_index[3:0]),
    .data       (table_data[11:0]),
    .values     (wwhite),
    .read       (table_read),
    .read_index (table_index[3:0]),
    .read_data  (wwhite_read)
  );

  pcd_table #(
    .ENTRIES (1),
    .WIDTH   (32),
    .RESET   ('0)
  ) u_leak (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (leak_write),
    .index      (1'b0),
    .data       (table_data),
    .values     (leak_value),
    .read       (1'b0),
    .read_index (1'b0),
    .read_data  ()
  );

  assign leak_a0 = leak_value[15:0];
  assign leak_a1 = leak_value[31:16];

  // Run both clocks, unrelated
  initial begin
    clk = 1'b0;
    #1.3ns;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Classify addresses
  function automatic bit is_mapped(input logic [9:0] word);
    return word <= 10'h005 || (word >= 10'h040 && word <= 10'h09F);
  endfunction

  function automatic bit is_read_only(input logic [9:0] word);
    return word == 10'h001 || word == 10'h004;
  endfunction

  function automatic bit is_table(input logic [9:0] word);
    return word == 10'h005 || (word >= 10'h040 && word <= 10'h09F);
  endfunction

  // Expected read value
  function automatic logic [31:0] model_read(input logic [9:0] word);
    if (word == 10'h000) begin
      return {31'd0, model_enable};
    end else if (word == 10'h001) begin
      return {24'd0, entries, 3'd0, busy};
    end else if (word == 10'h002) begin
      return {16'd0, model_satcnt};
    end else if (word == 10'h003) begin
      return {16'd0, model_frameerr};
    end else if (word == 10'h004) begin
      return {16'd0, model_segcnt};
    end else if (word == 10'h005) begin
      return {model_a1, model_a0};
    end else if (word >= 10'h040 && word < 10'h060) begin
      return {26'd0, model_scode[word[4:0]]};
    end else if (word >= 10'h060 && word < 10'h080) begin
      return {26'd0, model_wcode[word[4:0]]};
    end else if (word >= 10'h080 && word < 10'h090) begin
      return {20'd0, model_swhite[word[3:0]]};
    end else if (word >= 10'h090 && word < 10'h0A0) begin
      return {20'd0, model_wwhite[word[3:0]]};
    end
    return 32'd0;
  endfunction

  // Apply a write that took effect
  function automatic void model_write(input logic [9:0] word, input logic [31:0] data);
    if (word == 10'h000) begin
      model_enable = data[0];
    end else if (word == 10'h005) begin
      model_a0 = data[15:0];
      model_a1 = data[31:16];
    end else if (word >= 10'h040 && word < 10'h060) begin
      model_scode[word[4:0]] = data[5:0];
    end else if (word >= 10'h060 && word < 10'h080) begin
      model_wcode[word[4:0]] = data[5:0];
    end else if (word >= 10'h080 && word < 10'h090) begin
      model_swhite[word[3:0]] = data[11:0];
    end else if (word >= 10'h090 && word < 10'h0A0) begin
      model_wwhite[word[3:0]] = data[11:0];
    end
  endfunction

  function automatic void model_reset();
    model_enable = 1'b0;
    model_a0 = '0;
    model_a1 = '0;
    for (int entry = 0; entry < 32; entry++) begin
      model_scode[entry] = '0;
      model_wcode[entry] = '0;
    end
    for (int entry = 0; entry < 16; entry++) begin
      model_swhite[entry] = (entry % 5 == 0) ? 12'd1024 : 12'd0;
      model_wwhite[entry] = (entry % 5 == 0) ? 12'd1024 : 12'd0;
    end
  endfunction

  // Compare the configuration outputs with the model
  task automatic check_outputs(input string where);
    bit same;
    same = (enable === model_enable) && (leak_a0 === model_a0) && (leak_a1 === model_a1);
    for (int entry = 0; entry < 32; entry++) begin
      same &= (scode[6*entry +: 6] === model_scode[entry]);
      same &= (wcode[6*entry +: 6] === model_wcode[entry]);
    end
    for (int entry = 0; entry < 16; entry++) begin
      same &= (swhite[12*entry +: 12] === model_swhite[entry]);
      same &= (wwhite[12*entry +: 12] === model_wwhite[entry]);
    end
    if (!same) begin
      $error("%s: configuration outputs differ from the model", where);
      errors++;
    end
  endtask

  // One APB access; aborted when the bridge reset comes first
  task automatic apb_access(input logic [11:0] address, input logic [31:0] data, input bit is_write,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_addr = address;
    apb_write = is_write;
    apb_wdata = data;
    @(posedge pclk);
    #1ns;
    apb_enable = 1'b1;
    access_time = $realtime;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_ready) begin
        read_data = apb_rdata;
        error = apb_slverr;
        break;
      end
      waited++;
      if (waited > 200) begin
        $error("access to %h hangs", address);
        errors++;
        break;
      end
    end
    #1ns;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    accesses++;
  endtask

  // Access with the expected outcome of a quiet core
  task automatic checked_access(input logic [11:0] address, input logic [31:0] data, input bit is_write);
    logic [31:0] read_data;
    logic [31:0] expected;
    bit          error;
    bit          aborted;
    bit          expect_error;
    expected = model_read(address[11:2]);
    expect_error = !is_mapped(address[11:2]) || (is_write && is_read_only(address[11:2]))
                   || (is_write && is_table(address[11:2]) && (model_enable || busy));
    @(posedge pclk);
    #1ns;
    apb_access(address, data, is_write, read_data, error, aborted);
    if (aborted || error !== expect_error) begin
      $error("access %s %h: error %b, expected %b", is_write ? "write" : "read", address, error, expect_error);
      errors++;
    end
    if (!is_write && !expect_error && read_data !== expected) begin
      $error("read %h: %h, expected %h", address, read_data, expected);
      errors++;
    end
    if (is_write && !expect_error) begin
      model_write(address[11:2], data);
      if (is_table(address[11:2])) begin
        table_writes++;
      end
    end
  endtask

  // Read every register back through APB
  task automatic read_all();
    for (int word = 0; word < 6; word++) begin
      checked_access(12'(4 * word), 32'd0, 1'b0);
    end
    for (int word = 'h40; word < 'hA0; word++) begin
      checked_access(12'(4 * word), 32'd0, 1'b0);
    end
  endtask

  // Count the table clock edges out of reset
  always @(posedge u_regs.u_scode.table_clk or posedge u_regs.u_wcode.table_clk or posedge u_swhite.table_clk
           or posedge u_wwhite.table_clk or posedge u_leak.table_clk) begin
    if (core_rst_n) begin
      table_clocks++;
    end
  end

  // Track the counters, with the clearing strobe seen inside the registers
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      model_satcnt <= '0;
      model_frameerr <= '0;
      model_segcnt <= '0;
    end else begin
      logic [16:0] sat_sum;
      logic [16:0] frame_sum;
      sat_sum = 17'(u_regs.store && u_regs.hit_satcnt ? 16'd0 : model_satcnt) + 17'(sat_inc);
      frame_sum = 17'(u_regs.store && u_regs.hit_frameerr ? 16'd0 : model_frameerr) + 17'(frame_err);
      model_satcnt <= (sat_sum > 17'hFFFF) ? 16'hFFFF : sat_sum[15:0];
      model_frameerr <= (frame_sum > 17'hFFFF) ? 16'hFFFF : frame_sum[15:0];
      model_segcnt <= model_segcnt + 16'(seg_done);
      seg_total <= seg_total + int'(seg_done);
    end
  end

  // Drive counter events while enabled
  initial begin
    sat_inc = '0;
    frame_err = 1'b0;
    seg_done = 1'b0;
    forever begin
      @(negedge clk);
      sat_inc = events_on ? 2'($urandom_range(0, 2)) : 2'd0;
      frame_err = events_on ? 1'($urandom_range(0, 1)) : 1'b0;
      seg_done = events_on ? 1'($urandom_range(0, 1)) : 1'b0;
    end
  end

  // No answer while the bridge is in reset
  initial begin
    forever begin
      @(posedge pclk);
      if (!presetn && (apb_ready !== 1'b0 || apb_slverr !== 1'b0)) begin
        $error("apb_ready or apb_slverr high in reset");
        errors++;
      end
    end
  end

  // Time the core reset was last low
  function automatic realtime core_reset_seen();
    return rst_n ? core_low_time : $realtime;
  endfunction

  // Register tests on a quiet core
  task automatic test_registers();
    logic [11:0] bad [8];
    $display("reset values");
    read_all();
    check_outputs("after reset");

    $display("write and read back every register");
    checked_access(12'h000, 32'hFFFF_FFFF, 1'b1);
    checked_access(12'h000, 32'd0, 1'b0);
    checked_access(12'h000, 32'h0000_0002, 1'b1);
    checked_access(12'h014, $urandom, 1'b1);
    for (int word = 'h40; word < 'hA0; word++) begin
      checked_access(12'(4 * word) | 12'($urandom_range(0, 3)), $urandom, 1'b1);
    end
    read_all();
    check_outputs("after writes");
    for (int word = 'h40; word < 'hA0; word++) begin
      checked_access(12'(4 * word), 32'hFFFF_FFFF, 1'b1);
    end
    checked_access(12'h014, 32'hFFFF_FFFF, 1'b1);
    read_all();
    check_outputs("after writes of ones");

    $display("errors on unmapped addresses and read-only registers");
    bad = '{12'h018, 12'h01C, 12'h0FC, 12'h0A0, 12'h280, 12'h2FC, 12'h800, 12'hFFC};
    for (int index = 0; index < 8; index++) begin
      checked_access(bad[index], 32'hFFFF_FFFF, 1'b1);
      checked_access(bad[index], 32'd0, 1'b0);
    end
    checked_access(12'h004, 32'hFFFF_FFFF, 1'b1);
    checked_access(12'h010, 32'hFFFF_FFFF, 1'b1);
    check_outputs("after refused writes");

    $display("status inputs");
    for (int round = 0; round < 8; round++) begin
      busy = 1'($urandom);
      entries = 4'($urandom_range(0, 8));
      checked_access(12'h004, 32'd0, 1'b0);
    end

    $display("table writes refused while busy or enabled");
    busy = 1'b1;
    checked_access(12'h014, 32'h0BAD_0BAD, 1'b1);
    checked_access(12'(4 * $urandom_range('h40, 'h9F)), 32'h0000_0BAD, 1'b1);
    busy = 1'b0;
    checked_access(12'h000, 32'd1, 1'b1);
    checked_access(12'(4 * $urandom_range('h40, 'h9F)), 32'h0000_0BAD, 1'b1);
    checked_access(12'h014, 32'h0BAD_0BAD, 1'b1);
    checked_access(12'h000, 32'd0, 1'b1);
    read_all();
    check_outputs("after refused table writes");
    busy = 1'b0;
    entries = '0;

    $display("counters");
    events_on = 1'b1;
    repeat (300) @(posedge pclk);
    events_on = 1'b0;
    repeat (4) @(posedge pclk);
    checked_access(12'h008, 32'd0, 1'b0);
    checked_access(12'h00C, 32'd0, 1'b0);
    checked_access(12'h010, 32'd0, 1'b0);
    checked_access(12'h008, 32'h1234_5678, 1'b1);
    checked_access(12'h00C, 32'h0, 1'b1);
    checked_access(12'h008, 32'd0, 1'b0);
    checked_access(12'h00C, 32'd0, 1'b0);
    // Clear while events arrive; the model follows the clearing cycle
    events_on = 1'b1;
    for (int round = 0; round < 20; round++) begin
      checked_access((round % 2 == 1) ? 12'h008 : 12'h00C, 32'd0, 1'b1);
    end
    events_on = 1'b0;
    repeat (4) @(posedge pclk);
    checked_access(12'h008, 32'd0, 1'b0);
    checked_access(12'h00C, 32'd0, 1'b0);
    // Saturate and wrap
    events_on = 1'b1;
    repeat (60000) @(posedge pclk);
    events_on = 1'b0;
    repeat (4) @(posedge pclk);
    checked_access(12'h008, 32'd0, 1'b0);
    checked_access(12'h00C, 32'd0, 1'b0);
    checked_access(12'h010, 32'd0, 1'b0);
    if (model_satcnt != 16'hFFFF || model_frameerr != 16'hFFFF || seg_total <= 65536) begin
      $error("counters did not reach their limits: %h %h, %0d segments", model_satcnt, model_frameerr, seg_total);
      errors++;
    end
    checked_access(12'h008, 32'd0, 1'b1);
    checked_access(12'h00C, 32'd0, 1'b1);
    checked_access(12'h008, 32'd0, 1'b0);
    checked_access(12'h00C, 32'd0, 1'b0);
    check_outputs("after counters");
  endtask

  // One reset of one or both domains in the middle of an access
  task automatic reset_in_access(input int kind, input realtime offset, input bit is_write);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] old_value;
    bit          error;
    bit          aborted;
    realtime     length;
    bit          core_hit;
    address = is_write ? 12'(4 * $urandom_range('h40, 'h9F)) : 12'h014;
    data = $urandom;
    old_value = model_read(address[11:2]);
    length = RESET_MIN + 1ns * $urandom_range(0, 60);
    core_hit = (kind != 1);
    @(posedge pclk);
    #1ns;
    fork
      apb_access(address, data, is_write, read_data, error, aborted);
      begin
        #(offset);
        if (kind != 1) begin
          rst_n = 1'b0;
        end
        if (kind != 0) begin
          presetn = 1'b0;
        end
        #(length);
        if (!rst_n) begin
          core_low_time = $realtime;
        end
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join

    // Wait for the reset to end if the access ended first
    wait (rst_n && presetn);
    outcomes[kind][aborted ? 2 : int'(error)]++;
    if (core_hit) begin
      model_reset();
    end
    if (!aborted && !error && !is_write && read_data !== old_value) begin
      $error("case %0d: read %h ended without error but gave %h, expected %h", cases, address, read_data, old_value);
      errors++;
    end
    if (kind == 1 && !aborted && error) begin
      $error("case %0d: the bridge reset alone gave an error", cases);
      errors++;
    end
    if (kind == 1 && !aborted && !error && is_write) begin
      model_write(address[11:2], data);
    end
    if (kind == 1 && aborted && is_write) begin
      // A write caught by the bridge reset is done whole or not at all
      logic [31:0] written;
      written = data & model_read_mask(address[11:7]);
      apb_access(address, 32'd0, 1'b0, read_data, error, aborted);
      if (error || aborted || (read_data !== old_value && read_data !== written)) begin
        $error("case %0d: write caught by the bridge reset left %h at %h (old %h, new %h)",
               cases, read_data, address, old_value, written);
        errors++;
      end
      model_write(address[11:2], read_data);
      if (read_data === written && written !== old_value) begin
        outcomes[kind][3]++;
      end
    end
    check_outputs($sformatf("case %0d", cases));

    // An access in the first cycle after the reset ends
    begin
      logic [11:0] next_address;
      logic [31:0] next_data;
      logic [31:0] next_read;
      bit          next_error;
      bit          next_aborted;
      next_address = 12'(4 * $urandom_range('h40, 'h9F));
      next_data = $urandom;
      apb_access(next_address, next_data, 1'b1, next_read, next_error, next_aborted);
      if (next_aborted || next_read !== 32'd0) begin
        $error("case %0d: access after the reset aborted or gave read data", cases);
        errors++;
      end else if (next_error) begin
        if (access_time - core_reset_seen() > 5 * 2 * PCLK_HALF) begin
          $error("case %0d: error on an access %0t after the core reset", cases, access_time - core_reset_seen());
          errors++;
        end
      end else begin
        model_write(next_address[11:2], next_data);
      end
    end
    repeat (8) @(posedge pclk);
    checked_access(12'h014, 32'd0, 1'b0);
    check_outputs($sformatf("case %0d after the next access", cases));
    cases++;
  endtask

  function automatic logic [31:0] model_read_mask(input logic [4:0] block);
    if (block == 5'h02 || block == 5'h03) begin
      return 32'h3F;
    end
    return 32'hFFF;
  endfunction

  initial begin
    int          seed;
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    busy = 1'b0;
    entries = '0;
    events_on = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_reset();
    #(RESET_MIN);
    core_low_time = $realtime;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    test_registers();
    if (table_clocks != table_writes) begin
      $error("table clock ticked %0d times for %0d table writes", table_clocks, table_writes);
      errors++;
    end

    $display("resets in the middle of accesses");
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 80; step++) begin
        reset_in_access(kind, 1ns * (3 * step), step % 2 == 0);
      end
    end
    read_all();
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset kind %0d: %0d ended, %0d with error, %0d cut off, %0d cut-off writes done",
               kind, outcomes[kind][0], outcomes[kind][1], outcomes[kind][2], outcomes[kind][3]);
    end

    $display("reset bypass in test mode");
    test_mode = 1'b1;
    presetn = 1'b0;
    #1ns;
    if (u_apb.rst_n !== 1'b0) begin
      $error("test mode does not pass the reset through");
      errors++;
    end
    presetn = 1'b1;
    #1ns;
    if (u_apb.rst_n !== 1'b1) begin
      $error("test mode does not pass the release through");
      errors++;
    end
    test_mode = 1'b0;
    repeat (4) @(posedge pclk);
    apb_access(12'h000, 32'd0, 1'b0, read_data, error, aborted);
    if (aborted || error || read_data !== {31'd0, model_enable}) begin
      $error("access after test mode failed");
      errors++;
    end

    if (errors == 0) begin
      $display("register path: %0d accesses, %0d reset cases, %0d table writes", accesses, cases, table_writes);
      $display("1 passed, 0 failed");
    end else begin
      $display("register path: %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "register path test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $fatal(1, "watchdog expired");
  end

endmodule
