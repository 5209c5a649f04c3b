// Link input register and route compute
module rtr_input_stage
  import rtr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [FLIT_W-1:0]  rx_flit,
  input  logic               rx_valid,
  input  logic [6:0]         cfg_coord_x,
  input  logic [6:0]         cfg_coord_y,
  input  logic [3:0]         cfg_express_span,
  input  logic [7:0]         cfg_link_disable,
  output logic               in_valid,
  output logic [FLIT_W-1:0]  in_flit,
  output logic [PORT_W-1:0]  in_port,
  output logic [PORT_W-1:0]  in_escape_port,
  output logic               in_detour_hop
);

  localparam int RX_GATES = 6;
  localparam int RX_GATE_W = FLIT_W / RX_GATES;

  logic [RX_GATES-1:0] rx_clk;
  logic [PORT_W-1:0] mesh_port;
  logic [PORT_W-1:0] express_port;
  logic [PORT_W-1:0] detour_a_port;
  logic              detour_a_hop;
  logic [PORT_W-1:0] detour_b_port;
  logic              detour_b_hop;
  logic [PORT_W-1:0] detoured_a_port;
  logic [PORT_W-1:0] detoured_b_port;
  logic              in_head;
  logic [1:0]        in_class;
  logic              in_detoured;

  // gate the flit register with rx_valid
  // Each 24-bit slice has a gate of its own, placed and clocked with its flops. One gate
  // for all 144 bits sat near the root of the tree, and its enable missed setup.
  for (genvar g = 0; g < RX_GATES; g++) begin : g_rx
    rtr_clock_gate u_rx_gate (
      .clk(clk),
      .enable(rx_valid || !rst_n),
      .scan_en(scan_en),
      .gated_clk(rx_clk[g])
    );

    always_ff @(posedge rx_clk[g]) begin
      in_flit[g*RX_GATE_W +: RX_GATE_W] <= rx_flit[g*RX_GATE_W +: RX_GATE_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rx_valid;
  end

  // route the flit in the register
  rtr_route_compute u_route (
    .coord_x(cfg_coord_x),
    .coord_y(cfg_coord_y),
    .express_span(cfg_express_span),
    .link_disable(cfg_link_disable),
    .dest_x(in_flit[HD_DEST_X_LSB +: COORD_W]),
    .dest_y(in_flit[HD_DEST_Y_LSB +: COORD_W]),
    .mesh_port(mesh_port),
    .escape_port(in_escape_port),
    .express_port(express_port),
    .detour_a_port(detour_a_port),
    .detour_a_hop(detour_a_hop),
    .detour_b_port(detour_b_port),
    .detour_b_hop(detour_b_hop),
    .detoured_a_port(detoured_a_port),
    .detoured_b_port(detoured_b_port)
  );

  assign in_head = in_flit[SB_TYPE_LSB];
  assign in_class = in_flit[SB_CLASS_LSB +: 2];
  assign in_detoured = in_flit[SB_DETOUR_BIT];

  // select the class output
  // Limit the hop flag to heads, because body flits run route compute on payload data.
  always_comb begin
    in_port = mesh_port;
    in_detour_hop = 1'b0;
    if (in_detoured) begin
      case (in_class)
        CLASS_DETOUR_A: in_port = detoured_a_port;
        CLASS_DETOUR_B: in_port = detoured_b_port;
        default: in_port = mesh_port;
      endcase
    end else begin
      case (in_class)
        CLASS_EXPRESS: begin
          in_port = express_port;
        end
        CLASS_DETOUR_A: begin
          in_port = detour_a_port;
          in_detour_hop = in_head && detour_a_hop;
        end
        CLASS_DETOUR_B: begin
          in_port = detour_b_port;
          in_detour_hop = in_head && detour_b_hop;
        end
        default: begin
          in_port = mesh_port;
        end
      endcase
    end
  end

endmodule
