// Path class draw
module rtr_class_draw
  import rtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          lane_b,
  input  logic [NUM_CLASS*WEIGHT_W-1:0] weights,
  output logic [1:0]                    drawn_class,
  output logic [NUM_CLASS-1:0]          drawn_select
);

  logic [15:0]         lfsr;
  logic [13:0]         draw_value;
  logic [WEIGHT_W-1:0] weight [NUM_CLASS];
  logic [WEIGHT_W+1:0] draw_complement;
  logic [WEIGHT_W+2:0] running_sum [NUM_CLASS];
  logic [NUM_CLASS-1:0] below;
  logic [1:0]          largest;

  // step the Galois LFSR every cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      lfsr <= LFSR_SEED;
    else
      lfsr <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? LFSR_TAPS : 16'h0000);
  end

  assign draw_value = lane_b ? lfsr[15:2] : lfsr[13:0];

  // split the weight word
  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_weight
    assign weight[c] = weights[c*WEIGHT_W +: WEIGHT_W];
  end

  // compare the draw with each running sum
  // Add the complement of the draw into each sum, so that bit 18 alone says the sum exceeds it. This keeps
  // one carry chain behind an adder tree, which the weights from the macro must cross in the same cycle.
  assign draw_complement = ~{4'b0000, draw_value};
  assign running_sum[0] = {3'b000, weight[0]} + {1'b0, draw_complement};
  assign running_sum[1] = {3'b000, weight[0]} + {3'b000, weight[1]} + {1'b0, draw_complement};
  assign running_sum[2] = {3'b000, weight[0]} + {3'b000, weight[1]} + {3'b000, weight[2]} + {1'b0, draw_complement};
  assign running_sum[3] = {3'b000, weight[0]} + {3'b000, weight[1]} + {3'b000, weight[2]} + {3'b000, weight[3]}
                          + {1'b0, draw_complement};

  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_below
    assign below[c] = running_sum[c][WEIGHT_W+2];
  end

  // find the largest weight, lowest class on a tie
  always_comb begin
    if (weight[0] >= weight[1] && weight[0] >= weight[2] && weight[0] >= weight[3])
      largest = CLASS_MESH;
    else if (weight[1] >= weight[2] && weight[1] >= weight[3])
      largest = CLASS_EXPRESS;
    else if (weight[2] >= weight[3])
      largest = CLASS_DETOUR_A;
    else
      largest = CLASS_DETOUR_B;
  end

  // take the first class whose sum exceeds the draw
  // The sums never fall from one class to the next, so the first one is where below turns on. All-zero
  // weights leave every below clear and fall through to the largest weight, which is class mesh.
  always_comb begin
    if (below[0])
      drawn_class = CLASS_MESH;
    else if (below[1])
      drawn_class = CLASS_EXPRESS;
    else if (below[2])
      drawn_class = CLASS_DETOUR_A;
    else if (below[3])
      drawn_class = CLASS_DETOUR_B;
    else
      drawn_class = largest;
  end

  // one-hot copy for the port select behind the draw
  assign drawn_select[0] = below[0] || (!below[3] && largest == CLASS_MESH);
  assign drawn_select[1] = (below[1] && !below[0]) || (!below[3] && largest == CLASS_EXPRESS);
  assign drawn_select[2] = (below[2] && !below[1]) || (!below[3] && largest == CLASS_DETOUR_A);
  assign drawn_select[3] = (below[3] && !below[2]) || (!below[3] && largest == CLASS_DETOUR_B);

endmodule
