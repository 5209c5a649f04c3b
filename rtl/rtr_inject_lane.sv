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

  // class draw
  input  logic [13:0]         draw_next,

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

  // weights and class enables read as the head entered, above the group in the metadata
  localparam int RT_WEIGHTS = 28;
  localparam int WEIGHTS_W = 5 * NUM_CLASS;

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

  // class draw
  logic [WEIGHTS_W-1:0] draw_weights;
  logic               draw_load;
  logic               draw_pending;
  index_t             draw_entry;
  logic [1:0]         drawn_class;
  logic [NUM_CLASS-1:0] drawn_select;
  logic [PORT_W-1:0]  drawn_port;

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

  // draw the class of a head in its first cycle in the prefetch
  // The weights travel with the head from the pins, and the draw waits for no read. Select their source by
  // read_inflight alone, which keeps the pop off the load enable and the weight multiplexer.
  assign draw_weights = read_inflight ? read_data[FLIT_W + RT_WEIGHTS +: WEIGHTS_W]
                                      : input_entry[FLIT_W + RT_WEIGHTS +: WEIGHTS_W];
  assign draw_load = read_inflight || (input_valid && is_head(input_entry[FLIT_W-1:0]));

  rtr_class_draw u_draw (
    .clk(clk),
    .weight_load(draw_load),
    .weights(draw_weights[4 * NUM_CLASS - 1:0]),
    .enables(draw_weights[WEIGHTS_W - 1:4 * NUM_CLASS]),
    .draw_next(draw_next),
    .drawn_class(drawn_class),
    .drawn_select(drawn_select)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_pending <= 1'b0;
      draw_entry <= '0;
    end else begin
      draw_pending <= fill && fill_head;
      draw_entry <= tail_ptr;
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
  // and keeps its time for the request logic.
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

  head_drawn_on_entry: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !draw_pending || !entry_drawn[draw_entry]);

endmodule
