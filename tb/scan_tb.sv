// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int CLOCK_CHAINS = 15;
  localparam int MAX_BITS = 16384;
  localparam int MIN_OVERLAP = 64;
  localparam int SINGLE_CLOCK_CYCLES = 128;

  // Ports of the design
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        in_first = 1'b0;
  logic [15:0] in_tag = '0;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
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

  // Streams of each chain, indexed by its own shift count
  bit          sent [CHAINS][MAX_BITS];
  bit          seen [CHAINS][MAX_BITS];
  int          count [CHAINS];
  int          length [CHAINS];
  bit [31:0]   state [CHAINS];

  int          shift_cycles;
  int          flops;
  int          seed;
  int          failures;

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

  // Step a chain's own pseudo-random source
  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[31];
  endfunction

  // One 40 ns shift cycle: drive, sample, then the rising edge of the running clocks
  task automatic shift_cycle(bit run_clk, bit run_pclk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][count[chain]];
    end
    #5;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][count[chain]] = scan_out[chain];
    end
    #15;
    clk = run_clk;
    pclk = run_pclk;
    #20;
    clk = 1'b0;
    pclk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain < CLOCK_CHAINS) ? run_clk : run_pclk) begin
        count[chain]++;
      end
    end
  endtask

  // Clock of a chain
  function automatic string clock_name(int chain);
    return (chain < CLOCK_CHAINS) ? "clk" : "pclk";
  endfunction

  // Chain length: the one delay at which the output repeats the input
  function automatic int find_length(int chain);
    int bits;
    bit match;
    bits = count[chain];
    for (int delay = 0; delay <= bits - MIN_OVERLAP; delay++) begin
      match = 1'b1;
      for (int index = delay; index < bits && match; index++) begin
        match = (seen[chain][index] == sent[chain][index - delay]);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int total;
    int longest;
    int shortest;
    int clock_longest;
    int clock_shortest;
    int single_start;

    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 4096;
    end
    if (shift_cycles > MAX_BITS - 1) begin
      shift_cycles = MAX_BITS - 1;
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      flops = -1;
    end

    // Fill each chain's pattern from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (seed + 1) ^ (32'h85eb_ca6b * (chain + 1));
      for (int index = 0; index < MAX_BITS; index++) begin
        sent[chain][index] = next_bit(chain);
      end
      count[chain] = 0;
    end
    $display("scan: %0d chains, %0d shift cycles at 40 ns, seed %0d", CHAINS, shift_cycles, seed);

    // Enter test mode and reset through the bypassed synchronizers
    test_mode = 1'b1;
    #120;
    rst_n = 1'b1;
    presetn = 1'b1;
    #80;
    scan_en = 1'b1;
    #40;

    // Shift with both clocks, then with each clock alone, then both again.
    // A chain that mixes the two clocks stops matching while one of them is held.
    single_start = shift_cycles / 2;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      if (cycle >= single_start && cycle < single_start + SINGLE_CLOCK_CYCLES) begin
        shift_cycle(1'b1, 1'b0);
      end else if (cycle >= single_start + SINGLE_CLOCK_CYCLES && cycle < single_start + 2 * SINGLE_CLOCK_CYCLES) begin
        shift_cycle(1'b0, 1'b1);
      end else begin
        shift_cycle(1'b1, 1'b1);
      end
      if (cycle % 1024 == 1023) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Sample the outputs once more after the last edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][count[chain]];
    end
    #5;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][count[chain]] = scan_out[chain];
      count[chain]++;
    end

    // Measure and report each chain
    total = 0;
    longest = 0;
    shortest = MAX_BITS;
    clock_longest = 0;
    clock_shortest = MAX_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = find_length(chain);
      if (length[chain] < 0) begin
        $display("scan: chain %2d FAIL, no delay of at most %0d repeats the input (%s)", chain,
                 count[chain] - MIN_OVERLAP, clock_name(chain));
        failures++;
      end else begin
        $display("scan: chain %2d length %5d (%s), %0d bits compared", chain, length[chain],
                 clock_name(chain), count[chain] - length[chain]);
        total += length[chain];
        longest = (length[chain] > longest) ? length[chain] : longest;
        shortest = (length[chain] < shortest) ? length[chain] : shortest;
        if (chain < CLOCK_CHAINS) begin
          clock_longest = (length[chain] > clock_longest) ? length[chain] : clock_longest;
          clock_shortest = (length[chain] < clock_shortest) ? length[chain] : clock_shortest;
        end
      end
    end

    // Every flop of the netlist must sit on a chain
    $display("scan: %0d flops on the chains, %0d in the netlist", total, flops);
    if (flops < 0) begin
      $display("scan: no +flops given, so the chains cannot be held to the netlist");
      failures++;
    end else if (failures == 0 && total != flops) begin
      $display("scan: FAIL, the chains hold %0d flops of %0d", total, flops);
      failures++;
    end
    if (failures == 0 && shortest > 0 && clock_shortest > 0) begin
      $display("scan: balance of chains 0 to 14 %0d / %0d = %.4f", clock_longest, clock_shortest,
               real'(clock_longest) / real'(clock_shortest));
      $display("scan: balance of all chains %0d / %0d = %.4f", longest, shortest,
               real'(longest) / real'(shortest));
    end

    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "%0d scan faults", failures);
    end
  end

endmodule

// Clock gate of the kit for the netlist, which its Liberty does not model.
// The enable latch is open while CLK is low, as the cell's Liberty states.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
