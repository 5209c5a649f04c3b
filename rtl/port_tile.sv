// Port tile
module port_tile
  import rtr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out,
  input  logic [FLIT_W-1:0]            rx_flit,
  input  logic                         rx_valid,
  output logic [NUM_VC-1:0]            rx_credit,
  output logic [FLIT_W-1:0]            tx_flit,
  output logic                         tx_valid,
  input  logic [NUM_VC-1:0]            tx_credit,
  input  logic [6:0]                   cfg_coord_x,
  input  logic [6:0]                   cfg_coord_y,
  input  logic [3:0]                   cfg_express_span,
  input  logic [7:0]                   cfg_link_disable,
  output logic [NUM_VC-1:0]            req_valid,
  output logic [NUM_VC-1:0]            req_head,
  output logic [NUM_VC-1:0]            req_tail,
  output logic [NUM_VC-1:0]            req_more,
  output logic [NUM_VC-1:0]            req_second_tail,
  output logic [NUM_VC-1:0]            req_probe,
  output logic [NUM_VC-1:0][PORT_W-1:0] req_port,
  output logic [NUM_VC-1:0][PORT_W-1:0] req_escape_port,
  output logic [NUM_VC-1:0]            req_second_head,
  output logic [NUM_VC-1:0]            req_second_probe,
  output logic [NUM_VC-1:0][PORT_W-1:0] req_second_port,
  output logic [NUM_VC-1:0][PORT_W-1:0] req_second_escape_port,
  input  logic                         grant_valid,
  input  logic [VC_W-1:0]              grant_vc,
  input  logic [VC_W-1:0]              grant_out_vc,
  input  logic                         grant_escape,
  output logic [FLIT_W-1:0]            switch_flit,
  input  logic [FLIT_W-1:0]            xbar_flit,
  input  logic                         xbar_valid,
  output logic [NUM_VC-1:0]            credit_pulse,
  input  logic [1:0]                   cg_root_en
);

  logic              tile_rst_n;
  logic              datapath_clk;

  logic              in_valid;
  logic [FLIT_W-1:0] in_flit;
  logic [PORT_W-1:0] in_port;
  logic [PORT_W-1:0] in_escape_port;
  logic              in_detour_hop;
  logic [VC_W-1:0]   in_vc;

  logic [NUM_VC-1:0] write_vector;
  logic [NUM_VC-1:0] grant_select;
  logic [NUM_VC-1:0] pop_vector;
  logic [FLIT_W-1:0] front_flit [NUM_VC];
  logic [NUM_VC-1:0] front_detour_hop;
  logic [FLIT_W-1:0] granted_flit;
  logic              granted_detour_hop;
  logic              switch_detoured;
  logic [FLIT_W-1:0] switch_next;

  // tie scan outputs until insertion
  assign scan_out = '0;

  // register the reset on entry
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // gate the datapath tree
  rtr_clock_gate u_root_gate (
    .clk(clk),
    .enable(in_valid || cg_root_en[0] || cg_root_en[1] || !tile_rst_n),
    .scan_en(scan_en),
    .gated_clk(datapath_clk)
  );

  // register the link input and route it
  rtr_input_stage u_input (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .rx_flit(rx_flit),
    .rx_valid(rx_valid),
    .cfg_coord_x(cfg_coord_x),
    .cfg_coord_y(cfg_coord_y),
    .cfg_express_span(cfg_express_span),
    .cfg_link_disable(cfg_link_disable),
    .in_valid(in_valid),
    .in_flit(in_flit),
    .in_port(in_port),
    .in_escape_port(in_escape_port),
    .in_detour_hop(in_detour_hop)
  );

  // decode buffer write and pop
  assign in_vc = in_flit[SB_VC_LSB +: VC_W];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      write_vector[v] = in_valid && (in_vc == VC_W'(v));
      grant_select[v] = grant_vc == VC_W'(v);
    end
  end

  assign pop_vector = grant_valid ? grant_select : '0;

  // buffer each VC
  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    rtr_vc_buffer u_buffer (
      .clk(clk),
      .gated_clk(datapath_clk),
      .rst_n(tile_rst_n),
      .write_en(write_vector[v]),
      .write_flit(in_flit),
      .write_port(in_port),
      .write_escape_port(in_escape_port),
      .write_detour_hop(in_detour_hop),
      .pop(pop_vector[v]),
      .front_flit(front_flit[v]),
      .front_detour_hop(front_detour_hop[v]),
      .req_valid(req_valid[v]),
      .req_head(req_head[v]),
      .req_tail(req_tail[v]),
      .req_more(req_more[v]),
      .req_second_tail(req_second_tail[v]),
      .req_probe(req_probe[v]),
      .req_port(req_port[v]),
      .req_escape_port(req_escape_port[v]),
      .req_second_head(req_second_head[v]),
      .req_second_probe(req_second_probe[v]),
      .req_second_port(req_second_port[v]),
      .req_second_escape_port(req_second_escape_port[v])
    );
  end

  // select the granted front
  always_comb begin
    granted_flit = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      granted_flit = granted_flit | ({FLIT_W{grant_select[v]}} & front_flit[v]);
    end
  end

  assign granted_detour_hop = |(grant_select & front_detour_hop);

  // rewrite vc and detoured
  assign switch_detoured = granted_flit[SB_DETOUR_BIT] || (granted_detour_hop && !grant_escape);
  assign switch_next = {granted_flit[FLIT_W-1:SB_DETOUR_BIT+1], switch_detoured, granted_flit[SB_DETOUR_BIT-1:SB_VC_LSB+VC_W], grant_out_vc, granted_flit[SB_VC_LSB-1:0]};

  // load the switch register
  always_ff @(posedge datapath_clk) begin
    if (grant_valid)
      switch_flit <= switch_next;
  end

  // return credits for popped flits
  always_ff @(posedge clk) begin
    if (!tile_rst_n)
      rx_credit <= '0;
    else
      rx_credit <= pop_vector;
  end

  // load the output register
  // The destination enable equals xbar_valid outside reset and comes from a register
  // beside the tile, so the output register's clock gate does not wait on the crossbar.
  always_ff @(posedge datapath_clk) begin
    if (cg_root_en[1])
      tx_flit <= xbar_flit;
  end

  always_ff @(posedge clk) begin
    if (!tile_rst_n)
      tx_valid <= 1'b0;
    else
      tx_valid <= xbar_valid;
  end

  // forward partner credits
  always_ff @(posedge clk) begin
    if (!tile_rst_n)
      credit_pulse <= '0;
    else
      credit_pulse <= tx_credit;
  end

  // arm the checks
  // Check only after three edges in a row in reset, because a random start state can hold
  // the reset synchronizers low for up to two. Only the assertions read this logic, so
  // synthesis removes it, and its initial values matter only in simulation.
  logic [2:0] reset_history = 3'b111;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], tile_rst_n};
    if (reset_history == 3'b000)
      checks_armed <= 1'b1;
  end

  // check credit return
  credit_per_pop: assert property (@(posedge clk) disable iff (!tile_rst_n || !checks_armed) !$past(tile_rst_n) || rx_credit == $past(pop_vector));
  credit_one_hot: assert property (@(posedge clk) disable iff (!tile_rst_n || !checks_armed) (rx_credit & (rx_credit - 1'b1)) == '0);

endmodule
