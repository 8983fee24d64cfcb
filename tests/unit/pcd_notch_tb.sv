// Notch path unit testbench

module pcd_notch_tb;

  parameter int LANES = 2;

  localparam int FRAME          = 8 / LANES;
  localparam int SLOT           = 16 * FRAME;
  localparam int PHASE_W        = $clog2(SLOT);
  localparam int INFO_W         = 8;
  localparam int CENTRE_LATENCY = 3;
  localparam int READ_LATENCY   = 4;
  localparam int MAX_SLOTS      = 128;
  localparam int MAX_GATES      = 128;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [PHASE_W-1:0]   phase = '0;
  logic                 sr_valid = 1'b0;
  logic                 sr_first = 1'b0;
  logic                 sr_last = 1'b0;
  logic [255:0]         sr_words = '0;
  logic [4:0]           sr_gate = '0;
  logic                 sr_half = 1'b0;
  logic [191:0]         scode;
  logic [191:0]         wcode;
  logic                 lag_valid = 1'b0;
  logic [21:0]          lag_r0 = '0;
  logic [21:0]          lag_r1_re = '0;
  logic [21:0]          lag_r1_im = '0;
  logic                 lag_sat = 1'b0;
  logic [INFO_W-1:0]    lag_info = '0;
  logic                 centre_valid;
  logic [21:0]          centre_r0;
  logic [21:0]          centre_r1_re;
  logic [21:0]          centre_r1_im;
  logic                 centre_sat;
  logic [INFO_W-1:0]    centre_info;
  logic [4:0]           centre;
  logic [LANES-1:0]     nw_valid;
  logic [2*LANES-1:0]   nw_bank;
  logic [9*LANES-1:0]   nw_addr;
  logic [64*LANES-1:0]  nw_data;
  logic                 nw_half;
  logic                 gate_done;
  logic [4:0]           gate_done_gate;
  logic                 gate_done_half;

  logic [191:0]         config_words [2];
  logic [127:0]         slot_words [MAX_SLOTS];
  logic [255:0]         read_words [MAX_SLOTS*16];
  logic [63:0]          expect_words [MAX_GATES*64];
  logic [31:0]          counts [2];
  int                   gate_slot [MAX_GATES];
  bit                   written [64];

  string                folder;
  int                   slots;
  int                   gates;
  int                   cycle = -1;
  int                   last_cycle;
  int                   centre_sent [$];
  int                   centres_in = 0;
  int                   centres_out = 0;
  int                   gate_out = 0;
  int                   words = 0;
  int                   errors = 0;
  int                   first_read = -1;
  int                   first_write = -1;
  int                   reset_slot = -1;
  int                   live_gate = 0;
  int                   lost_slot = -1;

  always #5 clk = ~clk;

  pcd_centre #(
    .INFO_W (INFO_W)
  ) u_centre (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (lag_valid),
    .in_r0      (lag_r0),
    .in_r1_re   (lag_r1_re),
    .in_r1_im   (lag_r1_im),
    .in_sat     (lag_sat),
    .in_info    (lag_info),
    .out_valid  (centre_valid),
    .out_r0     (centre_r0),
    .out_r1_re  (centre_r1_re),
    .out_r1_im  (centre_r1_im),
    .out_sat    (centre_sat),
    .out_info   (centre_info),
    .out_centre (centre)
  );

  pcd_notch #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .sr_valid       (sr_valid),
    .sr_first       (sr_first),
    .sr_last        (sr_last),
    .sr_words       (sr_words),
    .sr_gate        (sr_gate),
    .sr_half        (sr_half),
    .scode          (scode),
    .wcode          (wcode),
    .centre_valid   (centre_valid),
    .centre         (centre),
    .nw_valid       (nw_valid),
    .nw_bank        (nw_bank),
    .nw_addr        (nw_addr),
    .nw_data        (nw_data),
    .nw_half        (nw_half),
    .gate_done      (gate_done),
    .gate_done_gate (gate_done_gate),
    .gate_done_half (gate_done_half)
  );

  // Load the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give +vectors=FOLDER");
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/count.hex"}, counts);
    slots = int'(counts[0]);
    gates = int'(counts[1]);
    if (slots > MAX_SLOTS || gates > MAX_GATES || gates == 0) begin
      $fatal(1, "vector counts out of range: %0d slots, %0d gates", slots, gates);
    end
    $readmemh({folder, "/slots.hex"}, slot_words, 0, slots - 1);
    $readmemh({folder, "/reads.hex"}, read_words, 0, 16 * slots - 1);
    $readmemh({folder, "/expect.hex"}, expect_words, 0, 64 * gates - 1);
    scode = config_words[0];
    wcode = config_words[1];
    gates = 0;
    for (int s = 0; s < slots; s++) begin
      if (slot_words[s][0]) begin
        gate_slot[gates] = s;
        gates++;
      end
    end
    last_cycle = (slots + 6) * SLOT;
    if ($value$plusargs("reset_slot=%d", reset_slot)) begin
      while (live_gate < gates && gate_slot[live_gate] <= reset_slot) begin
        live_gate++;
      end
      $display("notch unit: reset in slot %0d, gates from %0d on are checked after it", reset_slot, live_gate);
    end
    $display("notch unit: LANES=%0d, %0d slots, %0d gates from %s", LANES, slots, gates, folder);
  end

  // Reset at the start, and for the specification's minimum of 13 cycles in
  // the middle of slot reset_slot if asked; gates up to that slot are lost
  initial begin
    repeat (20) @(posedge clk);
    #2 rst_n = 1'b1;
    if (reset_slot >= 0) begin
      wait (cycle == reset_slot * SLOT + SLOT / 3);
      #2 rst_n = 1'b0;
      lost_slot = reset_slot;
      gate_out = live_gate;
      centres_in = live_gate;
      centres_out = live_gate;
      centre_sent.delete();
      for (int w = 0; w < 64; w++) begin
        written[w] = 1'b0;
      end
      repeat (13) @(posedge clk);
      #2 rst_n = 1'b1;
    end
  end

  // Drive the next cycle's time base, reads and lag results
  always @(posedge clk) begin
    if (rst_n || cycle >= 0) begin
      int next;
      int slot;
      int offset;
      int read_time;
      int read;
      next = cycle + 1;
      cycle <= next;
      offset = next % SLOT;
      phase <= PHASE_W'(offset);

      // Read f of a slot is issued at offset FRAME * f and its words come READ_LATENCY cycles later
      read_time = next - READ_LATENCY;
      slot = read_time >= 0 ? read_time / SLOT : slots;
      read = read_time >= 0 ? (read_time % SLOT) / FRAME : 0;
      sr_valid <= 1'b0;
      sr_first <= 1'b0;
      sr_last <= 1'b0;
      sr_words <= {8{$urandom}};
      sr_gate <= 5'($urandom);
      sr_half <= 1'($urandom);
      if (slot < slots && slot_words[slot][0] && read_time % FRAME == 0) begin
        sr_valid <= 1'b1;
        sr_first <= read == 0;
        sr_last <= read == 15;
        sr_words <= read_words[16 * slot + read];
        if (read == 0) begin
          sr_gate <= slot_words[slot][5:1];
          sr_half <= slot_words[slot][6];
          if (first_read < 0) begin
            first_read = next;
          end
        end
      end

      // Send a lag result so that its centre lands SLOT + offset after its slot
      lag_valid <= 1'b0;
      lag_r0 <= 22'($urandom);
      lag_r1_re <= 22'($urandom);
      lag_r1_im <= 22'($urandom);
      for (int s = 0; s < slots; s++) begin
        if (slot_words[s][0] && s > lost_slot
            && next == s * SLOT + SLOT + int'(slot_words[s][12:7]) - CENTRE_LATENCY) begin
          lag_valid <= 1'b1;
          lag_sat <= slot_words[s][18];
          lag_r0 <= slot_words[s][40:19];
          lag_r1_re <= slot_words[s][62:41];
          lag_r1_im <= slot_words[s][84:63];
          lag_info <= slot_words[s][92:85];
          centre_sent.push_back(next);
        end
      end
    end
  end

  // Check centres, latency and pass-through
  always @(posedge clk) begin
    if (rst_n && centre_valid) begin
      logic [127:0] slot_word;
      int sent;
      slot_word = slot_words[gate_slot[centres_out]];
      sent = centre_sent.pop_front();
      if (cycle - sent != CENTRE_LATENCY) begin
        $error("centre %0d: latency %0d", centres_out, cycle - sent);
        errors++;
      end
      if (centre !== slot_word[17:13] || centre_r0 !== slot_word[40:19] || centre_r1_re !== slot_word[62:41]
          || centre_r1_im !== slot_word[84:63] || centre_sat !== slot_word[18] || centre_info !== slot_word[92:85]) begin
        $error("centre %0d: got %0d, want %0d (r1 %h %h)", centres_out, centre, slot_word[17:13],
               slot_word[62:41], slot_word[84:63]);
        errors++;
      end
      centres_out++;
    end
    if (rst_n && lag_valid) begin
      centres_in++;
    end
  end

  // Keep control outputs known after reset, and quiet during it
  always @(posedge clk) begin
    if (cycle >= 0 && (^{nw_valid, nw_bank, nw_addr, nw_half, gate_done, gate_done_gate, gate_done_half,
                          centre_valid}) === 1'bx) begin
      $error("control output unknown in cycle %0d", cycle);
      errors++;
    end
    if (!rst_n && cycle >= 0 && (nw_valid != '0 || gate_done || centre_valid)) begin
      $error("output valid during reset in cycle %0d", cycle);
      errors++;
    end
  end

  // Check every weak-cube write and the end of each gate
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        if (nw_valid[k]) begin
          logic [4:0] gate;
          logic [4:0] pulse;
          logic pair;
          logic [127:0] slot_word;
          logic [63:0] want;
          gate = nw_addr[9*k+4 +: 5];
          pulse = {nw_addr[9*k +: 4], nw_bank[2*k+1]};
          pair = nw_bank[2*k];
          if (first_write < 0) begin
            first_write = cycle;
          end
          if (phase[0]) begin
            $error("write on odd phase %0d", phase);
            errors++;
          end
          if (gate_out >= gates) begin
            $error("write with no gate due: port %0d addr %h", k, nw_addr[9*k +: 9]);
            errors++;
          end else begin
            slot_word = slot_words[gate_slot[gate_out]];
            want = expect_words[64 * gate_out + 2 * pulse + pair];
            if (gate != slot_word[5:1] || nw_half != slot_word[6]) begin
              $error("gate %0d: write to gate %0d half %0d", gate_out, gate, nw_half);
              errors++;
            end
            if (LANES == 2 && pair != 1'(k)) begin
              $error("gate %0d: port %0d wrote pair %0d", gate_out, k, pair);
              errors++;
            end
            if (written[2 * pulse + pair]) begin
              $error("gate %0d: pulse %0d pair %0d written twice", gate_out, pulse, pair);
              errors++;
            end
            written[2 * pulse + pair] = 1'b1;
            if (nw_data[64*k +: 64] !== want) begin
              $error("gate %0d pulse %0d pair %0d: got %h, want %h", gate_out, pulse, pair, nw_data[64*k +: 64], want);
              errors++;
            end
            words++;
          end
        end
      end
      if (gate_done) begin
        if (gate_out >= gates) begin
          $error("gate_done with no gate due");
          errors++;
        end else begin
          if (gate_done_gate != slot_words[gate_slot[gate_out]][5:1] || gate_done_half != slot_words[gate_slot[gate_out]][6]) begin
            $error("gate %0d: gate_done names gate %0d half %0d", gate_out, gate_done_gate, gate_done_half);
            errors++;
          end
          for (int w = 0; w < 64; w++) begin
            if (!written[w]) begin
              $error("gate %0d: word %0d missing at gate_done", gate_out, w);
              errors++;
            end
            written[w] = 1'b0;
          end
          gate_out++;
        end
      end
    end
  end

  // Finish
  always @(posedge clk) begin
    if (rst_n && cycle == last_cycle) begin
      if (gate_out != gates || centres_out != gates || centres_in != gates) begin
        $error("%0d of %0d gates done, %0d centres sent, %0d checked", gate_out, gates, centres_in, centres_out);
        errors++;
      end
      $display("notch unit: %0d words and %0d centres checked, %0d errors", words, centres_out, errors);
      $display("notch unit: latency from read 0 to the first write %0d cycles", first_write - first_read);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

endmodule
