// Estimate and weight update
module rtr_estimate_update
  import rtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,
  input  logic [3:0]   cfg_class_enable,
  input  logic [15:0]  timestamp,
  input  logic [143:0] eject_flit,
  input  logic         eject_valid,
  input  logic         reply_hold,
  output logic         reply_held,
  output logic         lookup_valid,
  output logic         lookup_forwarded,
  output logic [5:0]   lookup_group,
  input  logic [63:0]  estimate_read_data,
  output logic         update_write_en,
  output logic [5:0]   update_write_group,
  output logic [63:0]  estimate_write_data,
  output logic [63:0]  weight_write_data
);

  localparam int WORD_W = NUM_CLASS * EST_W;
  localparam logic [EST_W-1:0] TRIP_LIMIT = 12'd4095;
  localparam int DRAW_WEIGHT_W = 4;
  localparam int WEIGHT_MAX = 15;

  logic                     reply_in;
  logic [5:0]               reply_group;
  logic                     fetch_load;
  logic [5:0]               held_group;
  logic [1:0]               held_class;
  logic [STAMP_W-1:0]       held_trip;
  logic [STAMP_W-1:0]       trip_raw;
  logic [EST_W-1:0]         trip_limited;

  logic                     fetch_valid;
  logic                     fetch_skip;
  logic [5:0]               fetch_group;
  logic [1:0]               fetch_class;
  logic [STAMP_W-1:0]       fetch_trip;
  logic [WORD_W-1:0]        fetch_word;
  logic [WORD_W-1:0]        macro_word;

  logic                     align_valid;
  logic [5:0]               align_group;
  logic [1:0]               align_class;
  logic [EST_W-1:0]         align_trip;
  logic [WORD_W-1:0]        align_word;
  logic [WORD_W-1:0]        aligned_word;

  logic                     source_valid;
  logic                     source_skip;
  logic [5:0]               source_group;
  logic [1:0]               source_class;
  logic [EST_W-1:0]         source_trip;
  logic [WORD_W-1:0]        source_word;

  logic                     update_valid;
  logic [5:0]               update_group;
  logic [EST_W-1:0]         update_trip;
  logic [WORD_W-1:0]        update_word;
  logic                     next_bypass;
  logic                     update_bypass;
  logic [3:0]               update_select [NUM_CLASS];
  logic [WORD_W-1:0]        base_word;
  logic [WORD_W-1:0]        result_word;

  logic [EST_W-1:0]         other_masked [NUM_CLASS];
  logic [EST_W-1:0]         other_lower;
  logic [EST_W-1:0]         other_upper;
  logic [EST_W-1:0]         other_best;

  logic                     write_valid;
  logic [5:0]               write_group;
  logic [WORD_W-1:0]        write_word;
  logic [NUM_CLASS-1:0]     write_updated;
  logic [NUM_CLASS-1:0]     write_enable;
  logic [EST_W-1:0]         write_other_best;
  logic [EST_W-1:0]         updated_estimate;
  logic [EST_W-1:0]         write_updated_estimate;
  logic                     updated_best;
  logic [NUM_CLASS*DRAW_WEIGHT_W-1:0] weights_from_other;
  logic [NUM_CLASS*DRAW_WEIGHT_W-1:0] weights_from_updated;
  logic [63:0]              weights;
  logic                     written_valid;
  logic [5:0]               written_group;
  logic [WORD_W-1:0]        written_word;

  // take replies once the macros are initialized
  assign reply_in = eject_valid && eject_flit[SB_PROBE_BIT] && eject_flit[SB_REPLY_BIT] && init_done;
  assign reply_group = eject_flit[HD_GROUP_LSB +: GROUP_W];

  // measure the round trip
  // The subtraction and the limit to 12 bits take one stage each, so the path from the
  // ejection register holds only the 16-bit subtraction.
  assign trip_raw = timestamp - eject_flit[PR_STAMP_LSB +: STAMP_W];
  assign trip_limited = (fetch_trip > STAMP_W'(TRIP_LIMIT)) ? TRIP_LIMIT : fetch_trip[EST_W-1:0];

  // hold a reply while a read-back takes the macro port
  // A read-back that claims the port in a reply's ejection cycle moves that reply here with
  // its round trip already measured, and the reply reads the macro one cycle later. Every
  // reply behind it passes through this register until a cycle brings no reply. The load
  // balancer never claims the port while the register is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_held <= 1'b0;
    end else begin
      reply_held <= reply_in && (reply_held || reply_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (reply_in && (reply_hold || reply_held)) begin
      held_group <= reply_group;
      held_class <= eject_flit[SB_CLASS_LSB +: 2];
      held_trip <= trip_raw;
    end
  end

  // address the estimate macro
  // A reply reads the macro from the ejection register in its own cycle, or from the hold
  // register one cycle later. A held reply is older than the one in the ejection register
  // and goes first.
  assign lookup_valid = reply_held || reply_in;
  assign lookup_group = reply_held ? held_group : reply_group;
  assign fetch_load = reply_held || (reply_in && !reply_hold);

  // find a lookup whose macro word forwarding will replace
  // A reply in the fetch to write stages is at most four cycles older, and its newer word
  // reaches this one by forwarding, so the macro read of this cycle is not needed and a
  // read-back may take the port.
  assign lookup_forwarded = lookup_valid
                         && ((fetch_valid && fetch_group == lookup_group)
                          || (align_valid && align_group == lookup_group)
                          || (update_valid && update_group == lookup_group)
                          || (write_valid && write_group == lookup_group));

  // stage valid bits
  // A held reply skips the align stage, so every reply reaches the update stage three
  // cycles after its ejection.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      align_valid <= 1'b0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_load;
      align_valid <= fetch_valid && !fetch_skip;
      update_valid <= source_valid;
      write_valid <= update_valid;
      written_valid <= write_valid;
    end
  end

  // fetch stage, the macro word arrives
  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_skip <= reply_held;
      fetch_group <= lookup_group;
      if (reply_held) begin
        fetch_class <= held_class;
        fetch_trip <= held_trip;
      end else begin
        fetch_class <= eject_flit[SB_CLASS_LSB +: 2];
        fetch_trip <= trip_raw;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      macro_word[c*EST_W +: EST_W] = estimate_read_data[c*16 +: EST_W];
    end
  end

  // forward writes that the macro read did not see
  // The write stage is newer than the written stage and takes priority.
  always_comb begin
    fetch_word = macro_word;
    if (written_valid && written_group == fetch_group) begin
      fetch_word = written_word;
    end
    if (write_valid && write_group == fetch_group) begin
      fetch_word = write_word;
    end
  end

  // align stage, for replies that read the macro in their ejection cycle
  always_ff @(posedge clk) begin
    if (fetch_valid && !fetch_skip) begin
      align_group <= fetch_group;
      align_class <= fetch_class;
      align_trip <= trip_limited;
      align_word <= fetch_word;
    end
  end

  // forward the write that was in the update stage during the fetch
  assign aligned_word = (write_valid && write_group == align_group) ? write_word : align_word;

  // pick the reply that enters the update stage
  // The align stage and a held reply in the fetch stage never hold a reply at once, because
  // both would have been ejected in the same cycle.
  assign source_skip = fetch_valid && fetch_skip;
  assign source_valid = align_valid || source_skip;
  assign source_group = source_skip ? fetch_group : align_group;
  assign source_class = source_skip ? fetch_class : align_class;
  assign source_trip = source_skip ? trip_limited : align_trip;
  assign source_word = source_skip ? fetch_word : aligned_word;

  // The reply now in the update stage will be in the write stage next cycle, so its
  // group is compared here and the selects of the update stage leave registers.
  assign next_bypass = update_valid && update_group == source_group;

  // Select bits from bit 0 up: keep the held field, keep the bypassed field, smooth the held
  // field, smooth the bypassed field. Exactly one is set for each class.
  always_ff @(posedge clk) begin
    if (source_valid) begin
      for (int c = 0; c < NUM_CLASS; c++) begin
        update_select[c] <= {next_bypass && source_class == 2'(c),
                             !next_bypass && source_class == 2'(c),
                             next_bypass && source_class != 2'(c),
                             !next_bypass && source_class != 2'(c)};
      end
      update_group <= source_group;
      update_trip <= source_trip;
      update_word <= source_word;
    end
  end

  // update stage
  // The word that the update starts from is kept for the forwarding checks below.
  assign update_bypass = update_select[0][1] || update_select[0][3];

  always_comb begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      base_word[c*EST_W +: EST_W] = update_bypass ? write_word[c*EST_W +: EST_W] : update_word[c*EST_W +: EST_W];
    end
  end

  // smooth by 1/8 as floor((7e + r) / 8), equal to e + floor((r - e) / 8)
  // Both candidate words are smoothed for every class, and a one-hot select picks the
  // result. This leaves one adder and one AND-OR level in the loop between back-to-back replies.
  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_class
    logic [EST_W-1:0] held;
    logic [EST_W-1:0] bypass;
    logic [EST_W+2:0] smoothed_held;
    logic [EST_W+2:0] smoothed_bypass;

    assign held = update_word[c*EST_W +: EST_W];
    assign bypass = write_word[c*EST_W +: EST_W];
    assign smoothed_held = {held, 3'b000} - {3'b000, held} + {3'b000, update_trip};
    assign smoothed_bypass = {bypass, 3'b000} - {3'b000, bypass} + {3'b000, update_trip};

    assign result_word[c*EST_W +: EST_W] = ({EST_W{update_select[c][0]}} & held)
                                         | ({EST_W{update_select[c][1]}} & bypass)
                                         | ({EST_W{update_select[c][2]}} & smoothed_held[EST_W+2:3])
                                         | ({EST_W{update_select[c][3]}} & smoothed_bypass[EST_W+2:3]);
  end

  // find the best estimate of the classes that this reply leaves unchanged
  // Their fields are ready at the start of the cycle, so the two compares run beside the
  // smoothing and only the updated class meets them in the write stage.
  always_comb begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      other_masked[c] = (cfg_class_enable[c] && !update_select[c][2] && !update_select[c][3])
                      ? base_word[c*EST_W +: EST_W] : TRIP_LIMIT;
    end
  end

  assign other_lower = (other_masked[1] < other_masked[0]) ? other_masked[1] : other_masked[0];
  assign other_upper = (other_masked[3] < other_masked[2]) ? other_masked[3] : other_masked[2];
  assign other_best = (other_upper < other_lower) ? other_upper : other_lower;

  // pick the new estimate of the updated class
  always_comb begin
    updated_estimate = '0;
    for (int c = 0; c < NUM_CLASS; c++) begin
      if (update_select[c][2] || update_select[c][3])
        updated_estimate = updated_estimate | result_word[c*EST_W +: EST_W];
    end
  end

  // write stage, both macros are written at the next edge
  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_group <= update_group;
      write_word <= result_word;
      write_other_best <= other_best;
      write_updated_estimate <= updated_estimate;
      write_enable <= cfg_class_enable;
      for (int c = 0; c < NUM_CLASS; c++)
        write_updated[c] <= update_select[c][2] || update_select[c][3];
    end
  end

  // written stage, kept for one read that overlaps the write
  always_ff @(posedge clk) begin
    if (write_valid) begin
      written_group <= write_group;
      written_word <= write_word;
    end
  end

  // derive the four weights from one best estimate
  // Each weight is the distance below twice the best, shifted right until the best class
  // weighs 8 to 15. Only a disabled class can lie below the best, and its weight is held at 15.
  function automatic logic [NUM_CLASS*DRAW_WEIGHT_W-1:0] scale_weights(input logic [EST_W-1:0] best,
                                                                       input logic [WORD_W-1:0] estimates);
    logic [EST_W-1:0]                   floor_best;
    logic [3:0]                         shift;
    logic [EST_W:0]                     distance;
    logic [EST_W:0]                     scaled;
    logic [NUM_CLASS*DRAW_WEIGHT_W-1:0] result;

    floor_best = (best == '0) ? 12'd1 : best;

    casez (floor_best[11:4])
      8'b1???????: shift = 4'd8;
      8'b01??????: shift = 4'd7;
      8'b001?????: shift = 4'd6;
      8'b0001????: shift = 4'd5;
      8'b00001???: shift = 4'd4;
      8'b000001??: shift = 4'd3;
      8'b0000001?: shift = 4'd2;
      8'b00000001: shift = 4'd1;
      default:     shift = 4'd0;
    endcase

    for (int c = 0; c < NUM_CLASS; c++) begin
      distance = {floor_best, 1'b0} - {1'b0, estimates[c*EST_W +: EST_W]};
      if ({1'b0, estimates[c*EST_W +: EST_W]} > {floor_best, 1'b0})
        distance = '0;
      scaled = distance >> shift;
      if (scaled > (EST_W+1)'(WEIGHT_MAX))
        scaled = (EST_W+1)'(WEIGHT_MAX);
      result[c*DRAW_WEIGHT_W +: DRAW_WEIGHT_W] = scaled[DRAW_WEIGHT_W-1:0];
    end
    return result;
  endfunction

  // take the updated estimate as the best when its class is enabled and lies below the others
  assign updated_best = (write_enable & write_updated) != '0 && write_updated_estimate < write_other_best;

  // scale from both candidates for the best and pick one
  // The weights from either candidate do not wait for the compare between them, which keeps
  // the write stage to one subtraction, one shift and a select.
  assign weights_from_other = scale_weights(write_other_best, write_word);
  assign weights_from_updated = scale_weights(write_updated_estimate, write_word);

  always_comb begin
    weights = '0;
    for (int c = 0; c < NUM_CLASS; c++) begin
      weights[c*WEIGHT_W +: DRAW_WEIGHT_W] = updated_best ? weights_from_updated[c*DRAW_WEIGHT_W +: DRAW_WEIGHT_W]
                                                          : weights_from_other[c*DRAW_WEIGHT_W +: DRAW_WEIGHT_W];
    end
  end

  // widen the estimates and keep a copy of the weights beside them
  // The copy in the spare bits of the estimate macro lets a read-back of WEIGHT use that
  // macro's read port, so it never waits for the injection's weight reads.
  always_comb begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      estimate_write_data[c*16 +: 16] = {weights[c*WEIGHT_W +: DRAW_WEIGHT_W], write_word[c*EST_W +: EST_W]};
    end
  end

  assign weight_write_data = weights;

  assign update_write_en = write_valid;
  assign update_write_group = write_group;

  // arm the checks
  // Check only after three edges in a row in reset, because a random start state can hold
  // the reset synchronizers low for up to two. Only the assertions read this logic, so
  // synthesis removes it, and its initial values matter only in simulation.
  logic [2:0] reset_history = 3'b111;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
    if (reset_history == 3'b000)
      checks_armed <= 1'b1;
  end

  // a claim never meets a full hold register
  hold_never_overflows : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(reply_hold && reply_held));

  // one reply enters the update stage an edge
  single_update_source : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(align_valid && source_skip));

  // every reply is written four cycles after its ejection, in order
  reply_on_time : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    write_valid == $past(reply_in, 4) && (!write_valid || write_group == $past(reply_group, 4)));

  // check the forwarding against the last four writes
  // The macro returns the old word when it is read at the edge of a write, so a write
  // up to three edges older than the update reaches it only through the forwarding path.
  forward_newest : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(update_valid && write_valid && write_group == update_group)
    || base_word == write_word);

  forward_second : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(update_valid && !(write_valid && write_group == update_group) && $past(write_valid, 1) && $past(write_group, 1) == update_group)
    || base_word == $past(write_word, 1));

  forward_third : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(update_valid && !(write_valid && write_group == update_group)
      && !($past(write_valid, 1) && $past(write_group, 1) == update_group)
      && $past(write_valid, 2) && $past(write_group, 2) == update_group)
    || base_word == $past(write_word, 2));

  forward_fourth : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(update_valid && !(write_valid && write_group == update_group)
      && !($past(write_valid, 1) && $past(write_group, 1) == update_group)
      && !($past(write_valid, 2) && $past(write_group, 2) == update_group)
      && $past(write_valid, 3) && $past(write_group, 3) == update_group)
    || base_word == $past(write_word, 3));

endmodule
