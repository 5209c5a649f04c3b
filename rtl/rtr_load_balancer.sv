// Load balancer
module rtr_load_balancer
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [6:0]        cfg_coord_x,
  input  logic [6:0]        cfg_coord_y,
  input  logic [3:0]        cfg_express_span,
  input  logic [7:0]        cfg_link_disable,
  input  logic [15:0]       cfg_probe_interval,
  input  logic [3:0]        cfg_class_enable,
  output logic [5:0]        probe_group,
  input  logic [6:0]        probe_target_x,
  input  logic [6:0]        probe_target_y,
  input  logic [143:0]      eject_flit,
  input  logic              eject_valid,
  output logic [1:0]        lb_req_valid,
  output logic [1:0][3:0]   lb_req_port,
  output logic [1:0][3:0]   lb_req_escape_port,
  output logic [143:0]      probe_flit,
  output logic              probe_detour_hop,
  output logic [143:0]      reply_flit,
  output logic              reply_detour_hop,
  input  logic              grant_valid,
  input  logic [2:0]        grant_vc,
  input  logic              weight_read_en,
  input  logic [5:0]        weight_read_group,
  output logic [63:0]       weight_read_data,
  input  logic              readback_req,
  input  logic              readback_weight,
  input  logic [5:0]        readback_group,
  input  logic              readback_upper,
  output logic              readback_ack,
  output logic [31:0]       readback_data,
  output logic              init_done,
  output logic [15:0]       probe_drops
);

  localparam logic [63:0] ESTIMATE_INIT = {4{16'h8800}};
  localparam logic [63:0] WEIGHT_INIT = {4{16'h0008}};
  localparam int READBACK_WAIT_LIMIT = 8;

  logic [15:0] timestamp;

  logic        init_write_en;
  logic [5:0]  init_write_group;

  logic        lookup_valid;
  logic        lookup_forwarded;
  logic [5:0]  lookup_group;
  logic        reply_held;
  logic        update_write_en;
  logic [5:0]  update_write_group;
  logic [63:0] estimate_write_data;
  logic [63:0] weight_write_data;

  logic        estimate_read_en;
  logic [5:0]  estimate_read_addr;
  logic [63:0] estimate_read_data;
  logic        estimate_write_en;
  logic [5:0]  estimate_write_addr;
  logic [63:0] estimate_write_word;

  logic        weight_ram_read_en;
  logic [5:0]  weight_ram_read_addr;
  logic        weight_write_en;
  logic [5:0]  weight_write_addr;
  logic [63:0] weight_write_word;

  logic [63:0] weight_ram_data;

  logic        readback_ready;
  logic        readback_due;
  logic        readback_go;
  logic        readback_claim;
  logic [3:0]  readback_wait;
  logic        readback_pending;
  logic        readback_from_weight;
  logic [63:0] readback_weight_word;
  logic [63:0] readback_word;

  // timestamp counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 16'd1;
    end
  end

  // initialization
  rtr_lb_init u_init (
    .clk(clk),
    .rst_n(rst_n),
    .init_write_en(init_write_en),
    .init_write_group(init_write_group),
    .init_done(init_done)
  );

  // probe generator
  rtr_probe_gen u_probe_gen (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .cfg_coord_x(cfg_coord_x),
    .cfg_coord_y(cfg_coord_y),
    .cfg_express_span(cfg_express_span),
    .cfg_link_disable(cfg_link_disable),
    .cfg_probe_interval(cfg_probe_interval),
    .cfg_class_enable(cfg_class_enable),
    .timestamp(timestamp),
    .probe_group(probe_group),
    .probe_target_x(probe_target_x),
    .probe_target_y(probe_target_y),
    .grant_valid(grant_valid),
    .grant_vc(grant_vc),
    .probe_req_valid(lb_req_valid[0]),
    .probe_req_port(lb_req_port[0]),
    .probe_req_escape_port(lb_req_escape_port[0]),
    .probe_flit(probe_flit),
    .probe_detour_hop(probe_detour_hop)
  );

  // turnaround
  rtr_turnaround u_turnaround (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_coord_x(cfg_coord_x),
    .cfg_coord_y(cfg_coord_y),
    .cfg_express_span(cfg_express_span),
    .cfg_link_disable(cfg_link_disable),
    .eject_flit(eject_flit),
    .eject_valid(eject_valid),
    .grant_valid(grant_valid),
    .grant_vc(grant_vc),
    .reply_req_valid(lb_req_valid[1]),
    .reply_req_port(lb_req_port[1]),
    .reply_req_escape_port(lb_req_escape_port[1]),
    .reply_flit(reply_flit),
    .reply_detour_hop(reply_detour_hop),
    .probe_drops(probe_drops)
  );

  // update pipeline
  rtr_estimate_update u_update (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .cfg_class_enable(cfg_class_enable),
    .timestamp(timestamp),
    .eject_flit(eject_flit),
    .eject_valid(eject_valid),
    .reply_hold(readback_claim),
    .reply_held(reply_held),
    .lookup_valid(lookup_valid),
    .lookup_forwarded(lookup_forwarded),
    .lookup_group(lookup_group),
    .estimate_read_data(estimate_read_data),
    .update_write_en(update_write_en),
    .update_write_group(update_write_group),
    .estimate_write_data(estimate_write_data),
    .weight_write_data(weight_write_data)
  );

  // read-back arbitration
  // ESTIMATE and WEIGHT both read the estimate macro, which keeps a copy of the weights in
  // the spare bits of its fields. A new request is held off in the acknowledge cycle because
  // the register file drops it one edge later. The read-back shares the port with a lookup
  // whose word is forwarded anyway. After its wait limit it claims the port, and the update
  // pipeline holds that cycle's reply for one cycle instead of dropping it. A held reply has
  // no later cycle to read in, so the port is never claimed from it.
  assign readback_ready = readback_req && !readback_pending && !readback_ack;
  assign readback_due = readback_wait == 4'(READBACK_WAIT_LIMIT);
  assign readback_go = readback_ready && (!lookup_valid || lookup_forwarded || (readback_due && !reply_held));
  assign readback_claim = readback_go && lookup_valid && !lookup_forwarded;

  // count the cycles that a read-back waits for the port, up to the limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_wait <= '0;
    end else if (readback_ready && !readback_go) begin
      if (!readback_due)
        readback_wait <= readback_wait + 4'd1;
    end else begin
      readback_wait <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_pending <= 1'b0;
      readback_ack <= 1'b0;
    end else begin
      readback_pending <= readback_go;
      readback_ack <= readback_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_go) begin
      readback_from_weight <= readback_weight;
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      readback_weight_word[c*16 +: 16] = {12'd0, estimate_read_data[c*16 + 12 +: 4]};
    end
  end

  assign readback_word = readback_from_weight ? readback_weight_word : estimate_read_data;

  always_ff @(posedge clk) begin
    if (readback_pending) begin
      readback_data <= readback_upper ? readback_word[63:32] : readback_word[31:0];
    end
  end

  // estimate macro ports
  assign estimate_read_en = lookup_valid || readback_go;
  assign estimate_read_addr = readback_go ? readback_group : lookup_group;
  assign estimate_write_en = init_write_en || update_write_en;
  assign estimate_write_addr = init_done ? update_write_group : init_write_group;
  assign estimate_write_word = init_done ? estimate_write_data : ESTIMATE_INIT;

  rtr_ram_1r1w #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_estimate_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(estimate_read_en),
    .read_addr(estimate_read_addr),
    .read_data(estimate_read_data),
    .write_en(estimate_write_en),
    .write_addr(estimate_write_addr),
    .write_data(estimate_write_word)
  );

  // weight macro ports, read by injection only
  assign weight_ram_read_en = weight_read_en;
  assign weight_ram_read_addr = weight_read_group;
  assign weight_write_en = init_write_en || update_write_en;
  assign weight_write_addr = init_done ? update_write_group : init_write_group;
  assign weight_write_word = init_done ? weight_write_data : WEIGHT_INIT;

  rtr_ram_1r1w #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_weight_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(weight_ram_read_en),
    .read_addr(weight_ram_read_addr),
    .read_data(weight_ram_data),
    .write_en(weight_write_en),
    .write_addr(weight_write_addr),
    .write_data(weight_write_word)
  );

  // mask the weights with the class enables for the draw
  // The mask is applied as the word leaves the macro, in the cycle before the draw, because the
  // draw's own cycle holds its compare. Bit 15 of each field carries the class's enable, from
  // which the draw takes its class when the mask leaves no weight.
  always_comb begin
    weight_read_data = '0;
    for (int c = 0; c < NUM_CLASS; c++) begin
      weight_read_data[c*16 +: 4] = cfg_class_enable[c] ? weight_ram_data[c*16 +: 4] : 4'd0;
      weight_read_data[c*16 + 15] = cfg_class_enable[c];
    end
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

  // one access per macro port and edge
  // Both macros share the two writers, so one check covers their write ports.
  single_write : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(init_write_en && update_write_en));

  // A read-back takes the port only from a reply in the ejection register, which then waits
  // in the hold register.
  single_estimate_read : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !$past(readback_go && lookup_valid && !lookup_forwarded) || (reply_held && !$past(reply_held)));

  // a read-back that has waited its limit takes the port unless a held reply reads
  readback_bound : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(readback_ready && readback_due) || readback_go || reply_held);

endmodule
