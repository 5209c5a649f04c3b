// Estimate and weight initialization
module rtr_lb_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_write_en,
  output logic [5:0] init_write_group,
  output logic       init_done
);

  logic [5:0] init_count;

  // sweep all 64 words once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 6'd1;
      if (init_count == 6'd63) begin
        init_done <= 1'b1;
      end
    end
  end

  // Gate with rst_n so that the macros stay idle while the reset is held.
  assign init_write_en = rst_n && !init_done;
  assign init_write_group = init_count;

endmodule
