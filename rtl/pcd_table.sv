// Configuration table

module pcd_table #(
  parameter int                       ENTRIES = 32,
  parameter int                       WIDTH   = 6,
  parameter logic [ENTRIES*WIDTH-1:0] RESET   = '0,
  localparam int                      INDEX_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     write,
  input  logic [INDEX_W-1:0]       index,
  input  logic [WIDTH-1:0]         data,

  output logic [ENTRIES*WIDTH-1:0] values,
  input  logic                     read,
  input  logic [INDEX_W-1:0]       read_index,
  output logic [WIDTH-1:0]         read_data
);

  logic             table_clk;
  logic [WIDTH-1:0] memory [ENTRIES];

  // Clock the table only for a write to it, and in reset. A simulator
  // applies an asynchronous reset on its falling edge only, so a table whose
  // reset is low from time zero would stay unset without a clock edge.
  pcd_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Write one entry; the gated clock ticks only in a write
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        memory[entry] <= RESET[WIDTH*entry +: WIDTH];
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (index == INDEX_W'(entry)) begin
          memory[entry] <= data;
        end
      end
    end
  end

  // Pack the entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_pack
    assign values[WIDTH*entry +: WIDTH] = memory[entry];
  end

  // Read one entry back into a register on the free clock, so that the
  // read-back path to the register block starts at a flop beside the table
  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= memory[read_index];
    end
  end

endmodule
