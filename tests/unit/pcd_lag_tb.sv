// Lag-sum unit testbench

module pcd_lag_tb;

  parameter int LANES = 2;
  localparam int INFO_W = 8;

  logic                clk;
  logic                rst_n;
  logic                in_valid;
  logic                in_first;
  logic                in_last;
  logic [4:0]          in_pulse;
  logic [1:0]          in_sub;
  logic [32*LANES-1:0] in_samples;
  logic                in_sat;
  logic [INFO_W-1:0]   in_info;
  logic                out_valid;
  logic [21:0]         out_r0;
  logic [21:0]         out_r1_re;
  logic [21:0]         out_r1_im;
  logic                out_sat;
  logic [INFO_W-1:0]   out_info;

  string               folder;
  int                  stimulus_file;
  int                  expected_file;
  int                  cycle;
  int                  results;
  int                  errors;
  int                  last_cycles [$];
  bit                  stimulus_done;

  pcd_lag #(
    .LANES  (LANES),
    .INFO_W (INFO_W)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_pulse   (in_pulse),
    .in_sub     (in_sub),
    .in_samples (in_samples),
    .in_sat     (in_sat),
    .in_info    (in_info),
    .out_valid  (out_valid),
    .out_r0     (out_r0),
    .out_r1_re  (out_r1_re),
    .out_r1_im  (out_r1_im),
    .out_sat    (out_sat),
    .out_info   (out_info)
  );

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Drive one stimulus line per cycle
  initial begin
    int                  code;
    logic                valid;
    logic                first;
    logic                last;
    logic [4:0]          pulse;
    logic [1:0]          sub;
    logic                sat;
    logic [INFO_W-1:0]   info;
    logic [32*LANES-1:0] samples;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_pulse = '0;
    in_sub = '0;
    in_samples = '0;
    in_sat = 1'b0;
    in_info = '0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give +vectors=FOLDER");
    end
    stimulus_file = $fopen({folder, "/lag_stimulus.txt"}, "r");
    expected_file = $fopen({folder, "/lag_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", folder);
    end
    $display("lag LANES=%0d: vectors from %s", LANES, folder);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    while (!$feof(stimulus_file)) begin
      code = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h\n", valid, first, last, pulse, sub, sat, info, samples);
      if (code != 8) begin
        break;
      end
      in_valid = valid;
      in_first = first;
      in_last = last;
      in_pulse = pulse;
      in_sub = sub;
      in_sat = sat;
      in_info = info;
      in_samples = samples;
      @(negedge clk);
    end
    in_valid = 1'b0;
    stimulus_done = 1'b1;
  end

  // Compare every result with the reference
  initial begin
    int                code;
    logic [21:0]       r0;
    logic [21:0]       r1_re;
    logic [21:0]       r1_im;
    logic              sat;
    logic [INFO_W-1:0] info;
    int                last_cycle;
    forever begin
      @(posedge clk);
      if (in_valid && in_last) begin
        last_cycles.push_back(cycle);
      end
      if (out_valid) begin
        code = $fscanf(expected_file, "%h %h %h %h %h\n", r0, r1_re, r1_im, sat, info);
        if (code != 5) begin
          $error("result %0d: more results than expected", results);
          errors++;
        end else if ({out_r0, out_r1_re, out_r1_im, out_sat, out_info} !== {r0, r1_re, r1_im, sat, info}) begin
          $error("result %0d: got r0 %h r1 %h %h sat %b info %h, expected %h %h %h %b %h",
                 results, out_r0, out_r1_re, out_r1_im, out_sat, out_info, r0, r1_re, r1_im, sat, info);
          errors++;
        end
        last_cycle = last_cycles.pop_front();
        if (cycle - last_cycle > 8) begin
          $error("result %0d: %0d cycles after the last input", results, cycle - last_cycle);
          errors++;
        end
        results++;
      end
      cycle++;
    end
  end

  // Finish once the stimulus has drained
  initial begin
    int         code;
    logic [31:0] rest;
    wait (stimulus_done);
    repeat (20) @(posedge clk);
    code = $fscanf(expected_file, "%h", rest);
    if (code == 1) begin
      $error("fewer results than expected: %0d, next %h", results, rest);
      errors++;
    end
    if (errors == 0 && results > 0) begin
      $display("lag LANES=%0d: %0d results checked", LANES, results);
      $display("1 passed, 0 failed");
    end else begin
      $display("lag LANES=%0d: %0d errors in %0d results", LANES, errors, results);
      $display("0 passed, 1 failed");
      $fatal(1, "lag test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #10ms;
    $fatal(1, "watchdog expired");
  end

endmodule
