// Probe generator
module rtr_probe_gen
  import rtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,
  input  logic [6:0]   cfg_coord_x,
  input  logic [6:0]   cfg_coord_y,
  input  logic [3:0]   cfg_express_span,
  input  logic [7:0]   cfg_link_disable,
  input  logic [15:0]  cfg_probe_interval,
  input  logic [3:0]   cfg_class_enable,
  input  logic [15:0]  timestamp,
  output logic [5:0]   probe_group,
  input  logic [6:0]   probe_target_x,
  input  logic [6:0]   probe_target_y,
  input  logic         grant_valid,
  input  logic [2:0]   grant_vc,
  output logic         probe_req_valid,
  output logic [3:0]   probe_req_port,
  output logic [3:0]   probe_req_escape_port,
  output logic [143:0] probe_flit,
  output logic         probe_detour_hop
);

  localparam logic [2:0] PROBE_VC = 3'd2;

  logic        running;
  logic        interval_due;
  logic [15:0] interval_count;
  logic [15:0] interval_last;
  logic        interval_enabled;
  logic [5:0]  sweep_group;

  logic [3:0]  queued;
  logic [5:0]  queued_group [4];
  logic [3:0]  busy;
  logic [3:0]  enqueue;
  logic        pick;
  logic [1:0]  pick_class;
  logic [1:0]  last_class;

  logic        lookup_valid;
  logic [1:0]  lookup_class;
  logic [5:0]  lookup_group;

  logic        route_valid;
  logic [1:0]  route_class;
  logic [5:0]  route_group;
  logic [6:0]  route_dest_x;
  logic [6:0]  route_dest_y;

  logic [3:0]  waiting;
  logic [5:0]  waiting_group [4];
  logic [6:0]  waiting_dest_x [4];
  logic [6:0]  waiting_dest_y [4];
  logic [3:0]  waiting_port [4];
  logic [3:0]  waiting_escape_port [4];
  logic [3:0]  waiting_hop;
  logic [3:0]  arriving;
  logic [3:0]  kept;
  logic [3:0]  candidate;
  logic [1:0]  offer_base;
  logic        offer_found;
  logic [1:0]  offer_class;

  logic        request_valid;
  logic [1:0]  request_class;
  logic [3:0]  request_port;
  logic [3:0]  request_escape_port;
  logic [1:0]  sent_class;
  logic        sent;

  logic [3:0]  mesh_port;
  logic [3:0]  escape_port;
  logic [3:0]  express_port;
  logic [3:0]  detour_a_port;
  logic        detour_a_hop;
  logic [3:0]  detour_b_port;
  logic        detour_b_hop;
  logic [3:0]  class_port;
  logic        class_hop;

  // interval timer
  // The first probes are due in the first cycle after initialization. The interval is
  // registered as N - 1 with its nonzero flag to keep both out of the counter loop, so a
  // new PROBE_INTERVAL applies one cycle after it is written.
  always_ff @(posedge clk) begin
    interval_last <= cfg_probe_interval - 16'd1;
    interval_enabled <= cfg_probe_interval != 16'd0;
  end

  assign running = init_done && interval_enabled;
  assign interval_due = running && interval_count == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if (!running || interval_count >= interval_last) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_count + 16'd1;
    end
  end

  // step the group at every interval
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_group <= '0;
    end else if (interval_due) begin
      sweep_group <= sweep_group + 6'd1;
    end
  end

  // A grant of this cycle sends the probe offered in the last one.
  assign sent = grant_valid && grant_vc == PROBE_VC;

  // A class with a probe anywhere between its queue bit and its grant is busy, so its new probe is skipped.
  always_comb begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      busy[c] = queued[c]
             || (lookup_valid && lookup_class == 2'(c))
             || (route_valid && route_class == 2'(c))
             || kept[c];
      enqueue[c] = interval_due && cfg_class_enable[c] && !busy[c];
    end
  end

  // find the first set class after a base class, round robin
  function automatic logic [2:0] first_after(input logic [3:0] classes, input logic [1:0] base);
    logic       found;
    logic [1:0] first;

    found = 1'b0;
    first = base;
    for (int step = 1; step <= NUM_CLASS; step++) begin
      if (!found && classes[2'(base + 2'(step))]) begin
        found = 1'b1;
        first = 2'(base + 2'(step));
      end
    end
    return {found, first};
  endfunction

  // choose the next queued class, round robin after the last one
  assign {pick, pick_class} = first_after(queued, last_class);

  // queue due probes per class
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      last_class <= 2'd3;
    end else begin
      for (int c = 0; c < NUM_CLASS; c++) begin
        queued[c] <= enqueue[c] || (queued[c] && !(pick && pick_class == 2'(c)));
      end
      if (pick) begin
        last_class <= pick_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      if (enqueue[c]) begin
        queued_group[c] <= sweep_group;
      end
    end
  end

  // look up the target in the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      lookup_class <= pick_class;
      lookup_group <= queued_group[pick_class];
    end
  end

  assign probe_group = lookup_group;

  // register the target before route compute
  // The target comes through the register file's 64-way select, which leaves no room for route compute in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      route_class <= lookup_class;
      route_group <= lookup_group;
      route_dest_x <= probe_target_x;
      route_dest_y <= probe_target_y;
    end
  end

  // route to the target
  rtr_route_compute u_route (
    .coord_x(cfg_coord_x),
    .coord_y(cfg_coord_y),
    .express_span(cfg_express_span),
    .link_disable(cfg_link_disable),
    .dest_x(route_dest_x),
    .dest_y(route_dest_y),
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

  always_comb begin
    case (route_class)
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

  // hold one waiting probe per class
  // A class's slot is always empty when its probe arrives from route compute, because the
  // class stays busy until its grant, so the pipeline never stalls.
  always_comb begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      arriving[c] = route_valid && route_class == 2'(c);
      kept[c] = waiting[c] && !(sent && sent_class == 2'(c));
    end
  end

  assign candidate = arriving | kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      if (arriving[c]) begin
        waiting_group[c] <= route_group;
        waiting_dest_x[c] <= route_dest_x;
        waiting_dest_y[c] <= route_dest_y;
        waiting_port[c] <= class_port;
        waiting_escape_port[c] <= escape_port;
        waiting_hop[c] <= class_hop;
      end
    end
  end

  // choose the probe to offer next
  // Only the allocator knows whether an output has a free VC and a credit, so the offer moves
  // to the next waiting class after every cycle without a grant, and a probe that cannot leave
  // holds up the others for at most one cycle in turn. In a grant cycle the allocator hides the
  // offer, so an offer that changed at the grant's edge is kept for one more cycle.
  assign offer_base = (sent && request_class != sent_class) ? request_class - 2'd1 : request_class;
  assign {offer_found, offer_class} = first_after(candidate, offer_base);

  // request register, loaded at every edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_class <= '0;
      sent_class <= '0;
    end else begin
      request_valid <= offer_found;
      request_class <= offer_class;
      sent_class <= request_class;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving[offer_class]) begin
      request_port <= class_port;
      request_escape_port <= escape_port;
    end else begin
      request_port <= waiting_port[offer_class];
      request_escape_port <= waiting_escape_port[offer_class];
    end
  end

  // build the probe flit of the last offer
  // The offer may move on at the grant's edge, so the flit comes from the slot of the class
  // offered in the cycle before. The stamp follows the counter, so the switch register takes
  // the value of the grant cycle.
  always_comb begin
    probe_flit = '0;
    probe_flit[HD_DEST_X_LSB +: COORD_W] = waiting_dest_x[sent_class];
    probe_flit[HD_DEST_Y_LSB +: COORD_W] = waiting_dest_y[sent_class];
    probe_flit[HD_GROUP_LSB +: GROUP_W] = waiting_group[sent_class];
    probe_flit[PR_STAMP_LSB +: STAMP_W] = timestamp;
    probe_flit[PR_SRC_X_LSB +: COORD_W] = cfg_coord_x;
    probe_flit[PR_SRC_Y_LSB +: COORD_W] = cfg_coord_y;
    probe_flit[SB_TYPE_LSB +: 2] = FLIT_SINGLE;
    probe_flit[SB_CLASS_LSB +: 2] = sent_class;
    probe_flit[SB_PROBE_BIT] = 1'b1;
  end

  assign probe_req_valid = request_valid;
  assign probe_req_port = request_port;
  assign probe_req_escape_port = request_escape_port;
  assign probe_detour_hop = waiting_hop[sent_class];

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

  // check the waiting slots
  arrival_finds_slot_empty : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !route_valid || !waiting[route_class]);

  grant_sends_waiting_probe : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !sent || waiting[sent_class]);

endmodule
