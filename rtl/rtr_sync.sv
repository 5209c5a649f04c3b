// Two-flop synchronizer
module rtr_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic stage_1;
  logic stage_2;

  // Reset is applied synchronously, so both stages are plain scan flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
    end else begin
      stage_1 <= async_in;
      stage_2 <= stage_1;
    end
  end

  assign sync_out = stage_2;

endmodule
