// Ejection port
module rtr_eject
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [FLIT_W-1:0] xbar_flit,
  input  logic              xbar_valid,

  output logic [FLIT_W-1:0] eject_flit,
  output logic              eject_valid,

  output logic [FLIT_W-1:0] local_out_flit,
  output logic              local_out_valid,
  input  logic              local_out_ready,

  output logic [1:0]        eject_free
);

  localparam int PTR_W = $clog2(EJECT_DEPTH);
  localparam int ORDER_DEPTH = 2 * EJECT_DEPTH;
  localparam int ORDER_W = $clog2(ORDER_DEPTH);

  // ejection register
  logic                   eject_channel;
  logic                   eject_data;
  logic                   eject_head;

  // channel buffers
  logic [FLIT_W-1:0]      buffer_flit [2][EJECT_DEPTH];
  logic [PTR_W-1:0]       write_ptr [2];
  logic [1:0][EJECT_DEPTH-1:0] read_select;
  logic [1:0][EJECT_DEPTH-1:0] read_select_next;
  logic [1:0][PTR_W:0]    count;
  logic [1:0][PTR_W:0]    count_next;
  logic [1:0]             buffer_write;
  logic [1:0]             buffer_pop;

  // order of heads waiting in the buffers
  logic                   order_channel [ORDER_DEPTH];
  logic [ORDER_W-1:0]     order_read_ptr;
  logic [ORDER_W-1:0]     order_write_ptr;
  logic [ORDER_W:0]       order_count;
  logic                   order_push;
  logic                   order_pop;
  logic [ORDER_W-1:0]     order_read_ptr_next;
  logic [ORDER_W:0]       order_count_next;
  logic                   order_front_next;

  // packet on local_out
  logic                   sending;
  logic                   active_channel;
  logic                   sending_next;
  logic                   active_next;
  logic                   current_next;
  logic [PTR_W:0]         current_count;

  // registered output selects
  logic [2*EJECT_DEPTH-1:0] show;
  logic                   show_buffer;
  logic                   show_channel;
  logic [1:0]             bypass_open;
  logic                   take;
  logic                   take_channel;
  logic                   take_head;
  logic                   take_tail;
  logic                   bypass_take;

  // load the ejection register
  // The link VC is cleared here, and the channel is kept beside it for the buffers.
  always_ff @(posedge clk) begin
    if (!rst_n)
      eject_valid <= 1'b0;
    else
      eject_valid <= xbar_valid;
  end

  always_ff @(posedge clk) begin
    if (xbar_valid) begin
      eject_flit <= xbar_flit;
      eject_flit[SB_VC_LSB +: VC_W] <= '0;
      eject_channel <= xbar_flit[SB_VC_LSB];
    end
  end

  // Probes and replies stop here, the load balancer reads them from the ejection register.
  assign eject_data = eject_valid && !eject_flit[SB_PROBE_BIT];
  assign eject_head = eject_flit[SB_TYPE_LSB];

  // drive local_out
  // Every select of the output mux is a register loaded one edge ahead, so local_out_flit
  // sees only a flat AND-OR behind the buffer entries. The ejection register is shown
  // whenever no buffer entry is.
  always_comb begin
    logic selected;
    local_out_flit = {FLIT_W{!show_buffer}} & eject_flit;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < EJECT_DEPTH; i++) begin
        selected = show[c * EJECT_DEPTH + i];
        local_out_flit |= {FLIT_W{selected}} & buffer_flit[c][i];
      end
    end
  end

  assign local_out_valid = show_buffer || (eject_data && bypass_open[eject_channel]);
  assign take = local_out_valid && local_out_ready;

  // classify the transfer
  assign bypass_take = take && !show_buffer;
  assign take_channel = show_buffer ? show_channel : eject_channel;
  assign take_head = local_out_flit[SB_TYPE_LSB];
  assign take_tail = local_out_flit[SB_TYPE_LSB+1];

  // keep every data flit that did not leave at once
  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign buffer_write[c] = eject_data && !bypass_take && eject_channel == 1'(c);
    assign buffer_pop[c] = take && show_buffer && show_channel == 1'(c);
    assign count_next[c] = count[c] + (PTR_W+1)'(buffer_write[c]) - (PTR_W+1)'(buffer_pop[c]);

    // rotate the one-hot read select
    logic [EJECT_DEPTH-1:0] select_now;

    assign select_now = read_select[c];
    assign read_select_next[c] = buffer_pop[c] ? {select_now[EJECT_DEPTH-2:0], select_now[EJECT_DEPTH-1]} : select_now;

    always_ff @(posedge clk) begin
      if (buffer_write[c])
        buffer_flit[c][write_ptr[c]] <= eject_flit;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[c] <= '0;
        read_select[c] <= EJECT_DEPTH'(1);
        count[c] <= '0;
      end else begin
        if (buffer_write[c])
          write_ptr[c] <= write_ptr[c] + 1'b1;
        read_select[c] <= read_select_next[c];
        count[c] <= count_next[c];
      end
    end
  end

  // queue the channel of every buffered head
  // A head that leaves straight from the ejection register is never queued.
  assign order_push = |buffer_write && eject_head;
  assign order_pop = take && show_buffer && take_head;
  assign order_read_ptr_next = order_read_ptr + ORDER_W'(order_pop);
  assign order_count_next = order_count + (ORDER_W+1)'(order_push) - (ORDER_W+1)'(order_pop);

  always_comb begin
    if (order_push && order_read_ptr_next == order_write_ptr)
      order_front_next = eject_channel;
    else
      order_front_next = order_channel[order_read_ptr_next];
  end

  always_ff @(posedge clk) begin
    if (order_push)
      order_channel[order_write_ptr] <= eject_channel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read_ptr <= '0;
      order_write_ptr <= '0;
      order_count <= '0;
    end else begin
      order_read_ptr <= order_read_ptr_next;
      if (order_push)
        order_write_ptr <= order_write_ptr + 1'b1;
      order_count <= order_count_next;
    end
  end

  // follow the packet on local_out
  assign sending_next = take ? !take_tail : sending;
  assign active_next = (take && take_head) ? take_channel : active_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      active_channel <= 1'b0;
    end else begin
      sending <= sending_next;
      active_channel <= active_next;
    end
  end

  // choose what local_out shows after this edge
  // The packet on local_out keeps its channel until its tail leaves. Between packets the
  // oldest buffered head goes next, and with none buffered a head may leave straight from
  // the ejection register.
  assign current_next = sending_next ? active_next : order_front_next;

  assign current_count = current_next ? count_next[1] : count_next[0];

  always_ff @(posedge clk) begin
    logic shown;
    if (!rst_n) begin
      show <= '0;
      show_buffer <= 1'b0;
      show_channel <= 1'b0;
      bypass_open <= '0;
    end else begin
      shown = (sending_next || order_count_next != '0) && current_count != '0;
      show <= {read_select_next[1] & {EJECT_DEPTH{shown && current_next}},
               read_select_next[0] & {EJECT_DEPTH{shown && !current_next}}};
      for (int c = 0; c < 2; c++) begin
        if (sending_next)
          bypass_open[c] <= count_next[c] == '0 && active_next == 1'(c);
        else
          bypass_open[c] <= count_next[c] == '0 && order_count_next == '0;
      end
      show_buffer <= shown;
      show_channel <= current_next;
    end
  end

  // free the entry of each transfer in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      eject_free <= '0;
    else
      eject_free <= {take && take_channel, take && !take_channel};
  end

  // buffer checks
  for (genvar c = 0; c < 2; c++) begin : g_check
    buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
      !buffer_write[c] || count[c] < (PTR_W+1)'(EJECT_DEPTH));

    read_select_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
      read_select[c] != 0 && (read_select[c] & (read_select[c] - 1'b1)) == 0);
  end

  order_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    order_count <= (ORDER_W+1)'(ORDER_DEPTH) && !(order_push && !order_pop && order_count == (ORDER_W+1)'(ORDER_DEPTH)));

  shown_flit_present: assert property (@(posedge clk) disable iff (!rst_n)
    !show_buffer || count[show_channel] != '0);

  head_starts_packet: assert property (@(posedge clk) disable iff (!rst_n)
    !take || sending != take_head);

endmodule
