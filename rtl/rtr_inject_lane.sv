// Injection lane
module rtr_inject_lane
  import rtr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // enqueue from the local input register
  input  logic                input_load,
  input  logic                input_valid,
  input  logic [FLIT_W+META_W-1:0] input_entry,
  output logic                bypass,
  output logic                write_en,
  output logic [5:0]          write_addr,
  output logic                room_next,

  // queue half read
  output logic                read_request,
  input  logic                read_grant,
  output logic [5:0]          read_addr,
  input  logic [FLIT_W+META_W-1:0] read_data,

  // weight read and class draw
  output logic                weight_request,
  output logic [GROUP_W-1:0]  weight_group,
  output logic [1:0]          weight_distance,
  input  logic                weight_grant,
  output logic                bypass_open,
  output logic [1:0]          held_next,
  input  logic                pin_grant,
  input  logic [1:0]          drawn_class,
  input  logic [NUM_CLASS-1:0] drawn_select,

  // request register and pop
  output logic                req_valid,
  output logic                req_head,
  output logic                req_tail,
  output logic                req_more,
  output logic                req_second_tail,
  output logic [PORT_W-1:0]   req_port,
  output logic [PORT_W-1:0]   req_escape_port,
  output logic                req_second_head,
  output logic [PORT_W-1:0]   req_second_port,
  output logic [PORT_W-1:0]   req_second_escape_port,
  input  logic                pop,
  output logic [FLIT_W-1:0]   front_flit,
  output logic                front_detour_hop
);

  localparam int ROUTE_W = 22;
  localparam int HALF_ADDR_W = $clog2(QUEUE_HALF_DEPTH);
  localparam int COUNT_W = HALF_ADDR_W + 1;

  // route fields kept in the prefetch
  localparam int RT_ESCAPE = 0;
  localparam int RT_MESH = 4;
  localparam int RT_EXPRESS = 8;
  localparam int RT_DETOUR_A = 12;
  localparam int RT_DETOUR_B = 16;
  localparam int RT_HOP_A = 20;
  localparam int RT_HOP_B = 21;

  typedef logic [1:0] index_t;

  // queue half pointers and count
  logic [HALF_ADDR_W-1:0] write_ptr;
  logic [HALF_ADDR_W-1:0] read_ptr;
  logic [COUNT_W-1:0]     half_count;
  logic [COUNT_W-1:0]     count_kept;
  logic [COUNT_W-1:0]     count_read;
  logic [COUNT_W-1:0]     count_next;
  logic [COUNT_W:0]       count_early;
  logic                  half_empty;
  logic                  read_inflight;

  // prefetch
  logic [FLIT_W-1:0]  entry_flit [PREFETCH_DEPTH];
  logic [ROUTE_W-1:0] entry_route [PREFETCH_DEPTH];
  logic [1:0]         entry_class [PREFETCH_DEPTH];
  logic [PREFETCH_DEPTH-1:0] entry_drawn;
  index_t             head_ptr;
  logic [PREFETCH_DEPTH-1:0] front_select;
  index_t             tail_ptr;
  logic [1:0]         held;
  logic [1:0]         held_after_pop;

  logic               fill;
  logic [FLIT_W+META_W-1:0] fill_entry;
  logic [FLIT_W-1:0]  fill_flit;
  logic [ROUTE_W-1:0] fill_route;
  logic               fill_head;

  // draw bookkeeping
  logic               full_next;
  logic               input_head_waiting;
  logic               weight_pending;
  index_t             weight_entry;
  logic               pin_pending;
  logic               draw_pending;
  index_t             draw_entry;
  logic [PORT_W-1:0]  drawn_port;
  logic               candidate_found;
  index_t             candidate_entry;
  logic [1:0]         candidate_offset;

  // request register inputs
  logic              req_valid_next;
  logic              req_head_next;
  logic              req_tail_next;
  logic              req_more_next;
  logic              req_second_tail_next;
  logic [PORT_W-1:0] req_port_next;
  logic [PORT_W-1:0] req_escape_port_next;
  logic              req_second_head_next;
  logic [PORT_W-1:0] req_second_port_next;
  logic [PORT_W-1:0] req_second_escape_port_next;

  function automatic index_t step(input index_t index);
    step = (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic is_head(input logic [FLIT_W-1:0] flit);
    is_head = flit[SB_TYPE_LSB];
  endfunction

  function automatic logic is_tail(input logic [FLIT_W-1:0] flit);
    is_tail = flit[SB_TYPE_LSB+1];
  endfunction

  function automatic logic [PORT_W-1:0] class_port(input logic [RT_HOP_A-1:0] ports, input logic [1:0] class_id);
    case (class_id)
      CLASS_EXPRESS: class_port = ports[RT_EXPRESS +: PORT_W];
      CLASS_DETOUR_A: class_port = ports[RT_DETOUR_A +: PORT_W];
      CLASS_DETOUR_B: class_port = ports[RT_DETOUR_B +: PORT_W];
      default: class_port = ports[RT_MESH +: PORT_W];
    endcase
  endfunction

  function automatic logic class_hop(input logic [ROUTE_W-1:0] route, input logic [1:0] class_id);
    case (class_id)
      CLASS_DETOUR_A: class_hop = route[RT_HOP_A];
      CLASS_DETOUR_B: class_hop = route[RT_HOP_B];
      default: class_hop = 1'b0;
    endcase
  endfunction

  // count the half and the prefetch
  // Keep the count in its own register rather than subtracting the pointers, because the empty flag starts the
  // read request, the read arbitration and the macro address, all in one cycle.
  assign half_empty = (half_count == '0);
  assign held_after_pop = held - {1'b0, pop};

  // choose the enqueue path
  // A flit may pass the macro only when nothing of this lane is in the half or in flight, so order holds.
  assign bypass = input_valid && half_empty && !read_inflight && (held_after_pop != 2'd3);
  assign write_en = input_valid && !bypass;
  assign write_addr = write_ptr;

  // ask for a read of the half
  assign read_request = !half_empty && ({1'b0, held_after_pop} + {2'b00, read_inflight} < 3'd3);
  assign read_addr = read_ptr;

  // advance the half pointers
  // Select between two early sums, because the read grant comes from the arbitration late in the cycle.
  assign count_kept = half_count + COUNT_W'(write_en);
  assign count_read = count_kept - 1'b1;
  assign count_next = read_grant ? count_read : count_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      half_count <= '0;
      read_inflight <= 1'b0;
    end else begin
      half_count <= count_next;
      if (write_en)
        write_ptr <= write_ptr + 1'b1;
      if (read_grant)
        read_ptr <= read_ptr + 1'b1;
      read_inflight <= read_grant;
    end
  end

  // report room for the flit after the next one
  // The input register is counted as if it went to the half, so a full half is never written. The read grant
  // settles late, so it is applied only at the final compare.
  assign count_early = (COUNT_W+1)'(half_count) + (COUNT_W+1)'(write_en) + (COUNT_W+1)'(input_load);
  assign room_next = (count_early < (COUNT_W+1)'(QUEUE_HALF_DEPTH))
                     || (read_grant && count_early == (COUNT_W+1)'(QUEUE_HALF_DEPTH));

  // select the prefetch fill
  assign fill = bypass || read_inflight;
  assign fill_entry = bypass ? input_entry : read_data;
  assign fill_flit = fill_entry[FLIT_W-1:0];
  assign fill_route = fill_entry[FLIT_W +: ROUTE_W];
  assign fill_head = is_head(fill_flit);

  // write prefetch data
  always_ff @(posedge clk) begin
    if (fill) begin
      entry_flit[tail_ptr] <= fill_flit;
      entry_route[tail_ptr] <= fill_route;
    end
    if (draw_pending)
      entry_class[draw_entry] <= drawn_class;
  end

  // move prefetch pointers and draw flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      front_select <= PREFETCH_DEPTH'(1);
      tail_ptr <= '0;
      held <= '0;
      entry_drawn <= '0;
    end else begin
      if (pop)
        head_ptr <= step(head_ptr);
      if (pop)
        front_select <= {front_select[PREFETCH_DEPTH-2:0], front_select[PREFETCH_DEPTH-1]};
      if (fill)
        tail_ptr <= step(tail_ptr);
      held <= held_after_pop + {1'b0, fill};
      for (int i = 0; i < PREFETCH_DEPTH; i++) begin
        if (fill && tail_ptr == index_t'(i))
          entry_drawn[i] <= !fill_head;
        else if (draw_pending && draw_entry == index_t'(i))
          entry_drawn[i] <= 1'b1;
      end
    end
  end

  // find the oldest head still waiting for weights
  always_comb begin
    index_t position;
    candidate_found = 1'b0;
    candidate_entry = head_ptr;
    candidate_offset = '0;
    position = head_ptr;
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      if (!candidate_found && 2'(i) < held && is_head(entry_flit[position]) && !entry_drawn[position]
          && !(weight_pending && weight_entry == position) && !(draw_pending && draw_entry == position)) begin
        candidate_found = 1'b1;
        candidate_entry = position;
        candidate_offset = 2'(i);
      end
      position = step(position);
    end
  end

  // request a weight read for the oldest waiting head
  assign weight_request = candidate_found;
  assign weight_group = entry_flit[candidate_entry][HD_GROUP_LSB +: GROUP_W];

  // count the flits ahead of that head after this edge
  // The popped front is always drawn, so a waiting head is never the flit that leaves.
  assign weight_distance = candidate_offset - 2'(pop);

  // allow a read from the pins for a flit that will bypass
  // A flit taken now bypasses at the next edge when this holds, whatever that edge pops. A read of the half in
  // flight also closes it, because that flit may be an older head, and heads of one lane draw in order. So does
  // a head in the input register that had no read from the pins, since it reads from the prefetch next.
  assign full_next = ({1'b0, held_after_pop} + {2'b00, fill}) == 3'd3;
  assign held_next = held_after_pop + 2'(fill);
  assign input_head_waiting = input_valid && is_head(input_entry[FLIT_W-1:0]) && !pin_pending;
  assign bypass_open = half_empty && !read_inflight && !write_en && !full_next && !input_head_waiting;

  // follow each read to its draw
  // Weights read from the pins belong to the head in the input register, which fills the tail entry now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_pending <= 1'b0;
      weight_entry <= '0;
      pin_pending <= 1'b0;
      draw_pending <= 1'b0;
      draw_entry <= '0;
    end else begin
      weight_pending <= weight_grant;
      weight_entry <= candidate_entry;
      pin_pending <= pin_grant;
      draw_pending <= weight_pending || pin_pending;
      draw_entry <= weight_pending ? weight_entry : tail_ptr;
    end
  end

  // select the port of the head being drawn
  // Use the one-hot draw result and a flat AND-OR, because the draw settles late in the cycle.
  always_comb begin
    logic [RT_HOP_A-1:0] route;
    route = entry_route[draw_entry][RT_HOP_A-1:0];
    drawn_port = ({PORT_W{drawn_select[0]}} & route[RT_MESH +: PORT_W])
               | ({PORT_W{drawn_select[1]}} & route[RT_EXPRESS +: PORT_W])
               | ({PORT_W{drawn_select[2]}} & route[RT_DETOUR_A +: PORT_W])
               | ({PORT_W{drawn_select[3]}} & route[RT_DETOUR_B +: PORT_W]);
  end

  // load the request register with the state after this edge
  always_comb begin
    logic [2:0]         count_after;
    index_t             front;
    index_t             second;
    logic [FLIT_W-1:0]  front_next_flit;
    logic [FLIT_W-1:0]  second_next_flit;
    logic               front_filled;
    logic               front_drawing;
    logic               front_ready;
    logic               front_valid;
    logic [PORT_W-1:0]  front_port;
    logic               second_filled;
    logic               second_drawing;
    logic               second_ready;
    logic [PORT_W-1:0]  second_port;

    count_after = {1'b0, held_after_pop} + {2'b00, fill};
    front = pop ? step(head_ptr) : head_ptr;
    second = step(front);
    front_filled = fill && (front == tail_ptr);
    front_next_flit = front_filled ? fill_flit : entry_flit[front];
    second_next_flit = (fill && second == tail_ptr) ? fill_flit : entry_flit[second];
    front_drawing = draw_pending && (draw_entry == front);

    // a head is offered only after its class is drawn
    front_ready = front_filled ? !fill_head : (entry_drawn[front] || front_drawing);
    front_valid = (count_after != 3'd0) && front_ready;

    front_port = front_drawing ? drawn_port : class_port(entry_route[front][RT_HOP_A-1:0], entry_class[front]);

    req_valid_next = front_valid;
    req_head_next = front_valid && is_head(front_next_flit);
    req_tail_next = front_valid && is_tail(front_next_flit);
    req_more_next = (count_after >= 3'd2);
    req_second_tail_next = (count_after >= 3'd2) && is_tail(second_next_flit);
    req_port_next = req_head_next ? front_port : '0;
    req_escape_port_next = req_head_next ? entry_route[front][RT_ESCAPE +: PORT_W] : '0;

    // a second head is reported only after its class is drawn, as at the front
    second_filled = fill && (second == tail_ptr);
    second_drawing = draw_pending && (draw_entry == second);
    second_ready = !second_filled && (entry_drawn[second] || second_drawing);
    second_port = second_drawing ? drawn_port : class_port(entry_route[second][RT_HOP_A-1:0], entry_class[second]);

    req_second_head_next = req_more_next && is_head(second_next_flit) && second_ready;
    req_second_port_next = req_second_head_next ? second_port : '0;
    req_second_escape_port_next = req_second_head_next ? entry_route[second][RT_ESCAPE +: PORT_W] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_head <= 1'b0;
      req_tail <= 1'b0;
      req_more <= 1'b0;
      req_second_tail <= 1'b0;
      req_port <= '0;
      req_escape_port <= '0;
      req_second_head <= 1'b0;
      req_second_port <= '0;
      req_second_escape_port <= '0;
    end else begin
      req_valid <= req_valid_next;
      req_head <= req_head_next;
      req_tail <= req_tail_next;
      req_more <= req_more_next;
      req_second_tail <= req_second_tail_next;
      req_port <= req_port_next;
      req_escape_port <= req_escape_port_next;
      req_second_head <= req_second_head_next;
      req_second_port <= req_second_port_next;
      req_second_escape_port <= req_second_escape_port_next;
    end
  end

  // present the front flit with its class
  // A one-hot copy of the head pointer selects the 144-bit front flit, so the binary pointer stays off that load
  // and keeps its time for the weight read and request logic.
  always_comb begin
    logic [1:0]         front_class;
    logic [ROUTE_W-1:0] front_route;
    front_flit = '0;
    front_class = '0;
    front_route = '0;
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      front_flit |= {FLIT_W{front_select[i]}} & entry_flit[i];
      front_class |= {2{front_select[i]}} & entry_class[i];
      front_route |= {ROUTE_W{front_select[i]}} & entry_route[i];
    end
    if (is_head(front_flit))
      front_flit[SB_CLASS_LSB +: 2] = front_class;
    front_detour_hop = class_hop(front_route, front_class);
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

  // queue and prefetch checks
  half_not_overwritten: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !write_en || half_count < COUNT_W'(QUEUE_HALF_DEPTH));

  half_not_overread: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !read_grant || !half_empty);

  prefetch_within_depth: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(fill && held_after_pop == 2'd3) && ({1'b0, held} + {2'b00, read_inflight} <= 3'd3));

  pop_only_offered: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !pop || (held != 2'd0 && entry_drawn[head_ptr]));

  front_select_follows: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    front_select == PREFETCH_DEPTH'(1) << head_ptr);

  pin_read_bypasses: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !pin_pending || (bypass && is_head(input_entry[FLIT_W-1:0]) && !weight_pending));

endmodule
