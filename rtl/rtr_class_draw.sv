// Path class draw
module rtr_class_draw
  import rtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   weight_load,
  input  logic [4*NUM_CLASS-1:0] weights,
  input  logic [NUM_CLASS-1:0]   enables,
  input  logic [13:0]            draw_next,
  output logic [1:0]             drawn_class,
  output logic [NUM_CLASS-1:0]   drawn_select
);

  localparam int DRAW_WEIGHT_W = 4;
  localparam int SUM_W = DRAW_WEIGHT_W + 2;
  localparam int DRAW_W = 14;
  localparam int TRIPLE_W = DRAW_W + 2;
  localparam int PRODUCT_W = DRAW_W + SUM_W + 1;
  localparam int DIGITS = SUM_W / 2;

  logic [TRIPLE_W-1:0]      triple_next;
  logic [DRAW_WEIGHT_W-1:0] weight_next [NUM_CLASS];
  logic [SUM_W-1:0]         prefix_next [NUM_CLASS];
  logic [NUM_CLASS-1:0]     fallback_next;
  logic [PRODUCT_W-1:0]     row [DIGITS];
  logic [PRODUCT_W-1:0]     sum_next;
  logic [PRODUCT_W-1:0]     carry_next;

  logic [SUM_W-1:0]         prefix [NUM_CLASS];
  logic                     any_weight;
  logic [NUM_CLASS-1:0]     fallback;
  logic [NUM_CLASS-1:0]     weighted;
  logic [PRODUCT_W-1:0]     product_sum;
  logic [PRODUCT_W-1:0]     product_carry;
  logic [DRAW_W:0]          low_total;
  logic                     low_carry;
  logic [NUM_CLASS-1:0]     below;

  assign triple_next = TRIPLE_W'(draw_next) + {1'b0, draw_next, 1'b0};

  // form the running sums of the masked weights
  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_weight
    assign weight_next[c] = weights[c*DRAW_WEIGHT_W +: DRAW_WEIGHT_W];
  end

  // fall back to the lowest enabled class, or to mesh with none enabled
  assign fallback_next[0] = enables[0] || enables == '0;
  assign fallback_next[1] = enables[1] && !enables[0];
  assign fallback_next[2] = enables[2] && enables[1:0] == '0;
  assign fallback_next[3] = enables[3] && enables[2:0] == '0;

  assign prefix_next[0] = SUM_W'(weight_next[0]);
  assign prefix_next[1] = SUM_W'(weight_next[0]) + SUM_W'(weight_next[1]);
  assign prefix_next[2] = SUM_W'(weight_next[0]) + SUM_W'(weight_next[1]) + SUM_W'(weight_next[2]);
  assign prefix_next[3] = SUM_W'(weight_next[0]) + SUM_W'(weight_next[1]) + SUM_W'(weight_next[2])
                        + SUM_W'(weight_next[3]);

  // scale the draw value by the weight sum
  // Each base-4 digit of the sum picks 0, 1, 2 or 3 times the draw value, and one full-adder
  // row reduces the three rows to a sum and a carry word. This runs in the cycle in which the
  // weights leave a macro, which has time to spare, so the draw's own cycle keeps only the compare.
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    always_comb begin
      case (prefix_next[NUM_CLASS-1][2*j +: 2])
        2'd1: row[j] = PRODUCT_W'(draw_next) << (2*j);
        2'd2: row[j] = PRODUCT_W'({draw_next, 1'b0}) << (2*j);
        2'd3: row[j] = PRODUCT_W'(triple_next) << (2*j);
        default: row[j] = '0;
      endcase
    end
  end

  assign sum_next = row[0] ^ row[1] ^ row[2];
  assign carry_next = {(row[0][PRODUCT_W-2:0] & row[1][PRODUCT_W-2:0])
                       | (row[0][PRODUCT_W-2:0] & row[2][PRODUCT_W-2:0])
                       | (row[1][PRODUCT_W-2:0] & row[2][PRODUCT_W-2:0]), 1'b0};

  // register the scaled draw and the running sums
  always_ff @(posedge clk) begin
    if (weight_load) begin
      product_sum <= sum_next;
      product_carry <= carry_next;
      any_weight <= prefix_next[NUM_CLASS-1] != '0;
      fallback <= fallback_next;
      for (int c = 0; c < NUM_CLASS; c++)
        prefix[c] <= prefix_next[c];
    end
  end

  // compare the scaled draw with each running sum
  // Only the product's bits above the draw's width meet a running sum. Each high part minus
  // its sum gives the compare in its sign bit, for either carry out of the low bits, and that
  // carry picks one at the end. The words carry one bit more than the product needs, so that
  // a carry dropped at the top of the adder rows cannot reach the sign bit.
  assign low_total = {1'b0, product_sum[DRAW_W-1:0]} + {1'b0, product_carry[DRAW_W-1:0]};
  assign low_carry = low_total[DRAW_W];

  for (genvar c = 0; c < NUM_CLASS - 1; c++) begin : g_below
    logic [SUM_W:0] difference;
    logic [SUM_W:0] difference_carried;
    assign difference = product_sum[PRODUCT_W-1:DRAW_W] + product_carry[PRODUCT_W-1:DRAW_W] - {1'b0, prefix[c]};
    assign difference_carried = product_sum[PRODUCT_W-1:DRAW_W] + product_carry[PRODUCT_W-1:DRAW_W]
                              + {1'b1, ~prefix[c]} + (SUM_W+1)'(2);
    assign below[c] = low_carry ? difference_carried[SUM_W] : difference[SUM_W];
  end

  assign below[NUM_CLASS-1] = any_weight;

  // take the first class whose sum exceeds the scaled draw
  assign weighted[0] = below[0];
  assign weighted[1] = below[1] && !below[0];
  assign weighted[2] = below[2] && !below[1];
  assign weighted[3] = below[3] && !below[2];

  assign drawn_select = any_weight ? weighted : fallback;

  // encode the class for the sideband
  assign drawn_class = {drawn_select[3] || drawn_select[2], drawn_select[3] || drawn_select[1]};

endmodule
