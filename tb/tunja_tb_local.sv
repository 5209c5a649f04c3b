// Compute cluster side of the local port
module tunja_tb_local
  import tunja_tb_pkg::*;
(
  input  logic         drive_tick,
  input  logic         sample_tick,
  output logic [143:0] in_flit,
  output logic         in_valid,
  input  logic         in_ready,
  input  logic [143:0] out_flit,
  input  logic         out_valid,
  output logic         out_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  Packet current;
  bit offering;
  bit out_held;
  flit_t out_last;
  int transfers;

  initial begin
    in_flit = '0;
    in_valid = 1'b0;
    out_ready = 1'b1;
    current = null;
    offering = 0;
    out_held = 0;
    out_last = '0;
    transfers = 0;
  end

  // Offer the next flit and set the ready of local_out
  always @(drive_tick) begin
    int now;
    now = board.cycle;
    if (board.in_link_reset(now) && current != null) begin
      if (current.sent > 0) begin
        current = null;
        offering = 0;
      end
    end
    out_ready = chance(board.out_ready_percent);
    if (current == null) begin
      current = board.next_packet(0, now);
      offering = 0;
    end
    if (current != null && !offering) begin
      offering = board.send_queue[0].size() > 0 || board.gen_rate[0] == 0 || chance(board.gen_rate[0]);
    end
    if (current != null && offering) begin
      in_flit = current.flits[current.sent];
      in_valid = 1'b1;
    end else begin
      in_valid = 1'b0;
    end
  end

  // Record transfers at the coming edge
  always @(sample_tick) begin : check
    int now;
    now = board.cycle;

    // skip the pins until the power-on reset has reached the top
    if (board.before_reset(0, now)) begin
      disable check;
    end

    if (in_ready === 1'b1 && board.ready_quiet(now) && now < board.reset_fall + TOP_RESET_EDGE) begin
      board.fail($sformatf("local_in_ready high in cycle %0d after rst_n fell, so a flit is taken at edge %0d, at which the clk logic is in reset",
                           now - board.reset_fall, now - board.reset_fall + 1));
    end else if (in_ready === 1'b1 && board.ready_quiet(now)) begin
      board.fail("local_in_ready high during reset or initialization");
    end else if (in_ready !== 1'b1 && board.ready_owed(now)) begin
      board.fail($sformatf("local_in_ready low with %0d local flits in the router",
                           board.flits_in[0] - board.local_delivered));
    end else if (in_ready !== 1'b0 && in_ready !== 1'b1 && now > board.t0) begin
      board.fail("local_in_ready is unknown");
    end
    if (in_valid && in_ready !== 1'b1) begin
      board.local_stalls++;
    end
    if (in_valid && in_ready === 1'b1 && !board.in_link_reset(now) && current != null) begin
      board.note_sent(current, 0, 0, now);
      transfers++;
      offering = 0;
      if (current.sent == current.flits.size()) begin
        current = null;
      end
    end
    if (out_valid === 1'b1) begin
      if (board.outputs_quiet(0, now)) begin
        board.fail("local_out_valid high during reset");
      end else begin
        if (out_held && out_flit !== out_last) begin
          board.fail("local_out_flit changed before its transfer");
        end
        if (out_ready) begin
          board.observe(0, out_flit, now);
          out_held = 0;
        end else begin
          out_held = 1;
          out_last = out_flit;
        end
      end
    end else begin
      if (out_held && !board.in_link_reset(now)) begin
        board.fail("local_out_valid fell before its transfer");
      end
      if (out_valid !== 1'b0 && now > board.t0) begin
        board.fail("local_out_valid is unknown");
      end
      out_held = 0;
    end
  end

endmodule
