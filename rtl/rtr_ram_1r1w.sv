// One-read one-write RAM wrapper
module rtr_ram_1r1w #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     read_en,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     write_en,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data
);

  localparam int MACRO_W = 64;
  localparam int NUM_MACRO = WIDTH / MACRO_W;

  for (genvar m = 0; m < NUM_MACRO; m++) begin : g_macro
    logic read_clk;
    logic write_clk;

    // gate each port's clock to its accesses
    rtr_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_en),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    rtr_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_en),
      .scan_en(scan_en),
      .gated_clk(write_clk)
    );

    if (DEPTH == 128) begin : g_128
      fakeregfile_128x64 u_macro (
        .rclk(read_clk),
        .ren_in(read_en),
        .raddr_in(read_addr),
        .rdata_out(read_data[m*MACRO_W +: MACRO_W]),
        .wclk(write_clk),
        .wen_in(write_en),
        .waddr_in(write_addr),
        .wdata_in(write_data[m*MACRO_W +: MACRO_W]),
        .wmask_in({MACRO_W{1'b1}})
      );
    end else begin : g_64
      fakeregfile_64x64 u_macro (
        .rclk(read_clk),
        .ren_in(read_en),
        .raddr_in(read_addr),
        .rdata_out(read_data[m*MACRO_W +: MACRO_W]),
        .wclk(write_clk),
        .wen_in(write_en),
        .waddr_in(write_addr),
        .wdata_in(write_data[m*MACRO_W +: MACRO_W]),
        .wmask_in({MACRO_W{1'b1}})
      );
    end
  end

endmodule
