// APB bridge

module pcd_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        req,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  output logic        write,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err,
  input  logic        core_rst_n
);

  logic rst_n;
  logic ack_sync;
  logic core_ready;
  logic access;
  logic launch;

  // Release the bridge from reset
  pcd_reset_sync u_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .sync_rst_n (rst_n)
  );

  // Bring in the acknowledge and the core reset level.
  // Both start high after a bridge reset: the bridge then waits for the
  // acknowledge to be seen low before it starts, and an access that meets a
  // core in reset ends with an error once the synchronizer shows it.
  pcd_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  pcd_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // Start a request once the last handshake has closed
  assign access = apb_sel && apb_enable && !apb_ready;
  assign launch = access && core_ready && !req && !ack_sync;

  // Hold the request fields until the handshake closes
  always_ff @(posedge pclk) begin
    if (launch) begin
      addr <= apb_addr;
      wdata <= apb_wdata;
      write <= apb_write;
    end
  end

  // Raise the request and end the access
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else if (!core_ready) begin
      req <= 1'b0;
      apb_ready <= access;
      apb_slverr <= access;
      apb_rdata <= '0;
    end else if (req && ack_sync) begin
      req <= 1'b0;
      apb_ready <= 1'b1;
      apb_slverr <= err;
      apb_rdata <= write ? '0 : rdata;
    end else begin
      req <= req || launch;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end
  end

endmodule
