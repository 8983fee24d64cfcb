// Sample cube

module pcd_cube #(
  parameter int WRITE_PORTS = 1
) (
  input  logic                      clk,
  // The bank assertions sample the reset too, which lint takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                      read_valid,
  input  logic                      read_half,
  input  logic [8:0]                read_address,
  output logic [255:0]              read_words,

  input  logic [WRITE_PORTS-1:0]    write_valid,
  input  logic                      write_half,
  input  logic [2*WRITE_PORTS-1:0]  write_bank,
  input  logic [9*WRITE_PORTS-1:0]  write_address,
  input  logic [64*WRITE_PORTS-1:0] write_data
);

  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0]       bank_read;
  logic [8:0]       bank_address [8];
  logic [63:0]      bank_data [8];
  logic [63:0]      bank_out [8];
  logic [63:0]      capture [8];
  logic             read_valid_1;
  logic             read_valid_2;
  logic             read_half_1;
  logic             read_half_2;
  logic             select_half;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic                   read_hit;
    logic [WRITE_PORTS-1:0] write_hit;
    logic [8:0]             next_address;
    logic [63:0]            next_data;

    // Decode the requests for this bank
    assign read_hit = read_valid & (read_half == bank[2]);
    for (genvar port = 0; port < WRITE_PORTS; port++) begin : g_hit
      assign write_hit[port] = write_valid[port] & (write_half == bank[2]) & (write_bank[2*port +: 2] == bank[1:0]);
    end

    // Select address and word
    always_comb begin
      next_address = write_address[8:0];
      next_data = write_data[63:0];
      for (int port = 1; port < WRITE_PORTS; port++) begin
        if (write_hit[port]) begin
          next_address = write_address[9*port +: 9];
          next_data = write_data[64*port +: 64];
        end
      end
      if (read_hit) begin
        next_address = read_address;
      end
    end

    // Register enables in front of the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_read[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= read_hit | (|write_hit);
        bank_write[bank] <= |write_hit;
        bank_read[bank] <= read_hit;
      end
    end

    // Register address and word
    always_ff @(posedge clk) begin
      bank_address[bank] <= next_address;
      bank_data[bank] <= next_data;
    end

    pcd_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .read       (bank_read[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_data[bank]),
      .read_data  (bank_out[bank])
    );

    // Capture read data with no logic in front
    always_ff @(posedge clk) begin
      capture[bank] <= bank_out[bank];
    end

    // Allow one access per bank and cycle
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0({read_hit, write_hit}))
      else $error("pcd_cube: bank %0d has two accesses in one cycle", bank);
  end

  // Track the half of the last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= read_valid;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_half_1 <= read_half;
    end
    if (read_valid_1) begin
      read_half_2 <= read_half_1;
    end
    if (read_valid_2) begin
      select_half <= read_half_2;
    end
  end

  // Register the read half in each channel, so that one word of a pair leaves it.
  // The word holds until the next read, since the captures hold between reads.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [63:0] half_word;

    always_ff @(posedge clk) begin
      half_word <= select_half ? capture[pair+4] : capture[pair];
    end

    assign read_words[64*pair +: 64] = half_word;
  end

endmodule
