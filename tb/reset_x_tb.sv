// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 3.846;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int SETTLE_PCLK_CYCLES = 20;
  localparam int READ_TIMEOUT_PCLK_CYCLES = 200;
  localparam int TAIL_CLK_CYCLES = 64;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;

  // Ports of the design; the resets start unknown
  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        pclk = 1'b0;
  logic        presetn = 1'bx;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        in_first = 1'b0;
  logic [15:0] in_tag = '0;
  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [95:0] rec_data;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Samples after release, and unknown ones among them
  bit          watching = 1'b0;
  int          failures = 0;
  int          clk_samples = 0;
  int          pclk_samples = 0;
  int          unknown_in_ready = 0;
  int          unknown_rec_valid = 0;
  int          unknown_scan_out = 0;
  int          unknown_apb_ready = 0;
  int          unknown_apb_slverr = 0;
  realtime     first_unknown_in_ready = 0;
  realtime     first_unknown_rec_valid = 0;
  realtime     first_unknown_apb_ready = 0;
  realtime     first_unknown_apb_slverr = 0;

  windhoek_pcd u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_tag     (in_tag),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .pclk       (pclk),
    .presetn    (presetn),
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

  // Run both clocks from the start
  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // Watch the core outputs on every falling clk edge after release
  always @(negedge clk) begin
    if (watching) begin
      clk_samples++;
      if ($isunknown(in_ready) && unknown_in_ready++ == 0) begin
        first_unknown_in_ready = $realtime;
      end
      if ($isunknown(rec_valid) && unknown_rec_valid++ == 0) begin
        first_unknown_rec_valid = $realtime;
      end
      if ($isunknown(scan_out)) begin
        unknown_scan_out++;
      end
    end
  end

  // Watch the APB outputs on every falling pclk edge after release
  always @(negedge pclk) begin
    if (watching) begin
      pclk_samples++;
      if ($isunknown(apb_ready) && unknown_apb_ready++ == 0) begin
        first_unknown_apb_ready = $realtime;
      end
      if ($isunknown(apb_slverr) && unknown_apb_slverr++ == 0) begin
        first_unknown_apb_slverr = $realtime;
      end
    end
  end

  // Check one output at the end of reset: known, and low where the interface says so
  task automatic check_in_reset(string name, logic [15:0] value, bit must_be_low);
    if ($isunknown(value)) begin
      $display("xreset: %s unknown at the end of reset (%b) FAIL", name, value);
      failures++;
    end else if (must_be_low && value != 0) begin
      $display("xreset: %s is %0h at the end of reset, not low FAIL", name, value);
      failures++;
    end else begin
      $display("xreset: %s known at the end of reset (%0h)", name, value);
    end
  endtask

  // Report one output over the run after release
  task automatic report_watch(string name, int unknown, int samples, realtime first);
    if (unknown > 0) begin
      $display("xreset: %s unknown in %0d of %0d samples after release, first at %.3f ns FAIL",
               name, unknown, samples, first);
      failures++;
    end else begin
      $display("xreset: %s known in all %0d samples after release", name, samples);
    end
  endtask

  initial begin
    int waited;

    // Power up unknown, then hold both resets for the stated minimum
    $display("xreset: both resets low for %.0f ns from an unknown start", RESET_NS);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS - 0.5);
    check_in_reset("in_ready", 16'(in_ready), 1'b1);
    check_in_reset("rec_valid", 16'(rec_valid), 1'b1);
    check_in_reset("apb_ready", 16'(apb_ready), 1'b1);
    check_in_reset("apb_slverr", 16'(apb_slverr), 1'b1);
    #0.5;
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;
    $display("xreset: resets released at %.3f ns", $realtime);

    // Read STATUS a few cycles after release
    repeat (SETTLE_PCLK_CYCLES) @(negedge pclk);
    apb_sel = 1'b1;
    apb_addr = STATUS_ADDRESS;
    apb_write = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < READ_TIMEOUT_PCLK_CYCLES);
    if (apb_ready !== 1'b1) begin
      $display("xreset: STATUS read not ended after %0d pclk cycles (apb_ready %b) FAIL", waited, apb_ready);
      failures++;
    end else if ($isunknown(apb_rdata) || $isunknown(apb_slverr)) begin
      $display("xreset: STATUS read data %h, apb_slverr %b, unknown FAIL", apb_rdata, apb_slverr);
      failures++;
    end else if (apb_slverr || apb_rdata != 32'h0) begin
      $display("xreset: STATUS read data %h, apb_slverr %b, not the reset value 0 FAIL", apb_rdata, apb_slverr);
      failures++;
    end else begin
      $display("xreset: STATUS read data %h known after %0d pclk cycles", apb_rdata, waited);
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;

    // Keep watching for a while, then report
    repeat (TAIL_CLK_CYCLES) @(negedge clk);
    watching = 1'b0;
    report_watch("in_ready", unknown_in_ready, clk_samples, first_unknown_in_ready);
    report_watch("rec_valid", unknown_rec_valid, clk_samples, first_unknown_rec_valid);
    report_watch("apb_ready", unknown_apb_ready, pclk_samples, first_unknown_apb_ready);
    report_watch("apb_slverr", unknown_apb_slverr, pclk_samples, first_unknown_apb_slverr);
    // Report scan_out only: in function it shows the last register of each chain, which may hold no reset
    $display("xreset: scan_out at the end %b, unknown in %0d of %0d clk samples (not a control output)",
             scan_out, unknown_scan_out, clk_samples);

    if (failures == 0) begin
      $display("XRESET PASS");
      $finish;
    end else begin
      $display("XRESET FAIL");
      $fatal(1, "%0d unknown or wrong control outputs", failures);
    end
  end

endmodule
