// APB3 slave
module rtr_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request_toggle,
  output logic [11:2] request_addr,
  output logic [15:0] request_wdata,
  output logic        request_write,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic handshake_rst_n;
  logic busy;
  logic start;
  logic launch;
  logic refuse;
  logic ack_sync;
  logic ack_seen;
  logic ack_event;
  logic finish;

  // hold the pclk end in reset with either domain
  assign handshake_rst_n = rst_n & core_rst_n;

  // start on a setup phase, or on an access phase left over from a reset
  assign start = apb_psel & !busy & !apb_pready;
  assign launch = start & core_rst_n;

  // refuse while the clk logic is in reset, and abandon a waiting access
  assign refuse = (start | busy) & !core_rst_n;

  // synchronize the acknowledge toggle
  rtr_sync u_ack_sync (
    .clk(pclk),
    .rst_n(handshake_rst_n),
    .async_in(ack_toggle),
    .sync_out(ack_sync)
  );

  // The clk end clears its toggle when rst_n resets it, and that false edge can
  // arrive together with the reset. Give the reset priority to avoid finishing
  // an access with stale data.
  assign ack_event = ack_sync ^ ack_seen;
  assign finish = busy & core_rst_n & ack_event;

  // request toggle and acknowledge edge
  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (launch) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // hold the request while its toggle crosses
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_addr <= apb_paddr[11:2];
      request_wdata <= apb_pwdata[15:0];
      request_write <= apb_pwrite;
    end
  end

  // transfer state
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      busy <= launch | busy & core_rst_n & !ack_event;
      apb_pready <= refuse | finish;
      apb_pslverr <= refuse | finish & ack_error;
    end
  end

  // Load the read data in every cycle so that the bus is 0 outside the
  // completing cycle without a reset on the data flops.
  always_ff @(posedge pclk) begin
    apb_prdata <= finish ? ack_rdata : 32'd0;
  end

endmodule
