// Tunja-RTR shared definitions
package rtr_pkg;

  // flit and link sizes
  localparam int FLIT_W = 144;
  localparam int PAYLOAD_W = 128;
  localparam int NUM_VC = 6;
  localparam int VC_W = 3;
  localparam int VC_DEPTH = 6;
  localparam int CREDIT_W = 3;
  localparam int NUM_PORT = 9;
  localparam int PORT_W = 4;
  localparam int COORD_W = 7;
  localparam int GROUP_W = 6;
  localparam int NUM_GROUP = 64;
  localparam int NUM_CLASS = 4;
  localparam int EST_W = 12;
  localparam int WEIGHT_W = 16;
  localparam int STAMP_W = 16;

  // port numbers
  localparam logic [PORT_W-1:0] PORT_LOCAL = 4'd0;
  localparam logic [PORT_W-1:0] PORT_MESH_N = 4'd1;
  localparam logic [PORT_W-1:0] PORT_MESH_E = 4'd2;
  localparam logic [PORT_W-1:0] PORT_MESH_S = 4'd3;
  localparam logic [PORT_W-1:0] PORT_MESH_W = 4'd4;
  localparam logic [PORT_W-1:0] PORT_EXPRESS_N = 4'd5;
  localparam logic [PORT_W-1:0] PORT_EXPRESS_E = 4'd6;
  localparam logic [PORT_W-1:0] PORT_EXPRESS_S = 4'd7;
  localparam logic [PORT_W-1:0] PORT_EXPRESS_W = 4'd8;

  // sideband fields (bit positions in the 144-bit flit)
  localparam int SB_TYPE_LSB = 128;
  localparam int SB_VC_LSB = 130;
  localparam int SB_CLASS_LSB = 133;
  localparam int SB_PROBE_BIT = 135;
  localparam int SB_REPLY_BIT = 136;
  localparam int SB_DETOUR_BIT = 137;

  // flit types
  localparam logic [1:0] FLIT_BODY = 2'b00;
  localparam logic [1:0] FLIT_HEAD = 2'b01;
  localparam logic [1:0] FLIT_TAIL = 2'b10;
  localparam logic [1:0] FLIT_SINGLE = 2'b11;

  // path classes
  localparam logic [1:0] CLASS_MESH = 2'd0;
  localparam logic [1:0] CLASS_EXPRESS = 2'd1;
  localparam logic [1:0] CLASS_DETOUR_A = 2'd2;
  localparam logic [1:0] CLASS_DETOUR_B = 2'd3;

  // head payload fields
  localparam int HD_DEST_X_LSB = 0;
  localparam int HD_DEST_Y_LSB = 7;
  localparam int HD_GROUP_LSB = 14;

  // probe payload fields (beside the head fields)
  localparam int PR_STAMP_LSB = 20;
  localparam int PR_SRC_X_LSB = 36;
  localparam int PR_SRC_Y_LSB = 43;

  // register file defaults
  localparam logic [3:0] EXPRESS_SPAN_RESET = 4'd4;
  localparam logic [15:0] PROBE_INTERVAL_RESET = 16'd0;
  localparam logic [EST_W-1:0] ESTIMATE_RESET = 12'd2048;

  // injection queue and ejection buffer
  localparam int QUEUE_HALF_DEPTH = 64;
  localparam int PREFETCH_DEPTH = 3;
  localparam int EJECT_DEPTH = 8;
  localparam int META_W = 48;

  // draw generator
  localparam logic [15:0] LFSR_TAPS = 16'hB400;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

endpackage
