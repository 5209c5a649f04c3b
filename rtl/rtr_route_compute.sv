// Route compute
module rtr_route_compute
  import rtr_pkg::*;
(
  input  logic [6:0] coord_x,
  input  logic [6:0] coord_y,
  input  logic [3:0] express_span,
  input  logic [7:0] link_disable,
  input  logic [6:0] dest_x,
  input  logic [6:0] dest_y,
  output logic [3:0] escape_port,
  output logic [3:0] express_port,
  output logic [3:0] detour_a_port,
  output logic       detour_a_hop,
  output logic [3:0] detour_b_port,
  output logic       detour_b_hop
);

  logic       east;
  logic       west;
  logic       north;
  logic       south;
  logic [6:0] distance_x;
  logic [6:0] distance_y;
  logic       far_x;
  logic       far_y;
  logic [8:0] port_open;
  logic       express_east;
  logic       express_west;
  logic       express_north;
  logic       express_south;
  logic [3:0] left_port;
  logic [3:0] right_port;

  // compare destination with this router
  assign east = dest_x > coord_x;
  assign west = dest_x < coord_x;
  assign north = dest_y > coord_y;
  assign south = dest_y < coord_y;

  assign distance_x = east ? dest_x - coord_x : coord_x - dest_x;
  assign distance_y = north ? dest_y - coord_y : coord_y - dest_y;

  assign far_x = distance_x >= {3'b000, express_span};
  assign far_y = distance_y >= {3'b000, express_span};

  // mark open links by port number
  // Treat port 0 as closed, so that a detour at the destination is never a hop.
  assign port_open = {~link_disable, 1'b0};

  // pick the XY escape output
  always_comb begin
    if (east)
      escape_port = PORT_MESH_E;
    else if (west)
      escape_port = PORT_MESH_W;
    else if (north)
      escape_port = PORT_MESH_N;
    else if (south)
      escape_port = PORT_MESH_S;
    else
      escape_port = PORT_LOCAL;
  end

  // pick the express output
  // Require a direction as well, because a span below 2 would otherwise pick an express link at dx = 0 or dy = 0.
  assign express_east = east && far_x && port_open[PORT_EXPRESS_E];
  assign express_west = west && far_x && port_open[PORT_EXPRESS_W];
  assign express_north = !east && !west && north && far_y && port_open[PORT_EXPRESS_N];
  assign express_south = !east && !west && south && far_y && port_open[PORT_EXPRESS_S];

  always_comb begin
    if (express_east)
      express_port = PORT_EXPRESS_E;
    else if (express_west)
      express_port = PORT_EXPRESS_W;
    else if (express_north)
      express_port = PORT_EXPRESS_N;
    else if (express_south)
      express_port = PORT_EXPRESS_S;
    else
      express_port = escape_port;
  end

  // find the mesh links beside the escape direction
  always_comb begin
    case (escape_port)
      PORT_MESH_N: begin
        left_port = PORT_MESH_W;
        right_port = PORT_MESH_E;
      end
      PORT_MESH_E: begin
        left_port = PORT_MESH_N;
        right_port = PORT_MESH_S;
      end
      PORT_MESH_S: begin
        left_port = PORT_MESH_E;
        right_port = PORT_MESH_W;
      end
      PORT_MESH_W: begin
        left_port = PORT_MESH_S;
        right_port = PORT_MESH_N;
      end
      default: begin
        left_port = PORT_LOCAL;
        right_port = PORT_LOCAL;
      end
    endcase
  end

  // pick the detour outputs
  assign detour_a_hop = port_open[left_port];
  assign detour_b_hop = port_open[right_port];

  assign detour_a_port = detour_a_hop ? left_port : escape_port;
  assign detour_b_port = detour_b_hop ? right_port : escape_port;

endmodule
