// Moment store

module pcd_moment (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase_odd,

  input  logic        write_valid,
  input  logic        write_parity,
  input  logic [4:0]  write_gate,
  input  logic [21:0] write_r0,
  input  logic [21:0] write_r1_re,
  input  logic [21:0] write_r1_im,
  input  logic [4:0]  write_centre,
  input  logic [15:0] write_tag,

  input  logic        read_start,
  input  logic        read_parity,
  input  logic [4:0]  read_gate,

  output logic        word_valid,
  output logic [1:0]  word_index,
  output logic [21:0] word_data
);

  logic        write_pending;
  logic [1:0]  write_count;
  logic        hold_parity;
  logic [4:0]  hold_gate;
  logic [21:0] hold_r0;
  logic [21:0] hold_r1_re;
  logic [21:0] hold_r1_im;
  logic [20:0] hold_id;
  logic        write_now;
  logic [21:0] write_word;
  logic        write_extend;

  logic [2:0]  read_left;
  logic [1:0]  read_count;
  logic        held_parity;
  logic [4:0]  held_gate;
  logic        read_now;
  logic        read_1;
  logic        read_2;

  logic [1:0]  bank_enable;
  logic        bank_write;
  logic        bank_read;
  logic [7:0]  bank_address;
  logic [21:0] bank_data;
  logic        bank_extend;
  logic [31:0] bank_out [2];
  logic [21:0] capture [2];

  // Hold the strong result for four writes
  always_ff @(posedge clk) begin
    if (write_valid) begin
      hold_parity <= write_parity;
      hold_gate <= write_gate;
      hold_r0 <= write_r0;
      hold_r1_re <= write_r1_re;
      hold_r1_im <= write_r1_im;
      hold_id <= {write_centre, write_tag};
    end
  end

  // Write one word on each even phase
  assign write_now = write_pending & ~phase_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_count <= '0;
    end else begin
      if (write_now) begin
        write_count <= write_count + 1'b1;
      end
      if (write_valid) begin
        write_pending <= 1'b1;
      end else if (write_now & (write_count == 2'd3)) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Extend r0 with zeros and r1 with its sign
  always_comb begin
    case (write_count)
      2'd0: write_word = hold_r0;
      2'd1: write_word = hold_r1_re;
      2'd2: write_word = hold_r1_im;
      default: write_word = {1'b0, hold_id};
    endcase
  end

  assign write_extend = write_word[21] & (write_count[0] ^ write_count[1]);

  // Read one word on each odd phase
  always_ff @(posedge clk) begin
    if (read_start) begin
      held_parity <= read_parity;
      held_gate <= read_gate;
    end
  end

  assign read_now = (read_left != 3'd0) & phase_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_left <= '0;
      read_count <= '0;
    end else begin
      if (read_start) begin
        read_left <= 3'd4;
      end else if (read_now) begin
        read_left <= read_left - 1'b1;
      end
      if (read_now) begin
        read_count <= read_count + 1'b1;
      end
    end
  end

  // Register the bank requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 2'b00;
      bank_write <= 1'b0;
      bank_read <= 1'b0;
    end else begin
      bank_enable[0] <= (write_now & ~hold_parity) | (read_now & ~held_parity);
      bank_enable[1] <= (write_now & hold_parity) | (read_now & held_parity);
      bank_write <= write_now;
      bank_read <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= write_now ? {hold_gate, 1'b0, write_count} : {held_gate, 1'b0, read_count};
    bank_data <= write_word;
    bank_extend <= write_extend;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    pcd_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write),
      .read       (bank_read),
      .address    (bank_address),
      .write_data ({{10{bank_extend}}, bank_data}),
      .read_data  (bank_out[bank])
    );

    // Capture read data with no logic in front
    always_ff @(posedge clk) begin
      capture[bank] <= bank_out[bank][21:0];
    end
  end

  // Return the words in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      word_index <= '0;
    end else begin
      read_1 <= bank_read;
      read_2 <= read_1;
      if (read_start) begin
        word_index <= '0;
      end else if (read_2) begin
        word_index <= word_index + 1'b1;
      end
    end
  end

  assign word_valid = read_2;
  assign word_data = held_parity ? capture[1] : capture[0];

  // Keep writes on even and reads on odd phases
  assert property (@(posedge clk) disable iff (!rst_n) !(write_now & read_now))
    else $error("pcd_moment: read and write in one cycle");

endmodule
