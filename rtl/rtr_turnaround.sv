// Probe turnaround
module rtr_turnaround
  import rtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   cfg_coord_x,
  input  logic [6:0]   cfg_coord_y,
  input  logic [3:0]   cfg_express_span,
  input  logic [7:0]   cfg_link_disable,
  input  logic [143:0] eject_flit,
  input  logic         eject_valid,
  input  logic         grant_valid,
  input  logic [2:0]   grant_vc,
  output logic         reply_req_valid,
  output logic [3:0]   reply_req_port,
  output logic [3:0]   reply_req_escape_port,
  output logic [143:0] reply_flit,
  output logic         reply_detour_hop,
  output logic [15:0]  probe_drops
);

  localparam logic [2:0] REPLY_VC = 3'd3;

  logic       probe_in;
  logic       reply_pop;
  logic       reply_free;
  logic       reply_load;
  logic       probe_drop;
  logic [6:0] return_x;
  logic [6:0] return_y;
  logic [1:0] probe_class;
  logic [3:0] mesh_port;
  logic [3:0] escape_port;
  logic [3:0] express_port;
  logic [3:0] detour_a_port;
  logic       detour_a_hop;
  logic [3:0] detour_b_port;
  logic       detour_b_hop;
  logic [3:0] class_port;
  logic       class_hop;

  logic        reply_valid;
  logic        reply_routed;
  logic [6:0]  reply_dest_x;
  logic [6:0]  reply_dest_y;
  logic [6:0]  reply_src_x;
  logic [6:0]  reply_src_y;
  logic [5:0]  reply_group;
  logic [15:0] reply_stamp;
  logic [1:0]  reply_class;
  logic [3:0]  reply_port;
  logic [3:0]  reply_escape_port;
  logic        reply_hop;

  // pick probes out of the ejection register
  assign probe_in = eject_valid && eject_flit[SB_PROBE_BIT] && !eject_flit[SB_REPLY_BIT];

  // A reply granted in this cycle leaves at the next edge, so its slot can take a new probe at once.
  assign reply_pop = grant_valid && grant_vc == REPLY_VC;
  assign reply_free = !reply_valid || reply_pop;
  assign reply_load = probe_in && reply_free;
  assign probe_drop = probe_in && !reply_free;

  // swap source and destination
  assign return_x = eject_flit[PR_SRC_X_LSB +: COORD_W];
  assign return_y = eject_flit[PR_SRC_Y_LSB +: COORD_W];
  assign probe_class = eject_flit[SB_CLASS_LSB +: 2];

  // hold one reply
  // The reply requests one cycle after capture, once its route is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_routed <= 1'b0;
    end else begin
      reply_valid <= reply_load || (reply_valid && !reply_pop);
      reply_routed <= reply_valid && !reply_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_load) begin
      reply_dest_x <= return_x;
      reply_dest_y <= return_y;
      reply_src_x <= eject_flit[HD_DEST_X_LSB +: COORD_W];
      reply_src_y <= eject_flit[HD_DEST_Y_LSB +: COORD_W];
      reply_group <= eject_flit[HD_GROUP_LSB +: GROUP_W];
      reply_stamp <= eject_flit[PR_STAMP_LSB +: STAMP_W];
      reply_class <= probe_class;
    end
  end

  // route the reply back to the probe's source
  rtr_route_compute u_route (
    .coord_x(cfg_coord_x),
    .coord_y(cfg_coord_y),
    .express_span(cfg_express_span),
    .link_disable(cfg_link_disable),
    .dest_x(reply_dest_x),
    .dest_y(reply_dest_y),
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

  // select the class output
  always_comb begin
    case (reply_class)
      CLASS_EXPRESS: begin
        class_port = express_port;
        class_hop = 1'b0;
      end
      CLASS_DETOUR_A: begin
        class_port = detour_a_port;
        class_hop = detour_a_hop;
      end
      CLASS_DETOUR_B: begin
        class_port = detour_b_port;
        class_hop = detour_b_hop;
      end
      default: begin
        class_port = mesh_port;
        class_hop = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reply_valid && !reply_routed) begin
      reply_port <= class_port;
      reply_escape_port <= escape_port;
      reply_hop <= class_hop;
    end
  end

  // count dropped probes, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_drops <= '0;
    end else if (probe_drop && probe_drops != 16'hFFFF) begin
      probe_drops <= probe_drops + 16'd1;
    end
  end

  // build the reply flit
  // Payload bits above the source and the reserved bits are sent as zero.
  always_comb begin
    reply_flit = '0;
    reply_flit[HD_DEST_X_LSB +: COORD_W] = reply_dest_x;
    reply_flit[HD_DEST_Y_LSB +: COORD_W] = reply_dest_y;
    reply_flit[HD_GROUP_LSB +: GROUP_W] = reply_group;
    reply_flit[PR_STAMP_LSB +: STAMP_W] = reply_stamp;
    reply_flit[PR_SRC_X_LSB +: COORD_W] = reply_src_x;
    reply_flit[PR_SRC_Y_LSB +: COORD_W] = reply_src_y;
    reply_flit[SB_TYPE_LSB +: 2] = FLIT_SINGLE;
    reply_flit[SB_CLASS_LSB +: 2] = reply_class;
    reply_flit[SB_PROBE_BIT] = 1'b1;
    reply_flit[SB_REPLY_BIT] = 1'b1;
  end

  assign reply_req_valid = reply_valid && reply_routed;
  assign reply_req_port = reply_port;
  assign reply_req_escape_port = reply_escape_port;
  assign reply_detour_hop = reply_hop;

endmodule
