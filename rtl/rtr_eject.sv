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

  output logic              eject_free
);

  localparam int PTR_W = $clog2(EJECT_DEPTH);

  logic              eject_data;
  logic [FLIT_W-1:0] buffer_flit [EJECT_DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [EJECT_DEPTH-1:0] read_select;
  logic [FLIT_W-1:0] buffer_front;
  logic [PTR_W:0]    count;
  logic              buffer_empty;
  logic              take;
  logic              buffer_write;
  logic              buffer_pop;

  // ejection register, with the link VC cleared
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
    end
  end

  // Probes and replies stop here, the load balancer reads them from the ejection register.
  assign eject_data = eject_valid && !eject_flit[SB_PROBE_BIT];

  // show the oldest flit, straight from the ejection register when the buffer is empty
  // The read pointer is kept one-hot, so each of its bits selects one entry of 144 bits. A binary pointer would
  // put every entry behind three nets of over a thousand loads on a path that leaves through local_out.
  always_comb begin
    buffer_front = '0;
    for (int i = 0; i < EJECT_DEPTH; i++)
      buffer_front |= {FLIT_W{read_select[i]}} & buffer_flit[i];
  end

  assign buffer_empty = (count == '0);
  assign local_out_valid = !buffer_empty || eject_data;
  assign local_out_flit = buffer_empty ? eject_flit : buffer_front;
  assign take = local_out_valid && local_out_ready;

  // keep every data flit that was not taken at once
  assign buffer_write = eject_data && !(buffer_empty && local_out_ready);
  assign buffer_pop = !buffer_empty && local_out_ready;

  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer_flit[write_ptr] <= eject_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_select <= EJECT_DEPTH'(1);
      count <= '0;
      eject_free <= 1'b0;
    end else begin
      if (buffer_write)
        write_ptr <= write_ptr + 1'b1;
      if (buffer_pop)
        read_select <= {read_select[EJECT_DEPTH-2:0], read_select[EJECT_DEPTH-1]};
      count <= count + {{PTR_W{1'b0}}, buffer_write} - {{PTR_W{1'b0}}, buffer_pop};
      eject_free <= take;
    end
  end

  // buffer checks
  buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !buffer_write || count < (PTR_W+1)'(EJECT_DEPTH));

  count_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    count <= (PTR_W+1)'(EJECT_DEPTH));

  read_select_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    read_select != 0 && (read_select & (read_select - 1'b1)) == 0);

endmodule
