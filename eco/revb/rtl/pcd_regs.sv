// Configuration and status registers

module pcd_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req,
  input  logic [11:0]  addr,
  input  logic [31:0]  wdata,
  input  logic         write,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic         err,

  output logic         enable,
  output logic         round,
  output logic [191:0] scode,
  output logic [191:0] wcode,
  output logic         scode_write,
  output logic         swhite_write,
  output logic         wwhite_write,
  output logic         leak_write,
  output logic [4:0]   table_index,
  output logic [31:0]  table_data,
  output logic         table_read,
  input  logic [11:0]  swhite_read,
  input  logic [11:0]  wwhite_read,
  input  logic [31:0]  leak_value,

  input  logic         busy,
  input  logic [3:0]   entries,
  input  logic [1:0]   sat_inc,
  input  logic         frame_err,
  input  logic         seg_done
);

  logic        req_sync;
  logic        req_seen;
  logic        start;
  logic        reply;
  logic        store;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_satcnt;
  logic        hit_frameerr;
  logic        hit_segcnt;
  logic        hit_leak;
  logic        hit_scode;
  logic        hit_wcode;
  logic        hit_swhite;
  logic        hit_wwhite;
  logic        hit_table;
  logic        mapped;
  logic        read_only;
  logic        locked;
  logic        round_change;
  logic        table_store;
  logic        wcode_write;
  logic [5:0]  scode_read;
  logic [5:0]  wcode_read;
  logic [15:0] satcnt;
  logic [15:0] frameerr;
  logic [15:0] segcnt;
  logic [16:0] satcnt_sum;
  logic [16:0] frameerr_sum;
  logic [31:0] read_value;
  logic        unused_byte;

  // Bring in the request. A request still high from before a core reset
  // must not count as new, so both stages and the edge detector reset high.
  pcd_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign start = req_sync && !req_seen;
  assign store = start && write;

  // Byte select bits are ignored.
  assign unused_byte = ^addr[1:0];

  // Decode the word address
  assign hit_ctrl = (addr[11:2] == 10'h000);
  assign hit_status = (addr[11:2] == 10'h001);
  assign hit_satcnt = (addr[11:2] == 10'h002);
  assign hit_frameerr = (addr[11:2] == 10'h003);
  assign hit_segcnt = (addr[11:2] == 10'h004);
  assign hit_leak = (addr[11:2] == 10'h005);
  assign hit_scode = (addr[11:7] == 5'h02);
  assign hit_wcode = (addr[11:7] == 5'h03);
  assign hit_swhite = (addr[11:6] == 6'h08);
  assign hit_wwhite = (addr[11:6] == 6'h09);

  assign hit_table = hit_leak || hit_scode || hit_wcode || hit_swhite || hit_wwhite;
  assign mapped = hit_ctrl || hit_status || hit_satcnt || hit_frameerr || hit_segcnt || hit_table;
  assign read_only = hit_status || hit_segcnt;

  // Index the tables by the word address. Every table registers its entry
  // in the start cycle and the answer takes it one cycle later, which holds
  // because the bridge keeps the address from before the request until its end.
  assign table_index = addr[6:2];
  assign table_data = wdata;
  assign table_read = start;

  // Refuse table writes while input is enabled or work is in flight, since the
  // datapath reads the tables while it works. A CTRL write that would change
  // the weak rounding is refused in the same way, so that no segment mixes
  // truncated and rounded samples.
  assign round_change = hit_ctrl && (wdata[1] != round);
  assign locked = (hit_table || round_change) && (enable || busy);
  assign table_store = store && hit_table && !locked;

  // Strobe the table writes
  assign scode_write = table_store && hit_scode;
  assign wcode_write = table_store && hit_wcode;
  assign swhite_write = table_store && hit_swhite;
  assign wwhite_write = table_store && hit_wwhite;
  assign leak_write = table_store && hit_leak;

  // Hold both code tables for the notch path. The ingress holds a copy of
  // the strong one, written by the same strobe.
  pcd_table #(
    .ENTRIES (32),
    .WIDTH   (6),
    .RESET   ('0)
  ) u_scode (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (scode_write),
    .index      (table_index),
    .data       (wdata[5:0]),
    .values     (scode),
    .read       (start),
    .read_index (table_index),
    .read_data  (scode_read)
  );

  pcd_table #(
    .ENTRIES (32),
    .WIDTH   (6),
    .RESET   ('0)
  ) u_wcode (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (wcode_write),
    .index      (table_index),
    .data       (wdata[5:0]),
    .values     (wcode),
    .read       (start),
    .read_index (table_index),
    .read_data  (wcode_read)
  );

  // Count events; a clearing write keeps the events of its own cycle
  assign satcnt_sum = 17'(store && hit_satcnt ? 16'd0 : satcnt) + 17'(sat_inc);
  assign frameerr_sum = 17'(store && hit_frameerr ? 16'd0 : frameerr) + 17'(frame_err);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      round <= 1'b0;
      satcnt <= '0;
      frameerr <= '0;
      segcnt <= '0;
    end else begin
      if (store && hit_ctrl && !locked) begin
        enable <= wdata[0];
        round <= wdata[1];
      end
      satcnt <= satcnt_sum[16] ? 16'hFFFF : satcnt_sum[15:0];
      frameerr <= frameerr_sum[16] ? 16'hFFFF : frameerr_sum[15:0];
      segcnt <= segcnt + 16'(seg_done);
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = enable;
      read_value[1] = round;
    end
    if (hit_status) begin
      read_value[7:4] = entries;
      read_value[0] = busy;
    end
    if (hit_satcnt) begin
      read_value[15:0] = satcnt;
    end
    if (hit_frameerr) begin
      read_value[15:0] = frameerr;
    end
    if (hit_segcnt) begin
      read_value[15:0] = segcnt;
    end
    if (hit_leak) begin
      read_value = leak_value;
    end
    if (hit_scode) begin
      read_value[5:0] = scode_read;
    end
    if (hit_wcode) begin
      read_value[5:0] = wcode_read;
    end
    if (hit_swhite) begin
      read_value[11:0] = swhite_read;
    end
    if (hit_wwhite) begin
      read_value[11:0] = wwhite_read;
    end
  end

  // Answer the request one cycle after its start, when the table read-back
  // registers hold the entry. The error is decided with the write in the
  // start cycle. The answer holds no reset, like the request fields.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply <= 1'b0;
    end else begin
      reply <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      err <= !mapped || (write && (read_only || locked));
    end
    if (reply) begin
      rdata <= read_value;
    end
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= reply || (ack && req_sync);
    end
  end

endmodule
