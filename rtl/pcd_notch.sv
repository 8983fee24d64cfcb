// Notch path

module pcd_notch #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  // The assertions sample the reset too, which lint takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [$clog2(128/LANES)-1:0] phase,

  input  logic                         sr_valid,
  input  logic                         sr_first,
  // The time base fixes which read is the last, so only read 0 is marked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         sr_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]                 sr_words,
  input  logic [4:0]                   sr_gate,
  input  logic                         sr_half,

  input  logic [191:0]                 scode,
  input  logic [191:0]                 wcode,
  input  logic                         centre_valid,
  input  logic [4:0]                   centre,

  output logic [LANES-1:0]             nw_valid,
  output logic [2*LANES-1:0]           nw_bank,
  output logic [9*LANES-1:0]           nw_addr,
  output logic [64*LANES-1:0]          nw_data,
  output logic                         nw_half,
  output logic                         gate_done,
  output logic [4:0]                   gate_done_gate,
  output logic                         gate_done_half
);

  localparam int FRAME   = 8 / LANES;
  localparam int SLOT    = 16 * FRAME;
  localparam int SUB     = 4 / LANES;
  localparam int PHASE_W = $clog2(SLOT);
  localparam int FRAME_W = $clog2(FRAME);
  localparam int SUB_W   = $clog2(SUB);

  // Latency of the short and the split complex multipliers, and of the octant
  // rotation. The recohere takes one more stage for its products, and its
  // last addition ends at the sum registers ahead of the word register, so the
  // word register takes its result one cycle after the other split ones.
  localparam int SHORT    = 3;
  localparam int WIDE     = 4;
  localparam int OCTANT   = 3;
  localparam int RECOHERE = WIDE + 1;

  // Cycles from a strong read to its words at the cube's output
  localparam int READ = 4;

  // Cycles from the serializer to the kernel, and from there to the word registers
  localparam int TO_KERNEL = 16 * SUB + SHORT + 8 * SUB + SHORT + 4 * SUB + OCTANT;
  localparam int TO_WORD   = 3 * SUB + 1 + OCTANT + 4 * SUB + WIDE + 8 * SUB + WIDE + 16 * SUB + RECOHERE;

  // Delay the input so that the kernel's first decision on a gate's centre
  // falls SLOT + 34 cycles after the slot start. A centre may arrive as late as
  // SLOT + 33, and the queue register shows it one cycle later. One more cycle
  // is added where needed so that every weak word completes on an even phase.
  localparam int ALIGN_LEAST = SLOT + 34 - READ - TO_KERNEL - SUB;
  localparam int ALIGN       = ALIGN_LEAST + (READ + ALIGN_LEAST + TO_KERNEL + TO_WORD) % 2;

  // Cycles from the slot start to sample 0 of a gate at each step
  localparam int AT_FORWARD0 = READ + ALIGN;
  localparam int AT_FORWARD1 = AT_FORWARD0 + 16 * SUB + SHORT;
  localparam int AT_FORWARD2 = AT_FORWARD1 + 8 * SUB + SHORT;
  localparam int AT_KERNEL   = AT_FORWARD2 + 4 * SUB + OCTANT;
  localparam int AT_INVERSE2 = AT_KERNEL + 3 * SUB + 1;
  localparam int AT_INVERSE3 = AT_INVERSE2 + OCTANT + 4 * SUB;
  localparam int AT_INVERSE4 = AT_INVERSE3 + WIDE + 8 * SUB;
  localparam int AT_RECOHERE = AT_INVERSE4 + WIDE + 16 * SUB;
  localparam int AT_WORD     = AT_RECOHERE + RECOHERE;

  // Slots a gate's tag has moved down the tag chain when the kernel and the
  // word registers take it, one cycle before their windows open
  localparam int KERNEL_TAG = (AT_KERNEL - READ - 1) / SLOT;
  localparam int WORD_TAG   = (AT_WORD - READ - 1) / SLOT;

  logic [4:0]            forward0_position;
  logic [3:0]            forward1_position;
  logic [3:0]            inverse3_position;
  logic [4:0]            inverse4_position;
  logic [4:0]            kernel_next;
  logic [PHASE_W-1:0]    kernel_count;
  logic [PHASE_W-1:0]    word_count;

  logic                  forward0_second;
  logic                  forward1_second;
  logic                  forward2_second;
  logic [1:0]            forward2_step;
  logic [1:0]            inverse2_step;
  logic                  inverse2_second;
  logic                  inverse3_second;
  logic                  inverse4_second;
  logic                  word_high;

  logic [FRAME_W-1:0]    serial_index;
  logic [32*LANES-1:0]   serial;
  logic [31:0]           held [LANES][1:FRAME-1];
  logic [32*LANES-1:0]   align [ALIGN];

  logic [5:0]            forward0_index;
  logic [5:0]            forward1_index;
  logic [5:0]            inverse3_index;
  logic [5:0]            inverse4_index;
  logic [5:0]            recohere_index;
  logic [47:0]           forward0_row;
  logic [47:0]           forward1_row;
  logic [47:0]           inverse3_row;
  logic [47:0]           inverse4_row;
  logic [47:0]           recohere_row;
  logic [47:0]           forward0_coef;
  logic [47:0]           forward1_coef;
  logic [47:0]           inverse3_coef;
  logic [47:0]           inverse4_coef;
  logic [47:0]           recohere_coef;
  logic [4:0]            recohere_pulse;

  logic                  tag_valid [WORD_TAG+1];
  logic [4:0]            tag_gate [WORD_TAG+1];
  logic                  tag_half [WORD_TAG+1];
  logic                  kernel_valid;
  logic                  word_valid;
  logic [4:0]            word_gate;
  logic                  word_half;

  logic [1:0]            queue_count;
  logic [4:0]            queue_head;
  logic [4:0]            head_next;
  logic [4:0]            queue_next;
  logic                  pop;
  logic                  push;

  logic [1:0]            shift;
  logic [1:0]            choice_next;
  logic [1:0]            kernel_choice;
  logic [1:0]            choice_out;
  logic [1:0]            choice_out_next;
  logic                  kernel_first;
  logic                  kernel_last;
  logic [1:0]            kernel_accumulate;
  logic [1:0]            kernel_rotate;

  logic [4:0]            word_pulse;
  logic signed [23:0]    weak_re [LANES];
  logic signed [23:0]    weak_im [LANES];

  // Find the pulse that a step works on, given when the gate's sample 0 gets there
  function automatic logic [4:0] position(input logic [PHASE_W-1:0] now, input int start);
    return 5'((now - PHASE_W'(start % SLOT)) >> SUB_W);
  endfunction

  // Index the steps that the time base drives directly
  assign forward0_position = position(phase, AT_FORWARD0);
  assign forward1_position = 4'(position(phase, AT_FORWARD1));
  assign inverse3_position = 4'(position(phase, AT_INVERSE3));
  assign inverse4_position = position(phase, AT_INVERSE4);
  assign kernel_next = position(phase, AT_KERNEL - 1);
  assign kernel_count = phase - PHASE_W'(AT_KERNEL % SLOT);
  assign word_count = phase - PHASE_W'(AT_WORD % SLOT);

  // Steer the datapath from registers, decoded a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward0_second <= 1'b0;
      forward1_second <= 1'b0;
      forward2_second <= 1'b0;
      forward2_step <= 2'd0;
      inverse2_step <= 2'd0;
      inverse2_second <= 1'b0;
      inverse3_second <= 1'b0;
      inverse4_second <= 1'b0;
      word_high <= 1'b0;
    end else begin
      forward0_second <= position(phase, AT_FORWARD0 - 1) >= 5'd16;
      forward1_second <= (position(phase, AT_FORWARD1 - 1) & 5'd8) != 5'd0;
      forward2_second <= (position(phase, AT_FORWARD2 - 1) & 5'd4) != 5'd0;
      forward2_step <= (position(phase, AT_FORWARD2 - 1) & 5'd4) != 5'd0 ? 2'd0 : 2'(position(phase, AT_FORWARD2 - 1));
      inverse2_step <= (position(phase, AT_INVERSE2 - 1) & 5'd4) != 5'd0 ? 2'(position(phase, AT_INVERSE2 - 1)) : 2'd0;
      inverse2_second <= (position(phase, AT_INVERSE2 + OCTANT - 1) & 5'd4) != 5'd0;
      inverse3_second <= (position(phase, AT_INVERSE3 + WIDE - 1) & 5'd8) != 5'd0;
      inverse4_second <= position(phase, AT_INVERSE4 + WIDE - 1) >= 5'd16;
      word_high <= 1'(phase - PHASE_W'((AT_WORD - 1) % SLOT));
    end
  end

  // Split each read into streams, sub-gate fastest then pulse
  assign serial_index = phase[FRAME_W-1:0] - FRAME_W'(READ % FRAME);
  for (genvar k = 0; k < LANES; k++) begin : g_serial
    for (genvar j = 1; j < FRAME; j++) begin : g_held
      always_ff @(posedge clk) begin
        if (sr_valid) begin
          held[k][j] <= sr_words[32 * (4 * (j / SUB) + k * SUB + j % SUB) +: 32];
        end
      end
    end

    always_comb begin
      serial[32*k +: 32] = sr_words[32 * k * SUB +: 32];
      for (int j = 1; j < FRAME; j++) begin
        if (serial_index == FRAME_W'(j)) begin
          serial[32*k +: 32] = held[k][j];
        end
      end
    end
  end

  // Align the streams to the centre
  always_ff @(posedge clk) begin
    align[0] <= serial;
    for (int k = 1; k < ALIGN; k++) begin
      align[k] <= align[k-1];
    end
  end

  // Look up forward twiddles conj(P[2i]) and conj(P[4i]) for the differences
  assign forward0_index = forward0_position[4] ? 6'd0 : {5'd0 - {1'b0, forward0_position[3:0]}, 1'b0};
  assign forward1_index = forward1_position[3] ? 6'd0 : {4'd0 - {1'b0, forward1_position[2:0]}, 2'b00};

  // Look up inverse twiddles P[4i] and P[2i] for the second halves
  assign inverse3_index = inverse3_position[3] ? {1'b0, inverse3_position[2:0], 2'b00} : 6'd0;
  assign inverse4_index = inverse4_position[4] ? {1'b0, inverse4_position[3:0], 1'b0} : 6'd0;

  // Take the code difference of the pulse one cycle ahead
  assign recohere_pulse = 5'((phase - PHASE_W'((AT_RECOHERE - 1) % SLOT)) >> SUB_W);
  always_ff @(posedge clk) begin
    recohere_index <= scode[6*recohere_pulse +: 6] - wcode[6*recohere_pulse +: 6];
  end

  pcd_notch_phasor u_phasor_forward0 (
    .index      (forward0_index),
    .cosine     (forward0_row[47:32]),
    .sum        (forward0_row[31:16]),
    .difference (forward0_row[15:0])
  );

  pcd_notch_phasor u_phasor_forward1 (
    .index      (forward1_index),
    .cosine     (forward1_row[47:32]),
    .sum        (forward1_row[31:16]),
    .difference (forward1_row[15:0])
  );

  pcd_notch_phasor u_phasor_inverse3 (
    .index      (inverse3_index),
    .cosine     (inverse3_row[47:32]),
    .sum        (inverse3_row[31:16]),
    .difference (inverse3_row[15:0])
  );

  pcd_notch_phasor u_phasor_inverse4 (
    .index      (inverse4_index),
    .cosine     (inverse4_row[47:32]),
    .sum        (inverse4_row[31:16]),
    .difference (inverse4_row[15:0])
  );

  pcd_notch_phasor u_phasor_recohere (
    .index      (recohere_index),
    .cosine     (recohere_row[47:32]),
    .sum        (recohere_row[31:16]),
    .difference (recohere_row[15:0])
  );

  // Register coefficients beside the multipliers' first stage
  always_ff @(posedge clk) begin
    forward0_coef <= forward0_row;
    forward1_coef <= forward1_row;
    inverse3_coef <= inverse3_row;
    inverse4_coef <= inverse4_row;
    recohere_coef <= recohere_row;
  end

  // Pass gate tags down one slot at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= WORD_TAG; k++) begin
        tag_valid[k] <= 1'b0;
        tag_gate[k] <= 5'd0;
        tag_half[k] <= 1'b0;
      end
    end else begin
      if (phase == PHASE_W'(READ)) begin
        tag_valid[0] <= sr_valid & sr_first;
        tag_gate[0] <= sr_gate;
        tag_half[0] <= sr_half;
      end
      if (phase == PHASE_W'(READ - 1)) begin
        for (int k = 1; k <= WORD_TAG; k++) begin
          tag_valid[k] <= tag_valid[k-1];
          tag_gate[k] <= tag_gate[k-1];
          tag_half[k] <= tag_half[k-1];
        end
      end
    end
  end

  // Take the tag of the gate entering the kernel and the word registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_valid <= 1'b0;
      word_valid <= 1'b0;
      word_gate <= 5'd0;
      word_half <= 1'b0;
    end else begin
      if (phase == PHASE_W'((AT_KERNEL - 1) % SLOT)) begin
        kernel_valid <= tag_valid[KERNEL_TAG];
      end
      if (phase == PHASE_W'((AT_WORD - 1) % SLOT)) begin
        word_valid <= tag_valid[WORD_TAG];
        word_gate <= tag_gate[WORD_TAG];
        word_half <= tag_half[WORD_TAG];
      end
    end
  end

  // Queue centres until their gate has left the kernel
  assign pop = kernel_valid & (kernel_count == PHASE_W'(SLOT - 1)) & (queue_count != 2'd0);
  assign push = centre_valid & ((queue_count != 2'd2) | pop);
  always_comb begin
    head_next = queue_head;
    if (pop & (queue_count == 2'd2)) begin
      head_next = queue_next;
    end else if (push & ((queue_count == 2'd0) | pop)) begin
      head_next = centre;
    end
  end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head <= 5'd0;
      queue_next <= 5'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      queue_head <= head_next;
      if (push & (queue_count == (pop ? 2'd2 : 2'd1))) begin
        queue_next <= centre;
      end
    end
  end

  // Find the one bin of each group of four that the mask keeps. Group m holds
  // bins r, r + 16, r + 8 and r + 24 with r = bitrev3(m), and bins c + 12 to
  // c + 19 are kept. The centre is taken as the queue head will hold it.
  assign shift = 2'd0 - 2'(({2'b00, kernel_next[2], kernel_next[3], kernel_next[4]} + 5'd20 - head_next) >> 3);
  assign choice_next = {shift[0], shift[1]};

  // Steer the kernel: sum the group with the signs of the kept bin, then give
  // the four inverse outputs of that bin
  function automatic logic [1:0] turn(input logic [1:0] kept, input logic [1:0] place);
    case (kept)
      2'd0: turn = 2'd0;
      2'd1: turn = {place[0], 1'b0};
      2'd2: turn = 2'd0 - place;
      2'd3: turn = place;
    endcase
  endfunction

  assign choice_out_next = kernel_last ? kernel_choice : choice_out;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_first <= 1'b0;
      kernel_last <= 1'b0;
      kernel_accumulate <= 2'd0;
      kernel_rotate <= 2'd0;
      kernel_choice <= 2'd0;
      choice_out <= 2'd0;
    end else begin
      kernel_first <= kernel_next[1:0] == 2'd0;
      kernel_last <= kernel_next[1:0] == 2'd3;
      kernel_accumulate <= turn(choice_next, kernel_next[1:0]);
      kernel_rotate <= kernel_next[1:0] == 2'd3 ? 2'd0
                       : turn(choice_out_next ^ {1'b0, choice_out_next[1]}, kernel_next[1:0] + 2'd1);
      kernel_choice <= choice_next;
      choice_out <= choice_out_next;
    end
  end

  // Run the streams
  for (genvar k = 0; k < LANES; k++) begin : g_stream
    pcd_notch_stream #(
      .SUB (SUB)
    ) u_stream (
      .clk               (clk),
      .in_re             (align[ALIGN-1][32*k +: 16]),
      .in_im             (align[ALIGN-1][32*k+16 +: 16]),
      .forward0_second   (forward0_second),
      .forward0_coef     (forward0_coef),
      .forward1_second   (forward1_second),
      .forward1_coef     (forward1_coef),
      .forward2_second   (forward2_second),
      .forward2_step     (forward2_step),
      .kernel_first      (kernel_first),
      .kernel_last       (kernel_last),
      .kernel_accumulate (kernel_accumulate),
      .kernel_rotate     (kernel_rotate),
      .inverse2_step     (inverse2_step),
      .inverse2_second   (inverse2_second),
      .inverse3_coef     (inverse3_coef),
      .inverse3_second   (inverse3_second),
      .inverse4_coef     (inverse4_coef),
      .inverse4_second   (inverse4_second),
      .recohere_coef     (recohere_coef),
      .out_re            (weak_re[k]),
      .out_im            (weak_im[k])
    );

    pcd_notch_word u_word (
      .clk   (clk),
      .high  (word_high),
      .in_re (weak_re[k]),
      .in_im (weak_im[k]),
      .word  (nw_data[64*k +: 64])
    );
  end

  // Present a word when its odd sub-gate is in, on an even phase
  assign word_pulse = word_count[PHASE_W-1:SUB_W];
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nw_valid <= '0;
      nw_bank <= '0;
      nw_addr <= '0;
      nw_half <= 1'b0;
      gate_done <= 1'b0;
      gate_done_gate <= 5'd0;
      gate_done_half <= 1'b0;
    end else begin
      nw_valid <= {LANES{word_valid & word_count[0]}};
      for (int k = 0; k < LANES; k++) begin
        nw_bank[2*k +: 2] <= {word_pulse[0], LANES == 1 ? word_count[1] : 1'(k)};
        nw_addr[9*k +: 9] <= {word_gate, word_pulse[4:1]};
      end
      nw_half <= word_half;
      gate_done <= word_valid & (word_count == PHASE_W'(SLOT - 1));
      gate_done_gate <= word_gate;
      gate_done_half <= word_half;
    end
  end

  // Hold the time base and the centre order to the unit's contract
  assert property (@(posedge clk) disable iff (!rst_n) !sr_valid | (serial_index == FRAME_W'(0)))
    else $error("pcd_notch: read data off its phase");
  assert property (@(posedge clk) disable iff (!rst_n) !centre_valid | push)
    else $error("pcd_notch: centre queue full");

endmodule
