// Whitening unit testbench

module pcd_whiten_tb;

  parameter int LANES = 2;
  localparam int INFO_W = 8;
  localparam int STEPS = 8 / LANES;

  logic                clk;
  logic                rst_n;
  logic                in_valid;
  logic                in_first;
  logic                in_last;
  logic [255:0]        in_words;
  logic [INFO_W-1:0]   in_info;
  logic [191:0]        coef;
  logic                coef_write;
  logic [3:0]          coef_index;
  logic [11:0]         coef_data;
  logic                coef_read;
  logic [3:0]          coef_read_index;
  logic [11:0]         coef_read_data;
  logic                out_valid;
  logic                out_first;
  logic                out_last;
  logic [4:0]          out_pulse;
  logic [1:0]          out_sub;
  logic [32*LANES-1:0] out_samples;
  logic                out_sat;
  logic [INFO_W-1:0]   out_info;

  string               folder;
  int                  stimulus_file;
  int                  expected_file;
  int                  cycle;
  int                  outputs;
  int                  errors;
  int                  read_cycles [$];
  bit                  stimulus_done;
  int                  table_loads;

  pcd_whiten #(
    .LANES  (LANES),
    .INFO_W (INFO_W)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_words        (in_words),
    .in_info         (in_info),
    .coef_write      (coef_write),
    .coef_index      (coef_index),
    .coef_data       (coef_data),
    .coef_read       (coef_read),
    .coef_read_index (coef_read_index),
    .coef_read_data  (coef_read_data),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_pulse       (out_pulse),
    .out_sub         (out_sub),
    .out_samples     (out_samples),
    .out_sat         (out_sat),
    .out_info        (out_info)
  );

  // Write a new matrix into the unit's table while the input is idle, then
  // read every entry back one cycle after its read strobe
  task automatic load_matrix(input logic [191:0] matrix);
    for (int entry = 0; entry < 16; entry++) begin
      coef_write = 1'b1;
      coef_index = 4'(entry);
      coef_data = matrix[12*entry +: 12];
      @(negedge clk);
    end
    coef_write = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      coef_read = 1'b1;
      coef_read_index = 4'(entry);
      @(negedge clk);
      coef_read = 1'b0;
      coef_read_index = 4'(15 - entry);
      @(negedge clk);
      if (coef_read_data !== matrix[12*entry +: 12]) begin
        $error("matrix entry %0d reads back %h, written %h", entry, coef_read_data, matrix[12*entry +: 12]);
        errors++;
      end
    end
    coef = matrix;
    table_loads++;
  endtask

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Drive one stimulus line per cycle
  initial begin
    int code;
    logic               valid;
    logic               first;
    logic               last;
    logic [INFO_W-1:0]  info;
    logic [191:0]       next_coef;
    logic [255:0]       words;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_words = '0;
    in_info = '0;
    coef = '0;
    coef_write = 1'b0;
    coef_index = '0;
    coef_data = '0;
    coef_read = 1'b0;
    coef_read_index = '0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give +vectors=FOLDER");
    end
    stimulus_file = $fopen({folder, "/whiten_stimulus.txt"}, "r");
    expected_file = $fopen({folder, "/whiten_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", folder);
    end
    $display("whiten LANES=%0d: vectors from %s", LANES, folder);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    while (!$feof(stimulus_file)) begin
      code = $fscanf(stimulus_file, "%h %h %h %h %h %h\n", valid, first, last, info, next_coef, words);
      if (code != 6) begin
        break;
      end
      if (next_coef !== coef) begin
        if (valid) begin
          $error("the vectors change the matrix during a read");
          errors++;
        end
        in_valid = 1'b0;
        load_matrix(next_coef);
      end
      in_valid = valid;
      in_first = first;
      in_last = last;
      in_info = info;
      // Hold the words until the next read, as the cube does
      if (valid) begin
        in_words = words;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    stimulus_done = 1'b1;
  end

  // Compare every output cycle with the reference
  initial begin
    int                  code;
    logic                first;
    logic                last;
    logic [4:0]          pulse;
    logic [1:0]          sub;
    logic                sat;
    logic [INFO_W-1:0]   info;
    logic [32*LANES-1:0] samples;
    int                  read_cycle;
    forever begin
      @(posedge clk);
      if (in_valid) begin
        read_cycles.push_back(cycle);
      end
      if (out_valid) begin
        code = $fscanf(expected_file, "%h %h %h %h %h %h %h\n", first, last, pulse, sub, sat, info, samples);
        if (code != 7) begin
          $error("output %0d: more outputs than expected", outputs);
          errors++;
        end else if ({out_first, out_last, out_pulse, out_sub, out_sat, out_info, out_samples}
                     !== {first, last, pulse, sub, sat, info, samples}) begin
          $error("output %0d: got first %b last %b pulse %0d sub %0d sat %b info %h samples %h, expected %b %b %0d %0d %b %h %h",
                 outputs, out_first, out_last, out_pulse, out_sub, out_sat, out_info, out_samples,
                 first, last, pulse, sub, sat, info, samples);
          errors++;
        end
        if (outputs % STEPS == 0) begin
          read_cycle = read_cycles.pop_front();
          if (cycle - read_cycle > 12) begin
            $error("output %0d: %0d cycles after its read", outputs, cycle - read_cycle);
            errors++;
          end
        end
        outputs++;
      end
      cycle++;
    end
  end

  // Finish once the stimulus has drained
  initial begin
    int code;
    logic [31:0] rest;
    wait (stimulus_done);
    repeat (20) @(posedge clk);
    code = $fscanf(expected_file, "%h", rest);
    if (code == 1) begin
      $error("fewer outputs than expected: %0d, next %h", outputs, rest);
      errors++;
    end
    if (errors == 0 && outputs > 0) begin
      $display("whiten LANES=%0d: %0d outputs checked, %0d matrices written and read back", LANES, outputs,
               table_loads);
      $display("1 passed, 0 failed");
    end else begin
      $display("whiten LANES=%0d: %0d errors in %0d outputs", LANES, errors, outputs);
      $display("0 passed, 1 failed");
      $fatal(1, "whiten test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #10ms;
    $fatal(1, "watchdog expired");
  end

endmodule
