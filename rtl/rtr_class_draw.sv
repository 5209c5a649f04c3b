// Path class draw
module rtr_class_draw
  import rtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          weight_load,
  input  logic                          weight_lane_b,
  input  logic [NUM_CLASS*WEIGHT_W-1:0] weight_read_data,
  output logic [1:0]                    drawn_class,
  output logic [NUM_CLASS-1:0]          drawn_select
);

  localparam int SUM_W = WEIGHT_W + 3;

  logic [15:0]          lfsr;
  logic                 lane_b;
  logic [WEIGHT_W-1:0]  weight [NUM_CLASS];
  logic [13:0]          draw_value;
  logic [SUM_W-1:0]     draw_complement;
  logic [SUM_W-1:0]     save_sum [NUM_CLASS];
  logic [SUM_W-1:0]     save_carry [NUM_CLASS];
  logic [SUM_W-1:0]     total [NUM_CLASS];
  logic [NUM_CLASS-1:0] below;
  logic [1:0]           largest;
  logic [NUM_CLASS-1:0] largest_select;
  logic                 none_below;

  // step the Galois LFSR every cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      lfsr <= LFSR_SEED;
    else
      lfsr <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? LFSR_TAPS : 16'h0000);
  end

  // register the weights and their lane
  always_ff @(posedge clk) begin
    if (weight_load) begin
      lane_b <= weight_lane_b;
      for (int c = 0; c < NUM_CLASS; c++)
        weight[c] <= weight_read_data[c*WEIGHT_W +: WEIGHT_W];
    end
  end

  assign draw_value = lane_b ? lfsr[15:2] : lfsr[13:0];

  // compare the draw with each running sum
  // The weights up to class c exceed the draw exactly when their sum plus the 18-bit complement of the draw
  // reaches bit 18. Keep the sums in carry-save form so that each class adds one full-adder row and one carry
  // tree. Carries out of bit 18 are dropped, which is safe because only bit 18 of each total is used.
  assign draw_complement = {1'b0, ~{4'b0000, draw_value}};
  assign save_sum[0] = draw_complement;
  assign save_carry[0] = {3'b000, weight[0]};

  for (genvar c = 1; c < NUM_CLASS; c++) begin : g_row
    logic [SUM_W-1:0] addend;
    assign addend = {3'b000, weight[c]};
    assign save_sum[c] = save_sum[c-1] ^ save_carry[c-1] ^ addend;
    assign save_carry[c] = {(save_sum[c-1][SUM_W-2:0] & save_carry[c-1][SUM_W-2:0])
                            | (save_sum[c-1][SUM_W-2:0] & addend[SUM_W-2:0])
                            | (save_carry[c-1][SUM_W-2:0] & addend[SUM_W-2:0]), 1'b0};
  end

  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_below
    assign total[c] = save_sum[c] + save_carry[c];
    assign below[c] = total[c][SUM_W-1];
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

  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_largest
    assign largest_select[c] = (largest == 2'(c));
  end

  // take the first class whose sum exceeds the draw
  // The running sums never fall, so below is a thermometer code. With all weights 0 it stays clear and the
  // largest weight gives class mesh.
  assign none_below = !below[NUM_CLASS-1];
  assign drawn_select[0] = below[0] || (none_below && largest_select[0]);
  assign drawn_select[1] = (below[1] && !below[0]) || (none_below && largest_select[1]);
  assign drawn_select[2] = (below[2] && !below[1]) || (none_below && largest_select[2]);
  assign drawn_select[3] = (below[3] && !below[2]) || (none_below && largest_select[3]);

  // encode the class for the sideband
  assign drawn_class = {drawn_select[3] || drawn_select[2], drawn_select[3] || drawn_select[1]};

endmodule
