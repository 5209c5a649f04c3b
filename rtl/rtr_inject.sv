// Injection port
module rtr_inject
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [FLIT_W-1:0]    local_in_flit,
  input  logic                 local_in_valid,
  output logic                 local_in_ready,
  input  logic                 init_done,

  input  logic [COORD_W-1:0]   cfg_coord_x,
  input  logic [COORD_W-1:0]   cfg_coord_y,
  input  logic [3:0]           cfg_express_span,
  input  logic [7:0]           cfg_link_disable,

  output logic                 weight_read_en,
  output logic [GROUP_W-1:0]   weight_read_group,
  input  logic [63:0]          weight_read_data,

  output logic [1:0]           lane_req_valid,
  output logic [1:0]           lane_req_head,
  output logic [1:0]           lane_req_tail,
  output logic [1:0]           lane_req_more,
  output logic [1:0]           lane_req_second_tail,
  output logic [1:0][PORT_W-1:0] lane_req_port,
  output logic [1:0][PORT_W-1:0] lane_req_escape_port,
  output logic [1:0]           lane_req_second_head,
  output logic [1:0][PORT_W-1:0] lane_req_second_port,
  output logic [1:0][PORT_W-1:0] lane_req_second_escape_port,

  input  logic [FLIT_W-1:0]    probe_flit,
  input  logic                 probe_detour_hop,
  input  logic [FLIT_W-1:0]    reply_flit,
  input  logic                 reply_detour_hop,

  input  logic                 grant_valid,
  input  logic [VC_W-1:0]      grant_vc,
  input  logic [VC_W-1:0]      grant_out_vc,
  input  logic                 grant_escape,
  output logic [FLIT_W-1:0]    switch_flit
);

  localparam int ENTRY_W = FLIT_W + META_W;
  localparam logic LANE_A = 1'b0;
  localparam logic LANE_B = 1'b1;

  // local input register
  logic                accept;
  logic                packet_open;
  logic                packet_lane;
  logic                next_lane;
  logic [6:0]          lane_flits [2];
  logic [6:0]          lane_flits_kept [2];
  logic [6:0]          lane_flits_added [2];
  logic [6:0]          lane_flits_next [2];
  logic                prefer_b;
  logic                prefer_b_kept;
  logic                prefer_b_added;
  logic                prefer_b_next;
  logic                input_valid;
  logic                input_lane;
  logic [FLIT_W-1:0]   input_flit;

  // route and metadata of the input register
  logic [PORT_W-1:0]   mesh_port;
  logic [PORT_W-1:0]   escape_port;
  logic [PORT_W-1:0]   express_port;
  logic [PORT_W-1:0]   detour_a_port;
  logic                detour_a_hop;
  logic [PORT_W-1:0]   detour_b_port;
  logic                detour_b_hop;
  logic                input_detoured;
  logic [4*NUM_CLASS-1:0] input_weights;
  logic [NUM_CLASS-1:0] input_enables;
  logic [META_W-1:0]   input_meta;
  logic [ENTRY_W-1:0]  input_entry;

  // lanes
  logic [1:0]          lane_input_load;
  logic [1:0]          lane_input_valid;
  logic [1:0]          lane_bypass;
  logic [1:0]          lane_write_en;
  logic [5:0]          lane_write_addr [2];
  logic [1:0]          lane_room_next;
  logic [1:0]          lane_read_request;
  logic [1:0]          lane_read_grant;
  logic [5:0]          lane_read_addr [2];
  logic [1:0]          lane_pop;
  logic [FLIT_W-1:0]   lane_front_flit [2];
  logic [1:0]          lane_front_detour_hop;

  // queue macros
  logic                queue_read_en;
  logic [6:0]          queue_read_addr;
  logic [ENTRY_W-1:0]  queue_read_data;
  logic                queue_write_en;
  logic [6:0]          queue_write_addr;
  logic                read_last_lane;
  logic                read_lane;

  // ready and switch register inputs
  logic                ready_next;
  logic                ready_held;
  logic [FLIT_W-1:0]   switch_next;

  // draw generator
  logic [15:0]         lfsr;
  logic [15:0]         lfsr_next;
  logic [13:0]         lane_draw_next [2];

  // take a local flit
  // A flit continues the open packet, and a new packet goes to the lane that holds fewer
  // flits, lane A on a tie.
  assign accept = local_in_valid && local_in_ready;
  assign next_lane = packet_open ? packet_lane : prefer_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_lane <= LANE_A;
      input_valid <= 1'b0;
      input_lane <= LANE_A;
    end else begin
      if (accept) begin
        packet_open <= !local_in_flit[SB_TYPE_LSB+1];
        packet_lane <= next_lane;
      end
      input_valid <= accept;
      input_lane <= next_lane;
    end
  end

  // Clear probe and reply on entry, because only the load balancer may send them.
  always_ff @(posedge clk) begin
    if (accept)
      input_flit <= {local_in_flit[FLIT_W-1:SB_REPLY_BIT+1], 2'b00, local_in_flit[SB_PROBE_BIT-1:0]};
  end

  // count the flits of each lane
  // The count covers the local input register, the half, a read in flight and the
  // prefetch. Both outcomes of the next edge are compared ahead, so local_in_valid only
  // selects between them, and the choice is registered for the next packet.
  for (genvar l = 0; l < 2; l++) begin : g_lane_flits
    assign lane_flits_kept[l] = lane_flits[l] - 7'(lane_pop[l]);
    assign lane_flits_added[l] = lane_flits_kept[l] + 7'(next_lane == 1'(l));
    assign lane_flits_next[l] = accept ? lane_flits_added[l] : lane_flits_kept[l];
  end

  assign prefer_b_kept = lane_flits_kept[LANE_B] < lane_flits_kept[LANE_A];
  assign prefer_b_added = lane_flits_added[LANE_B] < lane_flits_added[LANE_A];
  assign prefer_b_next = accept ? prefer_b_added : prefer_b_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_flits[LANE_A] <= '0;
      lane_flits[LANE_B] <= '0;
      prefer_b <= 1'b0;
    end else begin
      lane_flits[LANE_A] <= lane_flits_next[LANE_A];
      lane_flits[LANE_B] <= lane_flits_next[LANE_B];
      prefer_b <= prefer_b_next;
    end
  end

  // raise ready when the lane of the next flit has room
  always_comb begin
    logic packet_open_next;
    logic packet_lane_next;
    logic lane_after;
    packet_open_next = accept ? !local_in_flit[SB_TYPE_LSB+1] : packet_open;
    packet_lane_next = accept ? next_lane : packet_lane;
    lane_after = packet_open_next ? packet_lane_next : prefer_b_next;
    ready_next = init_done && lane_room_next[lane_after];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_held <= 1'b0;
    else
      ready_held <= ready_next;
  end

  // The register clears only at the edge at which this logic enters reset. Gate it with
  // the reset to avoid taking a flit at that edge that the reset then drops.
  assign local_in_ready = ready_held && rst_n;

  // compute the route at enqueue
  rtr_route_compute u_route (
    .coord_x(cfg_coord_x),
    .coord_y(cfg_coord_y),
    .express_span(cfg_express_span),
    .link_disable(cfg_link_disable),
    .dest_x(input_flit[HD_DEST_X_LSB +: COORD_W]),
    .dest_y(input_flit[HD_DEST_Y_LSB +: COORD_W]),
    .mesh_port(mesh_port),
    .escape_port(escape_port),
    .express_port(express_port),
    .detour_a_port(detour_a_port),
    .detour_a_hop(detour_a_hop),
    .detour_b_port(detour_b_port),
    .detour_b_hop(detour_b_hop),
    .detoured_a_port(),
    .detoured_b_port()
  );

  // keep the weights of a head, read as it was taken
  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_weights
    assign input_weights[4*c +: 4] = weight_read_data[c*WEIGHT_W +: 4];
    assign input_enables[c] = weight_read_data[c*WEIGHT_W + WEIGHT_W - 1];
  end

  // pack the metadata
  // A head that arrives already detoured is routed as class mesh, so every class output is its escape output.
  assign input_detoured = input_flit[SB_DETOUR_BIT];
  assign input_meta = {input_enables,
                       input_weights,
                       input_flit[HD_GROUP_LSB +: GROUP_W],
                       detour_b_hop && !input_detoured,
                       detour_a_hop && !input_detoured,
                       input_detoured ? mesh_port : detour_b_port,
                       input_detoured ? mesh_port : detour_a_port,
                       input_detoured ? mesh_port : express_port,
                       mesh_port,
                       escape_port};
  assign input_entry = {input_meta, input_flit};

  // enqueue into the lanes
  assign lane_input_load[LANE_A] = accept && next_lane == LANE_A;
  assign lane_input_load[LANE_B] = accept && next_lane == LANE_B;
  assign lane_input_valid[LANE_A] = input_valid && input_lane == LANE_A;
  assign lane_input_valid[LANE_B] = input_valid && input_lane == LANE_B;

  // arbitrate the macro read port
  always_comb begin
    if (lane_read_request == 2'b11)
      read_lane = !read_last_lane;
    else
      read_lane = lane_read_request[LANE_B];
  end

  assign queue_read_en = |lane_read_request;
  assign lane_read_grant[LANE_A] = queue_read_en && read_lane == LANE_A;
  assign lane_read_grant[LANE_B] = queue_read_en && read_lane == LANE_B;
  assign queue_read_addr = {read_lane, lane_read_addr[read_lane]};

  assign queue_write_en = |lane_write_en;
  assign queue_write_addr = {input_lane, lane_write_addr[input_lane]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_last_lane <= LANE_B;
    else if (queue_read_en)
      read_last_lane <= read_lane;
  end

  // queue macros, flit low, flit high, sideband and metadata
  rtr_ram_1r1w #(.DEPTH(128), .WIDTH(64)) u_queue_ram_0 (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(queue_read_en),
    .read_addr(queue_read_addr),
    .read_data(queue_read_data[63:0]),
    .write_en(queue_write_en),
    .write_addr(queue_write_addr),
    .write_data(input_entry[63:0])
  );

  rtr_ram_1r1w #(.DEPTH(128), .WIDTH(64)) u_queue_ram_1 (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(queue_read_en),
    .read_addr(queue_read_addr),
    .read_data(queue_read_data[127:64]),
    .write_en(queue_write_en),
    .write_addr(queue_write_addr),
    .write_data(input_entry[127:64])
  );

  rtr_ram_1r1w #(.DEPTH(128), .WIDTH(64)) u_queue_ram_2 (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(queue_read_en),
    .read_addr(queue_read_addr),
    .read_data(queue_read_data[191:128]),
    .write_en(queue_write_en),
    .write_addr(queue_write_addr),
    .write_data(input_entry[191:128])
  );

  // read the weights of every head at the pins
  // Take the address straight from local_in_flit, because the pins arrive late in the cycle.
  assign weight_read_en = local_in_valid && local_in_flit[SB_TYPE_LSB];
  assign weight_read_group = local_in_flit[HD_GROUP_LSB +: GROUP_W];

  // step the Galois LFSR every cycle
  assign lfsr_next = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? LFSR_TAPS : 16'h0000);

  always_ff @(posedge clk) begin
    if (!rst_n)
      lfsr <= LFSR_SEED;
    else
      lfsr <= lfsr_next;
  end

  assign lane_draw_next[LANE_A] = lfsr_next[13:0];
  assign lane_draw_next[LANE_B] = lfsr_next[15:2];

  // lanes A and B
  assign lane_pop[LANE_A] = grant_valid && grant_vc == 3'd0;
  assign lane_pop[LANE_B] = grant_valid && grant_vc == 3'd1;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    rtr_inject_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .input_load(lane_input_load[l]),
      .input_valid(lane_input_valid[l]),
      .input_entry(input_entry),
      .bypass(lane_bypass[l]),
      .write_en(lane_write_en[l]),
      .write_addr(lane_write_addr[l]),
      .room_next(lane_room_next[l]),
      .read_request(lane_read_request[l]),
      .read_grant(lane_read_grant[l]),
      .read_addr(lane_read_addr[l]),
      .read_data(queue_read_data),
      .draw_next(lane_draw_next[l]),
      .req_valid(lane_req_valid[l]),
      .req_head(lane_req_head[l]),
      .req_tail(lane_req_tail[l]),
      .req_more(lane_req_more[l]),
      .req_second_tail(lane_req_second_tail[l]),
      .req_port(lane_req_port[l]),
      .req_escape_port(lane_req_escape_port[l]),
      .req_second_head(lane_req_second_head[l]),
      .req_second_port(lane_req_second_port[l]),
      .req_second_escape_port(lane_req_second_escape_port[l]),
      .pop(lane_pop[l]),
      .front_flit(lane_front_flit[l]),
      .front_detour_hop(lane_front_detour_hop[l])
    );
  end

  // load the switch register from the granted source
  always_comb begin
    logic [FLIT_W-1:0] source_flit;
    logic              source_hop;
    case (grant_vc)
      3'd0: begin
        source_flit = lane_front_flit[LANE_A];
        source_hop = lane_front_detour_hop[LANE_A];
      end
      3'd1: begin
        source_flit = lane_front_flit[LANE_B];
        source_hop = lane_front_detour_hop[LANE_B];
      end
      3'd2: begin
        source_flit = probe_flit;
        source_hop = probe_detour_hop;
      end
      default: begin
        source_flit = reply_flit;
        source_hop = reply_detour_hop;
      end
    endcase
    switch_next = source_flit;
    switch_next[SB_VC_LSB +: VC_W] = grant_out_vc;
    if (source_flit[SB_TYPE_LSB] && source_hop && !grant_escape)
      switch_next[SB_DETOUR_BIT] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (grant_valid)
      switch_flit <= switch_next;
  end

  // arm the checks
  // Check only after three edges in a row in reset, because a random start state can hold
  // the reset synchronizers low for up to two. Only the assertions read this logic, so
  // synthesis removes it, and its initial values matter only in simulation.
  logic [2:0] reset_history = 3'b111;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
    if (reset_history == 3'b000)
      checks_armed <= 1'b1;
  end

  // enqueue checks
  one_enqueue_path: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(queue_write_en && |lane_bypass) && lane_write_en != 2'b11);

endmodule
