// Register file
module rtr_regfile
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
  input  logic        request_toggle,
  input  logic [11:2] request_addr,
  input  logic [15:0] request_wdata,
  input  logic        request_write,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic [6:0]  cfg_coord_x,
  output logic [6:0]  cfg_coord_y,
  output logic [3:0]  cfg_express_span,
  output logic [7:0]  cfg_link_disable,
  output logic [15:0] cfg_probe_interval,
  output logic [3:0]  cfg_class_enable,
  input  logic [5:0]  probe_group,
  output logic [6:0]  probe_target_x,
  output logic [6:0]  probe_target_y,
  input  logic        xbar_valid [NUM_PORT],
  input  logic        init_done,
  input  logic [15:0] probe_drops,
  output logic        readback_req,
  output logic        readback_weight,
  output logic [5:0]  readback_group,
  output logic        readback_upper,
  input  logic        readback_ack,
  input  logic [31:0] readback_data
);

  localparam logic [31:0] ID_VALUE = 32'h5452_0001;

  logic        handshake_rst_n;
  logic        request_sync;
  logic        request_seen;
  logic        accept;
  logic        command_valid;
  logic        pending;
  logic [11:2] command_addr;
  logic [15:0] command_wdata;
  logic        command_write;
  logic [3:0]  word;
  logic [5:0]  target;
  logic        control_hit;
  logic        count_hit;
  logic        target_hit;
  logic        readback_hit;
  logic        mapped;
  logic [31:0] read_value;
  logic        write_strobe;
  logic        start_readback;
  logic        local_done;
  logic        readback_done;
  logic        done;

  logic [6:0]  target_x [NUM_GROUP];
  logic [6:0]  target_y [NUM_GROUP];
  logic [31:0] flits_out [NUM_PORT];

  // hold the clk end in reset with either domain
  assign handshake_rst_n = rst_n & apb_rst_n;

  // synchronize the request toggle
  rtr_sync u_request_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .async_in(request_toggle),
    .sync_out(request_sync)
  );

  // A read-back abandoned by presetn still owns the load balancer port until
  // its acknowledge, so a new request waits for it.
  assign accept = (request_sync ^ request_seen) & !readback_req;

  // handshake state
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen <= 1'b0;
      command_valid <= 1'b0;
      pending <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      command_valid <= accept;
      if (accept) begin
        request_seen <= request_sync;
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
      if (done & pending) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // capture the held request
  always_ff @(posedge clk) begin
    if (accept) begin
      command_addr <= request_addr;
      command_wdata <= request_wdata;
      command_write <= request_write;
    end
  end

  // decode the address map
  assign word = command_addr[5:2];
  assign target = command_addr[7:2];
  assign control_hit = command_addr[11:6] == 6'h00;
  assign count_hit = command_addr[11:6] == 6'h01;
  assign target_hit = command_addr[11:8] == 4'h1;
  assign readback_hit = command_addr[11:9] == 3'b001 || command_addr[11:9] == 3'b011;

  // read the addressed register
  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    if (control_hit) begin
      case (word)
        4'd0: read_value = ID_VALUE;
        4'd1: read_value = {17'd0, cfg_coord_y, 1'b0, cfg_coord_x};
        4'd2: read_value = {28'd0, cfg_express_span};
        4'd3: read_value = {16'd0, cfg_probe_interval};
        4'd4: read_value = {28'd0, cfg_class_enable};
        4'd5: read_value = {24'd0, cfg_link_disable};
        4'd6: read_value = {31'd0, init_done};
        4'd7: read_value = {16'd0, probe_drops};
        default: mapped = 1'b0;
      endcase
    end else if (count_hit) begin
      if (word < 4'(NUM_PORT)) begin
        read_value = flits_out[word];
      end else begin
        mapped = 1'b0;
      end
    end else if (target_hit) begin
      read_value = {17'd0, target_y[target], 1'b0, target_x[target]};
    end else if (!readback_hit) begin
      mapped = 1'b0;
    end
  end

  // ESTIMATE at 0x200 and WEIGHT at 0x600
  assign readback_weight = command_addr[10];
  assign readback_group = command_addr[8:3];
  assign readback_upper = command_addr[2];

  // finish each command
  assign write_strobe = command_valid & command_write & mapped;
  assign start_readback = command_valid & !command_write & readback_hit;
  assign local_done = command_valid & !start_readback;
  assign readback_done = readback_req & readback_ack;
  assign done = local_done | readback_done;

  // read-back request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_req <= 1'b0;
    end else if (start_readback) begin
      readback_req <= 1'b1;
    end else if (readback_ack) begin
      readback_req <= 1'b0;
    end
  end

  // Mask the top four bits of each estimate field, because the macro word
  // carries 16-bit fields and only 12 bits are defined.
  always_ff @(posedge clk) begin
    if (readback_done) begin
      if (readback_weight) begin
        ack_rdata <= readback_data;
      end else begin
        ack_rdata <= readback_data & 32'h0FFF_0FFF;
      end
      ack_error <= 1'b0;
    end else if (local_done) begin
      if (command_write || !mapped) begin
        ack_rdata <= 32'd0;
      end else begin
        ack_rdata <= read_value;
      end
      ack_error <= !mapped;
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_coord_x <= 7'd0;
      cfg_coord_y <= 7'd0;
      cfg_express_span <= EXPRESS_SPAN_RESET;
      cfg_probe_interval <= PROBE_INTERVAL_RESET;
      cfg_class_enable <= 4'hF;
      cfg_link_disable <= 8'd0;
    end else if (write_strobe && control_hit) begin
      case (word)
        4'd1: begin
          cfg_coord_x <= command_wdata[6:0];
          cfg_coord_y <= command_wdata[14:8];
        end
        4'd2: cfg_express_span <= command_wdata[3:0];
        4'd3: cfg_probe_interval <= command_wdata[15:0];
        4'd4: cfg_class_enable <= command_wdata[3:0];
        4'd5: cfg_link_disable <= command_wdata[7:0];
        default: ;
      endcase
    end
  end

  // probe targets
  for (genvar g = 0; g < NUM_GROUP; g++) begin : g_target
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        target_x[g] <= 7'd0;
        target_y[g] <= 7'd0;
      end else if (write_strobe && target_hit && target == 6'(g)) begin
        target_x[g] <= command_wdata[6:0];
        target_y[g] <= command_wdata[14:8];
      end
    end
  end

  assign probe_target_x = target_x[probe_group];
  assign probe_target_y = target_y[probe_group];

  // flit counters
  for (genvar p = 0; p < NUM_PORT; p++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flits_out[p] <= 32'd0;
      end else if (xbar_valid[p]) begin
        flits_out[p] <= flits_out[p] + 32'd1;
      end
    end
  end

endmodule
