// Crossbar
module rtr_crossbar
  import rtr_pkg::*;
(
  input  logic [143:0] switch_flit [9],
  input  logic [8:0]   xbar_select [9],
  output logic [143:0] xbar_flit [9]
);

  // merge the selected input of each output
  // The selects are one-hot or zero, so an AND-OR tree is enough and an idle output reads 0.
  always_comb begin
    for (int o = 0; o < NUM_PORT; o++) begin
      xbar_flit[o] = '0;
      for (int i = 0; i < NUM_PORT; i++)
        xbar_flit[o] = xbar_flit[o] | (switch_flit[i] & {FLIT_W{xbar_select[o][i]}});
    end
  end

endmodule
