// Leakage subtraction and record FIFO

module pcd_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        strong_valid,
  input  logic [21:0] strong_r0,
  input  logic [21:0] strong_r1_re,
  input  logic [21:0] strong_r1_im,
  input  logic        strong_sat,
  input  logic [4:0]  strong_centre,
  input  logic [4:0]  strong_gate,
  input  logic [15:0] strong_tag,

  input  logic        weak_valid,
  input  logic [21:0] weak_r0,
  input  logic [21:0] weak_r1_re,
  input  logic [21:0] weak_r1_im,
  input  logic        weak_sat,
  input  logic [4:0]  weak_gate,

  input  logic        moment_valid,
  input  logic [1:0]  moment_index,
  input  logic [21:0] moment_word,

  input  logic        leak_write,
  input  logic [31:0] leak_data,
  output logic [31:0] leak_value,

  input  logic        strong_reserve,
  input  logic        weak_reserve,
  output logic [1:0]  can_reserve,
  output logic [3:0]  entries,
  output logic        seg_done,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [95:0] rec_data
);

  localparam int DEPTH = 7;

  logic [15:0]        leak_a0;
  logic [15:0]        leak_a1;
  logic               product_valid;
  logic [1:0]         product_index;
  logic signed [30:0] product_high;
  logic signed [30:0] product_low;
  logic [21:0]        product_shifted;
  logic [21:0]        leak_r0;
  logic [21:0]        leak_r1_re;
  logic [21:0]        leak_r1_im;
  logic [4:0]         moment_centre;
  logic [15:0]        moment_tag;

  logic signed [22:0] error_r0;
  logic signed [22:0] error_r1_re;
  logic signed [22:0] error_r1_im;
  logic               r0_clip;
  logic               r1_re_clamp;
  logic               r1_im_clamp;
  logic [21:0]        clip_r0;
  logic [21:0]        sat_r1_re;
  logic [21:0]        sat_r1_im;
  logic [95:0]        strong_record;
  logic [95:0]        weak_record;

  logic [95:0]        memory [DEPTH];
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic [2:0]         stored;
  logic               pop;
  logic               load;
  logic               from_memory;
  logic [95:0]        new_record;
  logic [95:0]        head_record;
  logic               push;

  // Hold the leakage fractions beside their multiplier
  pcd_table #(
    .ENTRIES (1),
    .WIDTH   (32),
    .RESET   ('0)
  ) u_leak (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (leak_write),
    .index      (1'b0),
    .data       (leak_data),
    .values     (leak_value),
    .read       (1'b0),
    .read_index (1'b0),
    // One entry needs no read port
    /* verilator lint_off PINCONNECTEMPTY */
    .read_data  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign leak_a0 = leak_value[15:0];
  assign leak_a1 = leak_value[31:16];

  // Multiply a strong sum by its leakage fraction, coefficient bytes apart
  always_ff @(posedge clk) begin
    if (moment_valid) begin
      product_index <= moment_index;
      product_high <= $signed({moment_index != 2'd0 & moment_word[21], moment_word})
                    * $signed({1'b0, (moment_index == 2'd0) ? leak_a0[15:8] : leak_a1[15:8]});
      product_low <= $signed({moment_index != 2'd0 & moment_word[21], moment_word})
                   * $signed({1'b0, (moment_index == 2'd0) ? leak_a0[7:0] : leak_a1[7:0]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= moment_valid & (moment_index != 2'd3);
    end
  end

  // Add the partial products and shift right by 16
  assign product_shifted = 22'((product_high + (product_low >>> 8)) >>> 8);

  always_ff @(posedge clk) begin
    if (product_valid & (product_index == 2'd0)) begin
      leak_r0 <= product_shifted;
    end
    if (product_valid & (product_index == 2'd1)) begin
      leak_r1_re <= product_shifted;
    end
    if (product_valid & (product_index == 2'd2)) begin
      leak_r1_im <= product_shifted;
    end
    if (moment_valid & (moment_index == 2'd3)) begin
      moment_centre <= moment_word[20:16];
      moment_tag <= moment_word[15:0];
    end
  end

  // Subtract the leakage, clip r0 at zero and clamp r1
  assign error_r0 = $signed({1'b0, weak_r0}) - $signed({1'b0, leak_r0});
  assign error_r1_re = $signed({weak_r1_re[21], weak_r1_re}) - $signed({leak_r1_re[21], leak_r1_re});
  assign error_r1_im = $signed({weak_r1_im[21], weak_r1_im}) - $signed({leak_r1_im[21], leak_r1_im});

  assign r0_clip = error_r0[22];
  assign r1_re_clamp = (error_r1_re[22] != error_r1_re[21]);
  assign r1_im_clamp = (error_r1_im[22] != error_r1_im[21]);
  assign clip_r0 = r0_clip ? 22'd0 : error_r0[21:0];
  assign sat_r1_re = r1_re_clamp ? {error_r1_re[22], {21{~error_r1_re[22]}}} : error_r1_re[21:0];
  assign sat_r1_im = r1_im_clamp ? {error_r1_im[22], {21{~error_r1_im[22]}}} : error_r1_im[21:0];

  // Format both records
  assign strong_record = {strong_tag, strong_gate, 1'b0, strong_centre, 1'b0, 1'b0, strong_sat,
                          strong_r0, strong_r1_re, strong_r1_im};
  assign weak_record = {moment_tag, weak_gate, 1'b1, moment_centre, r1_re_clamp | r1_im_clamp, r0_clip,
                        weak_sat, clip_r0, sat_r1_re, sat_r1_im};

  // Count entries used or reserved, the output register included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      entries <= entries + {3'b000, strong_reserve} + {3'b000, weak_reserve} - {3'b000, pop};
    end
  end

  assign can_reserve = {entries <= 4'd6, entries <= 4'd7};

  // Queue completed records
  assign pop = rec_valid & rec_ready;
  assign load = ~rec_valid | rec_ready;
  assign from_memory = (stored != 3'd0);
  assign new_record = strong_valid ? strong_record : weak_record;
  assign push = (strong_valid | weak_valid) & (~load | from_memory);

  // Select entries by comparison, since pointers stop at DEPTH - 1
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push & (write_pointer == 3'(entry))) begin
        memory[entry] <= new_record;
      end
    end
  end

  always_comb begin
    head_record = memory[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == 3'(entry)) begin
        head_record = memory[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rec_data <= from_memory ? head_record : new_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (load) begin
        rec_valid <= from_memory | strong_valid | weak_valid;
      end
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 1'b1;
      end
      if (load & from_memory) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 1'b1;
      end
      stored <= stored + {2'b00, push} - {2'b00, load & from_memory};
    end
  end

  // Count segments whose weak gate 31 record is queued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_done <= 1'b0;
    end else begin
      seg_done <= weak_valid & (weak_gate == 5'd31);
    end
  end

  // Strong results complete where phase % FRAME is 4 % FRAME and weak ones where it is 2,
  // so the two trips never complete in one cycle and one queue write a cycle serves.
  assert property (@(posedge clk) disable iff (!rst_n) !(strong_valid & weak_valid))
    else $error("pcd_egress: strong and weak records completed in one cycle");

  // Keep reservations within the eight entries
  assert property (@(posedge clk) disable iff (!rst_n) entries <= 4'd8)
    else $error("pcd_egress: more than eight entries used or reserved");

endmodule
