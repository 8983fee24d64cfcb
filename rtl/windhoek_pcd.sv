// Phase-code overlay separator

module windhoek_pcd #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [32*LANES-1:0] in_data,
  input  logic                in_first,
  input  logic [15:0]         in_tag,

  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [95:0]         rec_data,

  input  logic                pclk,
  input  logic                presetn,
  input  logic                apb_sel,
  input  logic                apb_enable,
  input  logic                apb_write,
  input  logic [11:0]         apb_addr,
  input  logic [31:0]         apb_wdata,
  output logic [31:0]         apb_rdata,
  output logic                apb_ready,
  output logic                apb_slverr,

  input  logic                scan_en,
  input  logic                test_mode,
  // Scan inputs stay unused until the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  localparam int FRAME = 8 / LANES;
  localparam int SLOT = 16 * FRAME;
  localparam int PHASE_W = $clog2(SLOT);
  localparam int STRONG_INFO_W = 22;
  localparam int WEAK_INFO_W = 5;

  // Core reset, released by the synchronizer and then by each unit's own stage
  logic                     core_rst_n;
  logic                     ingress_rst_n;
  logic                     cube_strong_rst_n;
  logic                     cube_weak_rst_n;
  logic                     sched_rst_n;
  logic                     whiten_strong_rst_n;
  logic                     whiten_weak_rst_n;
  logic                     lag_strong_rst_n;
  logic                     lag_weak_rst_n;
  logic                     centre_rst_n;
  logic                     notch_rst_n;
  // The assertions of these two units sample their resets too, which lint
  // takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  logic                     moment_rst_n;
  logic                     egress_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  // The APB bridge also synchronizes the registers' reset as data
  /* verilator lint_off SYNCASYNCNET */
  logic                     regs_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // Register bus
  logic                     bus_req;
  logic [11:0]              bus_addr;
  logic [31:0]              bus_wdata;
  logic                     bus_write;
  logic                     bus_ack;
  logic [31:0]              bus_rdata;
  logic                     bus_err;

  // Configuration and status
  logic                     enable;
  logic [191:0]             scode;
  logic [191:0]             wcode;
  logic                     scode_write;
  logic                     swhite_write;
  logic                     wwhite_write;
  logic                     leak_write;
  logic [4:0]               table_index;
  logic [31:0]              table_data;
  logic                     table_read;
  logic [11:0]              swhite_read;
  logic [11:0]              wwhite_read;
  logic [31:0]              leak_value;
  logic                     busy;
  logic [3:0]               entries;
  logic [1:0]               sat_inc;
  logic                     frame_err;
  logic                     seg_done;

  // Ingress and strong cube
  logic                     full_valid;
  logic                     full_half;
  logic                     release_valid;
  logic                     release_half;
  logic [31:0]              half_tags;
  logic                     ingress_busy;
  logic                     ingress_write_valid;
  logic                     ingress_write_half;
  logic [1:0]               ingress_write_bank;
  logic [8:0]               ingress_write_address;
  logic [63:0]              ingress_write_data;
  logic [PHASE_W-1:0]       phase;
  logic                     strong_read_valid;
  logic                     strong_read_half;
  logic [8:0]               strong_read_address;
  logic [255:0]             strong_words;
  logic                     strong_data_valid;
  logic                     strong_data_first;
  logic                     strong_data_last;
  logic [4:0]               strong_data_gate;
  logic                     strong_data_half;
  logic [15:0]              strong_data_tag;

  // Strong whitening, lag sums and centre
  logic                     strong_white_valid;
  logic                     strong_white_first;
  logic                     strong_white_last;
  logic [4:0]               strong_white_pulse;
  logic [1:0]               strong_white_sub;
  logic [32*LANES-1:0]      strong_white_samples;
  logic                     strong_white_sat;
  logic [STRONG_INFO_W-1:0] strong_white_info;
  logic                     strong_lag_valid;
  logic [21:0]              strong_lag_r0;
  logic [21:0]              strong_lag_r1_re;
  logic [21:0]              strong_lag_r1_im;
  logic                     strong_lag_sat;
  logic [STRONG_INFO_W-1:0] strong_lag_info;
  logic                     strong_valid;
  logic [21:0]              strong_r0;
  logic [21:0]              strong_r1_re;
  logic [21:0]              strong_r1_im;
  logic                     strong_sat;
  logic [STRONG_INFO_W-1:0] strong_info;
  logic [4:0]               strong_centre;

  // Notch and weak cube
  logic [LANES-1:0]         notch_write_valid;
  logic [2*LANES-1:0]       notch_write_bank;
  logic [9*LANES-1:0]       notch_write_address;
  logic [64*LANES-1:0]      notch_write_data;
  logic                     notch_write_half;
  logic                     gate_done;
  logic [4:0]               gate_done_gate;
  logic                     gate_done_half;
  logic                     weak_read_valid;
  logic                     weak_read_half;
  logic [8:0]               weak_read_address;
  logic [255:0]             weak_words;
  logic                     weak_data_valid;
  logic                     weak_data_first;
  logic                     weak_data_last;
  logic [4:0]               weak_data_gate;

  // Weak whitening and lag sums
  logic                     weak_white_valid;
  logic                     weak_white_first;
  logic                     weak_white_last;
  logic [4:0]               weak_white_pulse;
  logic [1:0]               weak_white_sub;
  logic [32*LANES-1:0]      weak_white_samples;
  logic                     weak_white_sat;
  logic [WEAK_INFO_W-1:0]   weak_white_info;
  logic                     weak_valid;
  logic [21:0]              weak_r0;
  logic [21:0]              weak_r1_re;
  logic [21:0]              weak_r1_im;
  logic                     weak_sat;
  logic [WEAK_INFO_W-1:0]   weak_info;

  // Moment store and record FIFO
  logic                     moment_read_start;
  logic                     moment_read_parity;
  logic [4:0]               moment_read_gate;
  logic                     moment_valid;
  logic [1:0]               moment_index;
  logic [21:0]              moment_word;
  logic [1:0]               can_reserve;
  logic                     strong_reserve;
  logic                     weak_reserve;

  // Leave the scan chains unstitched
  assign scan_out = '0;

  pcd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // Release each unit from a stage of its own, one edge after the
  // synchronizer, so that only a one-cycle data path crosses the die and each
  // recovery path starts beside its unit
  pcd_reset_stage u_reset_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (ingress_rst_n)
  );

  pcd_reset_stage u_reset_cube_strong (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (cube_strong_rst_n)
  );

  pcd_reset_stage u_reset_cube_weak (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (cube_weak_rst_n)
  );

  pcd_reset_stage u_reset_sched (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (sched_rst_n)
  );

  pcd_reset_stage u_reset_whiten_strong (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (whiten_strong_rst_n)
  );

  pcd_reset_stage u_reset_whiten_weak (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (whiten_weak_rst_n)
  );

  pcd_reset_stage u_reset_lag_strong (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (lag_strong_rst_n)
  );

  pcd_reset_stage u_reset_lag_weak (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (lag_weak_rst_n)
  );

  pcd_reset_stage u_reset_centre (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (centre_rst_n)
  );

  pcd_reset_stage u_reset_notch (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (notch_rst_n)
  );

  pcd_reset_stage u_reset_moment (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (moment_rst_n)
  );

  pcd_reset_stage u_reset_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (egress_rst_n)
  );

  pcd_reset_stage u_reset_regs (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (regs_rst_n)
  );

  // The bridge releases presetn through its own synchronizer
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
    .core_rst_n (regs_rst_n),
    .req        (bus_req),
    .addr       (bus_addr),
    .wdata      (bus_wdata),
    .write      (bus_write),
    .ack        (bus_ack),
    .rdata      (bus_rdata),
    .err        (bus_err)
  );

  pcd_regs u_regs (
    .clk          (clk),
    .rst_n        (regs_rst_n),
    .scan_en      (scan_en),
    .req          (bus_req),
    .addr         (bus_addr),
    .wdata        (bus_wdata),
    .write        (bus_write),
    .ack          (bus_ack),
    .rdata        (bus_rdata),
    .err          (bus_err),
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

  pcd_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (ingress_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_first      (in_first),
    .in_tag        (in_tag),
    .enable        (enable),
    .code_write    (scode_write),
    .code_index    (table_index),
    .code_data     (table_data[5:0]),
    .release_valid (release_valid),
    .release_half  (release_half),
    .full_valid    (full_valid),
    .full_half     (full_half),
    .half_tags     (half_tags),
    .write_valid   (ingress_write_valid),
    .write_half    (ingress_write_half),
    .write_bank    (ingress_write_bank),
    .write_address (ingress_write_address),
    .write_data    (ingress_write_data),
    .sat_inc       (sat_inc),
    .frame_err     (frame_err),
    .busy          (ingress_busy)
  );

  pcd_cube #(
    .WRITE_PORTS (1)
  ) u_cube_strong (
    .clk           (clk),
    .rst_n         (cube_strong_rst_n),
    .read_valid    (strong_read_valid),
    .read_half     (strong_read_half),
    .read_address  (strong_read_address),
    .read_words    (strong_words),
    .write_valid   (ingress_write_valid),
    .write_half    (ingress_write_half),
    .write_bank    (ingress_write_bank),
    .write_address (ingress_write_address),
    .write_data    (ingress_write_data)
  );

  pcd_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                 (clk),
    .rst_n               (sched_rst_n),
    .phase               (phase),
    .full_valid          (full_valid),
    .full_half           (full_half),
    .release_valid       (release_valid),
    .release_half        (release_half),
    .half_tags           (half_tags),
    .ingress_busy        (ingress_busy),
    .strong_read_valid   (strong_read_valid),
    .strong_read_half    (strong_read_half),
    .strong_read_address (strong_read_address),
    .strong_data_valid   (strong_data_valid),
    .strong_data_first   (strong_data_first),
    .strong_data_last    (strong_data_last),
    .strong_data_gate    (strong_data_gate),
    .strong_data_half    (strong_data_half),
    .strong_data_tag     (strong_data_tag),
    .gate_done           (gate_done),
    .gate_done_gate      (gate_done_gate),
    .gate_done_half      (gate_done_half),
    .weak_read_valid     (weak_read_valid),
    .weak_read_half      (weak_read_half),
    .weak_read_address   (weak_read_address),
    .weak_data_valid     (weak_data_valid),
    .weak_data_first     (weak_data_first),
    .weak_data_last      (weak_data_last),
    .weak_data_gate      (weak_data_gate),
    .moment_read_start   (moment_read_start),
    .moment_read_parity  (moment_read_parity),
    .moment_read_gate    (moment_read_gate),
    .can_reserve         (can_reserve),
    .strong_reserve      (strong_reserve),
    .weak_reserve        (weak_reserve),
    .entries             (entries),
    .busy                (busy)
  );

  pcd_whiten #(
    .LANES  (LANES),
    .INFO_W (STRONG_INFO_W)
  ) u_whiten_strong (
    .clk             (clk),
    .rst_n           (whiten_strong_rst_n),
    .scan_en         (scan_en),
    .in_valid        (strong_data_valid),
    .in_first        (strong_data_first),
    .in_last         (strong_data_last),
    .in_words        (strong_words),
    .in_info         ({strong_data_tag, strong_data_gate, strong_data_half}),
    .coef_write      (swhite_write),
    .coef_index      (table_index[3:0]),
    .coef_data       (table_data[11:0]),
    .coef_read       (table_read),
    .coef_read_index (table_index[3:0]),
    .coef_read_data  (swhite_read),
    .out_valid       (strong_white_valid),
    .out_first       (strong_white_first),
    .out_last        (strong_white_last),
    .out_pulse       (strong_white_pulse),
    .out_sub         (strong_white_sub),
    .out_samples     (strong_white_samples),
    .out_sat         (strong_white_sat),
    .out_info        (strong_white_info)
  );

  pcd_lag #(
    .LANES  (LANES),
    .INFO_W (STRONG_INFO_W)
  ) u_lag_strong (
    .clk        (clk),
    .rst_n      (lag_strong_rst_n),
    .in_valid   (strong_white_valid),
    .in_first   (strong_white_first),
    .in_last    (strong_white_last),
    .in_pulse   (strong_white_pulse),
    .in_sub     (strong_white_sub),
    .in_samples (strong_white_samples),
    .in_sat     (strong_white_sat),
    .in_info    (strong_white_info),
    .out_valid  (strong_lag_valid),
    .out_r0     (strong_lag_r0),
    .out_r1_re  (strong_lag_r1_re),
    .out_r1_im  (strong_lag_r1_im),
    .out_sat    (strong_lag_sat),
    .out_info   (strong_lag_info)
  );

  pcd_centre #(
    .INFO_W (STRONG_INFO_W)
  ) u_centre (
    .clk        (clk),
    .rst_n      (centre_rst_n),
    .in_valid   (strong_lag_valid),
    .in_r0      (strong_lag_r0),
    .in_r1_re   (strong_lag_r1_re),
    .in_r1_im   (strong_lag_r1_im),
    .in_sat     (strong_lag_sat),
    .in_info    (strong_lag_info),
    .out_valid  (strong_valid),
    .out_r0     (strong_r0),
    .out_r1_re  (strong_r1_re),
    .out_r1_im  (strong_r1_im),
    .out_sat    (strong_sat),
    .out_info   (strong_info),
    .out_centre (strong_centre)
  );

  pcd_notch #(
    .LANES (LANES)
  ) u_notch (
    .clk            (clk),
    .rst_n          (notch_rst_n),
    .phase          (phase),
    .sr_valid       (strong_data_valid),
    .sr_first       (strong_data_first),
    .sr_last        (strong_data_last),
    .sr_words       (strong_words),
    .sr_gate        (strong_data_gate),
    .sr_half        (strong_data_half),
    .scode          (scode),
    .wcode          (wcode),
    .centre_valid   (strong_valid),
    .centre         (strong_centre),
    .nw_valid       (notch_write_valid),
    .nw_bank        (notch_write_bank),
    .nw_addr        (notch_write_address),
    .nw_data        (notch_write_data),
    .nw_half        (notch_write_half),
    .gate_done      (gate_done),
    .gate_done_gate (gate_done_gate),
    .gate_done_half (gate_done_half)
  );

  pcd_cube #(
    .WRITE_PORTS (LANES)
  ) u_cube_weak (
    .clk           (clk),
    .rst_n         (cube_weak_rst_n),
    .read_valid    (weak_read_valid),
    .read_half     (weak_read_half),
    .read_address  (weak_read_address),
    .read_words    (weak_words),
    .write_valid   (notch_write_valid),
    .write_half    (notch_write_half),
    .write_bank    (notch_write_bank),
    .write_address (notch_write_address),
    .write_data    (notch_write_data)
  );

  pcd_whiten #(
    .LANES  (LANES),
    .INFO_W (WEAK_INFO_W)
  ) u_whiten_weak (
    .clk             (clk),
    .rst_n           (whiten_weak_rst_n),
    .scan_en         (scan_en),
    .in_valid        (weak_data_valid),
    .in_first        (weak_data_first),
    .in_last         (weak_data_last),
    .in_words        (weak_words),
    .in_info         (weak_data_gate),
    .coef_write      (wwhite_write),
    .coef_index      (table_index[3:0]),
    .coef_data       (table_data[11:0]),
    .coef_read       (table_read),
    .coef_read_index (table_index[3:0]),
    .coef_read_data  (wwhite_read),
    .out_valid       (weak_white_valid),
    .out_first       (weak_white_first),
    .out_last        (weak_white_last),
    .out_pulse       (weak_white_pulse),
    .out_sub         (weak_white_sub),
    .out_samples     (weak_white_samples),
    .out_sat         (weak_white_sat),
    .out_info        (weak_white_info)
  );

  pcd_lag #(
    .LANES  (LANES),
    .INFO_W (WEAK_INFO_W)
  ) u_lag_weak (
    .clk        (clk),
    .rst_n      (lag_weak_rst_n),
    .in_valid   (weak_white_valid),
    .in_first   (weak_white_first),
    .in_last    (weak_white_last),
    .in_pulse   (weak_white_pulse),
    .in_sub     (weak_white_sub),
    .in_samples (weak_white_samples),
    .in_sat     (weak_white_sat),
    .in_info    (weak_white_info),
    .out_valid  (weak_valid),
    .out_r0     (weak_r0),
    .out_r1_re  (weak_r1_re),
    .out_r1_im  (weak_r1_im),
    .out_sat    (weak_sat),
    .out_info   (weak_info)
  );

  pcd_moment u_moment (
    .clk          (clk),
    .rst_n        (moment_rst_n),
    .phase_odd    (phase[0]),
    .write_valid  (strong_valid),
    .write_parity (strong_info[0]),
    .write_gate   (strong_info[5:1]),
    .write_r0     (strong_r0),
    .write_r1_re  (strong_r1_re),
    .write_r1_im  (strong_r1_im),
    .write_centre (strong_centre),
    .write_tag    (strong_info[21:6]),
    .read_start   (moment_read_start),
    .read_parity  (moment_read_parity),
    .read_gate    (moment_read_gate),
    .word_valid   (moment_valid),
    .word_index   (moment_index),
    .word_data    (moment_word)
  );

  pcd_egress u_egress (
    .clk            (clk),
    .rst_n          (egress_rst_n),
    .scan_en        (scan_en),
    .strong_valid   (strong_valid),
    .strong_r0      (strong_r0),
    .strong_r1_re   (strong_r1_re),
    .strong_r1_im   (strong_r1_im),
    .strong_sat     (strong_sat),
    .strong_centre  (strong_centre),
    .strong_gate    (strong_info[5:1]),
    .strong_tag     (strong_info[21:6]),
    .weak_valid     (weak_valid),
    .weak_r0        (weak_r0),
    .weak_r1_re     (weak_r1_re),
    .weak_r1_im     (weak_r1_im),
    .weak_sat       (weak_sat),
    .weak_gate      (weak_info),
    .moment_valid   (moment_valid),
    .moment_index   (moment_index),
    .moment_word    (moment_word),
    .leak_write     (leak_write),
    .leak_data      (table_data),
    .leak_value     (leak_value),
    .strong_reserve (strong_reserve),
    .weak_reserve   (weak_reserve),
    .can_reserve    (can_reserve),
    .entries        (entries),
    .seg_done       (seg_done),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data)
  );

endmodule
