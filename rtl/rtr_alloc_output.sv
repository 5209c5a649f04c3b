// Allocator output VC state
module rtr_alloc_output
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [NUM_VC-1:0] credit_pulse,
  input  logic [NUM_VC-1:0] take,
  input  logic              take_tail,
  output logic              class_free,
  output logic              escape_free,
  output logic [NUM_VC-1:0] credit_ready,
  output logic [VC_W-1:0]   lowest_vc,
  output logic [NUM_VC-1:0] lowest_vc_onehot
);

  // Credits are counted in a thermometer code, so a nonzero test is one bit and an
  // update is a shift.
  logic [VC_DEPTH-1:0] count [NUM_VC];
  logic [NUM_VC-1:0]   owned;
  logic [NUM_VC-1:0]   taken;
  logic                taken_tail;
  logic [VC_DEPTH-1:0] count_now [NUM_VC];
  logic [NUM_VC-1:0]   owned_now;
  logic [NUM_VC-1:0]   open;

  // apply the grant of the last edge
  // count and owned are written one edge after the grant that changes them, so the grant
  // path ends at the small taken register. The state in force is rebuilt here from
  // registers alone, ahead of the requests.
  for (genvar w = 0; w < NUM_VC; w++) begin : g_now
    assign count_now[w] = count[w] >> taken[w];
    assign owned_now[w] = taken[w] ? !taken_tail : owned[w];

    // count a credit pulse in the cycle it arrives
    assign credit_ready[w] = count_now[w][0] || credit_pulse[w];
    assign open[w] = credit_ready[w] && !owned_now[w];
  end

  // summarize the class VCs and the escape VC
  assign class_free = |open[NUM_VC-1:1];
  assign escape_free = open[0];

  // pick the lowest open class VC
  always_comb begin
    lowest_vc = '0;
    lowest_vc_onehot = '0;
    for (int w = NUM_VC - 1; w >= 1; w--) begin
      if (open[w]) begin
        lowest_vc = VC_W'(w);
        lowest_vc_onehot = NUM_VC'(1) << w;
      end
    end
  end

  // update credits and ownership
  // A VC is left free after a grant of a tail and owned after any other grant. Every
  // register here loads at every edge, so take never becomes a clock gate enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < NUM_VC; w++)
        count[w] <= '1;
      owned <= '0;
      taken <= '0;
      taken_tail <= 1'b0;
    end else begin
      for (int w = 0; w < NUM_VC; w++)
        count[w] <= credit_pulse[w] ? {count_now[w][VC_DEPTH-2:0], 1'b1} : count_now[w];
      owned <= owned_now;
      taken <= take;
      taken_tail <= take_tail;
    end
  end

  // check the credit counters
  for (genvar w = 0; w < NUM_VC; w++) begin : g_check
    a_count_code: assert property (@(posedge clk) disable iff (!rst_n)
      (count[w] & (count[w] + VC_DEPTH'(1))) == '0);
    a_count_below_depth: assert property (@(posedge clk) disable iff (!rst_n)
      !credit_pulse[w] || !count_now[w][VC_DEPTH-1]);
    a_count_above_zero: assert property (@(posedge clk) disable iff (!rst_n)
      !taken[w] || count[w][0]);
    a_take_credit: assert property (@(posedge clk) disable iff (!rst_n)
      !take[w] || credit_ready[w]);
  end

endmodule
