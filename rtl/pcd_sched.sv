// Cube bank scheduler

module pcd_sched #(
  parameter int LANES = 2,
  localparam int FRAME = 8 / LANES,
  localparam int SLOT = 16 * FRAME,
  localparam int PHASE_W = $clog2(SLOT)
) (
  input  logic               clk,
  // The assertion samples the reset too, which lint takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  input  logic               rst_n,
  /* verilator lint_on SYNCASYNCNET */

  output logic [PHASE_W-1:0] phase,

  input  logic               full_valid,
  input  logic               full_half,
  output logic               release_valid,
  output logic               release_half,
  input  logic [31:0]        half_tags,
  input  logic               ingress_busy,

  output logic               strong_read_valid,
  output logic               strong_read_half,
  output logic [8:0]         strong_read_address,
  output logic               strong_data_valid,
  output logic               strong_data_first,
  output logic               strong_data_last,
  output logic [4:0]         strong_data_gate,
  output logic               strong_data_half,
  output logic [15:0]        strong_data_tag,

  input  logic               gate_done,
  input  logic [4:0]         gate_done_gate,
  input  logic               gate_done_half,

  output logic               weak_read_valid,
  output logic               weak_read_half,
  output logic [8:0]         weak_read_address,
  output logic               weak_data_valid,
  output logic               weak_data_first,
  output logic               weak_data_last,
  output logic [4:0]         weak_data_gate,

  output logic               moment_read_start,
  output logic               moment_read_parity,
  output logic [4:0]         moment_read_gate,

  input  logic [1:0]         can_reserve,
  output logic               strong_reserve,
  output logic               weak_reserve,
  input  logic [3:0]         entries,
  output logic               busy
);

  localparam int FRAME_W = $clog2(FRAME);

  // Hand the half back at phase 15 * FRAME - 4 of its last gate slot. A beat taken in the next
  // cycle reaches the cube 4 cycles later, one cycle after the last read, and the segment it
  // starts is full by phase 15 * FRAME one period on, so its pass starts exactly two periods
  // after this one.
  localparam int WRITE_LATENCY = 4;
  localparam int RELEASE_PHASE = 15 * FRAME - WRITE_LATENCY;

  logic               boundary;
  logic               frame_start;
  logic               weak_slot;
  logic [3:0]         frame;

  logic [1:0]         full;
  logic [1:0]         parity_busy;
  logic               pass_active;
  logic               pass_half;
  logic [4:0]         next_gate;
  logic               starting;
  logic               slot_reads;
  logic               slot_half;
  logic [4:0]         slot_gate;
  logic [3:0]         strong_valid_delay;
  logic [3:0]         strong_first_delay;
  logic [3:0]         strong_last_delay;

  logic [5:0]         written [2];
  logic               weak_parity;
  logic [4:0]         weak_gate;
  logic [3:0]         weak_frame;
  logic               weak_reserved;
  logic               weak_reading;
  logic               readable;
  logic               weak_end;
  logic [3:0]         weak_valid_delay;
  logic [3:0]         weak_first_delay;
  logic [3:0]         weak_last_delay;

  // Count the time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign boundary = &phase;
  assign frame_start = (phase[FRAME_W-1:0] == '0);
  assign weak_slot = (phase[FRAME_W-1:0] == FRAME_W'(1));
  assign frame = phase[PHASE_W-1:FRAME_W];

  // Reserve a record entry and start the next strong gate slot
  assign starting = ~pass_active & full[pass_half] & ~parity_busy[pass_half];
  assign strong_reserve = boundary & (pass_active | starting) & can_reserve[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      pass_active <= 1'b0;
      pass_half <= 1'b0;
      next_gate <= '0;
      slot_reads <= 1'b0;
      slot_half <= 1'b0;
      slot_gate <= '0;
    end else begin
      if (strong_reserve) begin
        slot_reads <= 1'b1;
        slot_half <= pass_half;
        slot_gate <= next_gate;
        next_gate <= next_gate + 1'b1;
        pass_active <= (next_gate != 5'd31);
        pass_half <= pass_half ^ (next_gate == 5'd31);
      end else if (boundary) begin
        slot_reads <= 1'b0;
      end
      if (strong_reserve & starting) begin
        full[pass_half] <= 1'b0;
      end
      if (full_valid) begin
        full[full_half] <= 1'b1;
      end
    end
  end

  // Read four banks at phase FRAME * f
  assign strong_read_valid = slot_reads & frame_start;
  assign strong_read_half = slot_half;
  assign strong_read_address = {slot_gate, frame};

  // Return the half during the last gate slot
  assign release_valid = slot_reads & (slot_gate == 5'd31) & (phase == PHASE_W'(RELEASE_PHASE));
  assign release_half = slot_half;

  // Align the strong read marks with the cube data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strong_valid_delay <= '0;
      strong_first_delay <= '0;
      strong_last_delay <= '0;
    end else begin
      strong_valid_delay <= {strong_valid_delay[2:0], strong_read_valid};
      strong_first_delay <= {strong_first_delay[2:0], strong_read_valid & (frame == 4'd0)};
      strong_last_delay <= {strong_last_delay[2:0], strong_read_valid & (frame == 4'd15)};
    end
  end

  assign strong_data_valid = strong_valid_delay[3];
  assign strong_data_first = strong_first_delay[3];
  assign strong_data_last = strong_last_delay[3];
  assign strong_data_gate = slot_gate;
  assign strong_data_half = slot_half;
  assign strong_data_tag = half_tags[16*slot_half +: 16];

  // Reserve a record entry once the notch has written the gate
  assign readable = (written[weak_parity] > {1'b0, weak_gate});
  assign weak_reserve = ~weak_reserved & ~weak_reading & readable
                      & (strong_reserve ? can_reserve[1] : can_reserve[0]);

  // Read four banks at phase FRAME * f + 1
  assign weak_read_valid = (weak_reserved | weak_reading) & weak_slot;
  assign weak_read_half = weak_parity;
  assign weak_read_address = {weak_gate, weak_frame};
  assign weak_end = weak_read_valid & (weak_frame == 4'd15) & (weak_gate == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written[0] <= '0;
      written[1] <= '0;
      parity_busy <= 2'b00;
      weak_parity <= 1'b0;
      weak_gate <= '0;
      weak_frame <= '0;
      weak_reserved <= 1'b0;
      weak_reading <= 1'b0;
    end else begin
      if (weak_reserve) begin
        weak_reserved <= 1'b1;
      end
      if (weak_read_valid) begin
        weak_reserved <= 1'b0;
        weak_reading <= (weak_frame != 4'd15);
        weak_frame <= weak_frame + 1'b1;
        if (weak_frame == 4'd15) begin
          weak_gate <= weak_gate + 1'b1;
        end
      end
      if (gate_done) begin
        written[gate_done_half] <= {1'b0, gate_done_gate} + 1'b1;
      end

      // Free weak half and moment bank after the last read
      if (weak_end) begin
        written[weak_parity] <= '0;
        parity_busy[weak_parity] <= 1'b0;
        weak_parity <= ~weak_parity;
      end
      if (strong_reserve & starting) begin
        parity_busy[pass_half] <= 1'b1;
      end
    end
  end

  // Read the strong sums back halfway through the gate
  assign moment_read_start = weak_read_valid & (weak_frame == 4'd8);
  assign moment_read_parity = weak_parity;
  assign moment_read_gate = weak_gate;

  // Align the weak read marks with the cube data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weak_valid_delay <= '0;
      weak_first_delay <= '0;
      weak_last_delay <= '0;
    end else begin
      weak_valid_delay <= {weak_valid_delay[2:0], weak_read_valid};
      weak_first_delay <= {weak_first_delay[2:0], weak_read_valid & (weak_frame == 4'd0)};
      weak_last_delay <= {weak_last_delay[2:0], weak_read_valid & (weak_frame == 4'd15)};
    end
  end

  assign weak_data_valid = weak_valid_delay[3];
  assign weak_data_first = weak_first_delay[3];
  assign weak_data_last = weak_last_delay[3];
  assign weak_data_gate = weak_gate;

  assign busy = ingress_busy | (|full) | (|parity_busy) | (entries != 4'd0);

  // Hold the tag of the half until its last gate has taken it. The whitening
  // takes a gate's tag with its first read data, four cycles after the read,
  // and the next segment's tag can replace it from two cycles after the release.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !release_valid | !(strong_first_delay[1] | strong_first_delay[0]
                                      | (strong_read_valid & (frame == 4'd0))))
    else $error("pcd_sched: half released before its last gate took the tag");

endmodule
