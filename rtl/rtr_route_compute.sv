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
  output logic [3:0] mesh_port,
  output logic [3:0] escape_port,
  output logic [3:0] express_port,
  output logic [3:0] detour_a_port,
  output logic       detour_a_hop,
  output logic [3:0] detour_b_port,
  output logic       detour_b_hop,
  output logic [3:0] detoured_a_port,
  output logic [3:0] detoured_b_port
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
  logic       same_signs;
  logic       opposite_signs;
  logic [3:0] vertical_port;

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

  // pick the XY mesh output
  always_comb begin
    if (east)
      mesh_port = PORT_MESH_E;
    else if (west)
      mesh_port = PORT_MESH_W;
    else if (north)
      mesh_port = PORT_MESH_N;
    else if (south)
      mesh_port = PORT_MESH_S;
    else
      mesh_port = PORT_LOCAL;
  end

  // pick the escape output, express while the span fits
  // Require a direction as well, because a span below 2 would otherwise pick an express link at dx = 0 or dy = 0.
  assign express_east = east && far_x && port_open[PORT_EXPRESS_E];
  assign express_west = west && far_x && port_open[PORT_EXPRESS_W];
  assign express_north = !east && !west && north && far_y && port_open[PORT_EXPRESS_N];
  assign express_south = !east && !west && south && far_y && port_open[PORT_EXPRESS_S];

  always_comb begin
    if (express_east)
      escape_port = PORT_EXPRESS_E;
    else if (express_west)
      escape_port = PORT_EXPRESS_W;
    else if (express_north)
      escape_port = PORT_EXPRESS_N;
    else if (express_south)
      escape_port = PORT_EXPRESS_S;
    else
      escape_port = mesh_port;
  end

  assign express_port = escape_port;

  // find the mesh links beside the XY direction
  always_comb begin
    case (mesh_port)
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

  assign detour_a_port = detour_a_hop ? left_port : mesh_port;
  assign detour_b_port = detour_b_hop ? right_port : mesh_port;

  // route a head after its detour hop
  // After a left hop (detour A) the head turns only right, and after a right hop only left,
  // so it never steps back over its detour hop.
  assign same_signs = (east && north) || (west && south);
  assign opposite_signs = (east && south) || (west && north);
  assign vertical_port = north ? PORT_MESH_N : PORT_MESH_S;

  assign detoured_a_port = same_signs ? vertical_port : mesh_port;
  assign detoured_b_port = opposite_signs ? vertical_port : mesh_port;

endmodule
