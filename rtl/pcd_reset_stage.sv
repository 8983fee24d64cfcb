// Reset stage of one unit

module pcd_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst_n,
  input  logic test_mode,
  output logic unit_rst_n
);

  logic stage;

  // Assert with the port, release one edge after the synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= sync_rst_n;
    end
  end

  // Scan controls the reset directly in test mode
  assign unit_rst_n = test_mode ? rst_n : stage;

endmodule
