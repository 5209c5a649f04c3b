// APB master
module tunja_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STATUS_OK = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_ABANDONED = 2;
  localparam int STATUS_TIMEOUT = 3;

  real period_ns;
  bit busy;
  int edges;
  int start_edge;
  int last_cycles;
  realtime last_start;
  realtime last_end;

  initial begin
    period_ns = 10.0;
    busy = 0;
    edges = 0;
    start_edge = 0;
    last_cycles = 0;
    last_start = 0;
    last_end = 0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  always @(posedge pclk) begin
    edges++;
  end

  // Check pready and prdata outside the access phase in every pclk cycle
  initial begin
    forever begin
      @(posedge pclk);
      #(period_ns - 1.5);
      if (presetn && !(psel && penable) && (pready !== 1'b0 || prdata !== 32'h0)) begin
        tunja_tb_pkg::board.fail($sformatf("apb_pready %b and apb_prdata %h outside an access phase",
                                           pready, prdata));
      end
    end
  end

  // One APB3 transfer; the master drops it when presetn falls, as its own reset does
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int status);
    int waited;
    while (busy) begin
      @(posedge pclk);
    end
    busy = 1;
    read_data = '0;
    status = -1;
    @(posedge pclk);
    #1;
    if (!presetn) begin
      status = STATUS_ABANDONED;
    end else begin
      last_start = $realtime;
      start_edge = edges;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = write ? data : $urandom;
      #(period_ns - 1.5);
      if (!presetn) begin
        status = STATUS_ABANDONED;
      end
      @(posedge pclk);
      #1;
      penable = status < 0;
      waited = 0;
      while (status < 0) begin
        #(period_ns - 1.5);
        if (!presetn) begin
          status = STATUS_ABANDONED;
        end else if (pready === 1'b0 && prdata !== 32'h0) begin
          tunja_tb_pkg::board.fail($sformatf("apb_prdata is %h in a wait state", prdata));
        end else if (pready === 1'b1) begin
          read_data = prdata;
          status = pslverr === 1'b1 ? STATUS_ERROR : STATUS_OK;
          if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
            status = STATUS_TIMEOUT;
          end
        end else if (waited > 200) begin
          status = STATUS_TIMEOUT;
        end
        waited++;
        @(posedge pclk);
        #1;
      end
      last_cycles = waited + 1;
      last_end = $realtime;
    end
    psel = 1'b0;
    penable = 1'b0;
    busy = 0;
  endtask

endmodule
