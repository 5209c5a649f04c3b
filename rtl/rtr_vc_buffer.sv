// Virtual channel buffer
module rtr_vc_buffer
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,
  input  logic              write_en,
  input  logic [FLIT_W-1:0] write_flit,
  input  logic [PORT_W-1:0] write_port,
  input  logic [PORT_W-1:0] write_escape_port,
  input  logic              write_detour_hop,
  input  logic              pop,
  output logic [FLIT_W-1:0] front_flit,
  output logic              front_detour_hop,
  output logic              req_valid,
  output logic              req_head,
  output logic              req_tail,
  output logic              req_more,
  output logic              req_second_tail,
  output logic              req_probe,
  output logic [PORT_W-1:0] req_port,
  output logic [PORT_W-1:0] req_escape_port,
  output logic              req_second_head,
  output logic              req_second_probe,
  output logic [PORT_W-1:0] req_second_port,
  output logic [PORT_W-1:0] req_second_escape_port
);

  localparam int COUNT_W = $clog2(VC_DEPTH + 1);
  localparam int INDEX_W = $clog2(VC_DEPTH);
  localparam int ROUTE_W = 2 * PORT_W + 1;

  typedef struct packed {
    logic              probe;
    logic              head;
    logic              tail;
    logic [PORT_W-1:0] port;
    logic [PORT_W-1:0] escape_port;
  } report_t;

  logic [FLIT_W-1:0]   flit_entry [VC_DEPTH];
  logic [ROUTE_W-1:0]  route_entry [VC_DEPTH];
  report_t             entry_report [VC_DEPTH];
  logic [VC_DEPTH-1:0] entry_detour_hop;

  logic [VC_DEPTH-1:0] read_select;
  logic [VC_DEPTH-1:0] third_select;
  logic [VC_DEPTH-1:0] write_select;
  logic [INDEX_W-1:0]  read_index;
  logic [INDEX_W-1:0]  write_index;
  logic [INDEX_W-1:0]  read_index_next;
  logic [INDEX_W-1:0]  write_index_next;
  logic [COUNT_W-1:0]  count;
  logic [COUNT_W-1:0]  count_next;

  report_t             first_report;
  report_t             second_report;
  report_t             third_report;
  report_t             write_report;
  report_t             written_report;
  report_t             front_stay;
  report_t             front_popped;
  report_t             front_next;
  report_t             second_stay;
  report_t             second_popped;
  report_t             second_next;

  // store flit and route
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < VC_DEPTH; i++) begin
      if (write_en && write_select[i]) begin
        flit_entry[i] <= write_flit;
        route_entry[i] <= {write_detour_hop, write_port, write_escape_port};
      end
    end
  end

  // advance pointers
  // Count the pointers up rather than hold them under a condition. Synthesis then finds no load
  // enable and leaves them on the ungated clock.
  assign read_index_next = (pop && read_index == INDEX_W'(VC_DEPTH - 1)) ? '0 : read_index + INDEX_W'(pop);
  assign write_index_next = (write_en && write_index == INDEX_W'(VC_DEPTH - 1)) ? '0 : write_index + INDEX_W'(write_en);
  assign count_next = count + COUNT_W'(write_en) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      read_index <= read_index_next;
      write_index <= write_index_next;
      count <= count_next;
    end
  end

  // decode entry selects
  always_comb begin
    for (int i = 0; i < VC_DEPTH; i++) begin
      read_select[i] = read_index == INDEX_W'(i);
      write_select[i] = write_index == INDEX_W'(i);
    end
  end

  assign third_select = {read_select[VC_DEPTH-3:0], read_select[VC_DEPTH-1:VC_DEPTH-2]};

  // gather route and report fields per entry
  for (genvar i = 0; i < VC_DEPTH; i++) begin : g_entry
    assign entry_detour_hop[i] = route_entry[i][ROUTE_W-1];
    assign entry_report[i] = {flit_entry[i][SB_PROBE_BIT], flit_entry[i][SB_TYPE_LSB], flit_entry[i][SB_TYPE_LSB + 1], route_entry[i][ROUTE_W-2:0]};
  end

  // read the front entry
  always_comb begin
    front_flit = '0;
    for (int i = 0; i < VC_DEPTH; i++) begin
      front_flit = front_flit | ({FLIT_W{read_select[i]}} & flit_entry[i]);
    end
  end

  assign front_detour_hop = |(read_select & entry_detour_hop);

  // take front and second from the report register
  // The register holds the first two entries whenever they are buffered, so only the third
  // entry is read from the array.
  assign first_report = {req_probe, req_head, req_tail, req_port, req_escape_port};
  assign second_report = {req_second_probe, req_second_head, req_second_tail, req_second_port, req_second_escape_port};

  // read the third report
  always_comb begin
    third_report = '0;
    for (int i = 0; i < VC_DEPTH; i++) begin
      third_report = third_report | ({$bits(report_t){third_select[i]}} & entry_report[i]);
    end
  end

  assign write_report.probe = write_flit[SB_PROBE_BIT];
  assign write_report.head = write_flit[SB_TYPE_LSB];
  assign write_report.tail = write_flit[SB_TYPE_LSB + 1];
  assign write_report.port = write_port;
  assign write_report.escape_port = write_escape_port;

  // build front and second after the edge
  // Build the cases with and without a pop first, because the pop arrives late from the top.
  // An empty front or second entry comes out as 0 from the write enable and the count, so the
  // register needs no clear behind the pop. The count selects the cases rather than req_valid
  // and req_more, to keep load off the registers that drive the pins.
  assign written_report = write_en ? write_report : '0;

  assign front_stay = (count != 0) ? first_report : written_report;
  assign front_popped = (count >= 2) ? second_report : written_report;
  assign second_stay = (count >= 2) ? second_report : ((count != 0) ? written_report : '0);
  assign second_popped = (count >= 3) ? third_report : ((count >= 2) ? written_report : '0);

  assign front_next = pop ? front_popped : front_stay;
  assign second_next = pop ? second_popped : second_stay;

  // register the report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_head <= 1'b0;
      req_tail <= 1'b0;
      req_more <= 1'b0;
      req_second_tail <= 1'b0;
      req_probe <= 1'b0;
      req_port <= '0;
      req_escape_port <= '0;
      req_second_head <= 1'b0;
      req_second_probe <= 1'b0;
      req_second_port <= '0;
      req_second_escape_port <= '0;
    end else begin
      req_valid <= count_next != 0;
      req_head <= front_next.head;
      req_tail <= front_next.tail;
      req_more <= count_next >= 2;
      req_second_tail <= second_next.tail;
      req_probe <= front_next.probe;
      req_port <= front_next.port;
      req_escape_port <= front_next.escape_port;
      req_second_head <= second_next.head;
      req_second_probe <= second_next.probe;
      req_second_port <= second_next.port;
      req_second_escape_port <= second_next.escape_port;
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

  // check buffer protocol
  no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(write_en && count == COUNT_W'(VC_DEPTH)));
  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(pop && count == 0));

endmodule
