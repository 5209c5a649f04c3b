// Four-state reset check
module xcheck_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import rtr_pkg::*;

  localparam int CLK_PERIOD = 1000;
  localparam int PCLK_PERIOD = 10000;
  localparam int PCLK_FIRST_EDGE = 5300;
  localparam int RESET_LENGTH = 4 * PCLK_PERIOD;
  localparam int NUM_LINK = 8;
  localparam int NUM_TARGET = 9;
  localparam int SEND_INTERVAL = 4;

  // Inputs change 10% after a clk edge and outputs are sampled 5% before the next.
  // The clock gates add delta cycles, so an input that moved at the edge would race them.
  localparam int DRIVE_DELAY = 100;
  localparam int SAMPLE_DELAY = 950;
  localparam int APB_DRIVE_DELAY = 1000;
  localparam int APB_SAMPLE_DELAY = 8500;
  localparam int APB_WAIT_LIMIT = 40;

  // The top's clk logic runs from the third clk edge after rst_n rises, and the
  // APB slave from the third pclk edge after presetn rises.
  localparam int CHECK_FROM = 3;
  localparam int APB_CHECK_FROM = 3;

  // checked signals: three for each link, then the local port, scan and APB, then the
  // pins of each tile and the configuration shared by all tiles
  localparam int CHECK_LOCAL_IN_READY = 3 * NUM_LINK;
  localparam int CHECK_LOCAL_OUT_VALID = CHECK_LOCAL_IN_READY + 1;
  localparam int CHECK_LOCAL_OUT_FLIT = CHECK_LOCAL_IN_READY + 2;
  localparam int CHECK_SCAN_OUT = CHECK_LOCAL_IN_READY + 3;
  localparam int CHECK_PREADY = CHECK_LOCAL_IN_READY + 4;
  localparam int CHECK_PSLVERR = CHECK_LOCAL_IN_READY + 5;
  localparam int CHECK_PRDATA = CHECK_LOCAL_IN_READY + 6;
  localparam int NUM_TOP_CHECK = CHECK_LOCAL_IN_READY + 7;
  localparam int TILE_CHECKS = 19;
  localparam int CHECK_CONFIG = NUM_TOP_CHECK + NUM_LINK * TILE_CHECKS;
  localparam int NUM_CHECK = CHECK_CONFIG + 5;

  // Traffic stops this many cycles before the end, so that every flit can leave.
  localparam int DRAIN_CYCLES = 60;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;

  logic [NUM_LINK-1:0][FLIT_W-1:0] rx_flit;
  logic [NUM_LINK-1:0]             rx_valid;
  logic [NUM_LINK-1:0][NUM_VC-1:0] rx_credit;
  logic [NUM_LINK-1:0][FLIT_W-1:0] tx_flit;
  logic [NUM_LINK-1:0]             tx_valid;
  logic [NUM_LINK-1:0][NUM_VC-1:0] tx_credit;

  logic [FLIT_W-1:0] local_in_flit;
  logic              local_in_valid;
  logic              local_in_ready;
  logic [FLIT_W-1:0] local_out_flit;
  logic              local_out_valid;
  logic              local_out_ready;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en;
  logic        test_mode;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  int run_cycles;
  int cycle;
  int pclk_cycle;
  int reset_clk_edges;
  int reset_pclk_edges;
  bit traffic_on;
  bit traffic_stop;
  bit apb_done;

  int first_unknown [NUM_CHECK];
  int unknown_samples;
  int unknown_signals;
  int checked_samples;
  int checked_flits;
  int errors;

  int link_credit [NUM_LINK][NUM_VC];
  int link_sent [NUM_LINK];
  int link_received [NUM_LINK];
  logic [NUM_LINK-1:0][NUM_VC-1:0] tx_taken;
  int link_sent_total;
  int link_received_total;
  int data_received;
  int start_unknown;
  int local_sent;
  int local_received;
  bit local_taken;
  int apb_accesses;

  tunja_rtr dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_n_rx_flit(rx_flit[0]),
    .mesh_n_rx_valid(rx_valid[0]),
    .mesh_n_rx_credit(rx_credit[0]),
    .mesh_n_tx_flit(tx_flit[0]),
    .mesh_n_tx_valid(tx_valid[0]),
    .mesh_n_tx_credit(tx_credit[0]),
    .mesh_e_rx_flit(rx_flit[1]),
    .mesh_e_rx_valid(rx_valid[1]),
    .mesh_e_rx_credit(rx_credit[1]),
    .mesh_e_tx_flit(tx_flit[1]),
    .mesh_e_tx_valid(tx_valid[1]),
    .mesh_e_tx_credit(tx_credit[1]),
    .mesh_s_rx_flit(rx_flit[2]),
    .mesh_s_rx_valid(rx_valid[2]),
    .mesh_s_rx_credit(rx_credit[2]),
    .mesh_s_tx_flit(tx_flit[2]),
    .mesh_s_tx_valid(tx_valid[2]),
    .mesh_s_tx_credit(tx_credit[2]),
    .mesh_w_rx_flit(rx_flit[3]),
    .mesh_w_rx_valid(rx_valid[3]),
    .mesh_w_rx_credit(rx_credit[3]),
    .mesh_w_tx_flit(tx_flit[3]),
    .mesh_w_tx_valid(tx_valid[3]),
    .mesh_w_tx_credit(tx_credit[3]),
    .express_n_rx_flit(rx_flit[4]),
    .express_n_rx_valid(rx_valid[4]),
    .express_n_rx_credit(rx_credit[4]),
    .express_n_tx_flit(tx_flit[4]),
    .express_n_tx_valid(tx_valid[4]),
    .express_n_tx_credit(tx_credit[4]),
    .express_e_rx_flit(rx_flit[5]),
    .express_e_rx_valid(rx_valid[5]),
    .express_e_rx_credit(rx_credit[5]),
    .express_e_tx_flit(tx_flit[5]),
    .express_e_tx_valid(tx_valid[5]),
    .express_e_tx_credit(tx_credit[5]),
    .express_s_rx_flit(rx_flit[6]),
    .express_s_rx_valid(rx_valid[6]),
    .express_s_rx_credit(rx_credit[6]),
    .express_s_tx_flit(tx_flit[6]),
    .express_s_tx_valid(tx_valid[6]),
    .express_s_tx_credit(tx_credit[6]),
    .express_w_rx_flit(rx_flit[7]),
    .express_w_rx_valid(rx_valid[7]),
    .express_w_rx_credit(rx_credit[7]),
    .express_w_tx_flit(tx_flit[7]),
    .express_w_tx_valid(tx_valid[7]),
    .express_w_tx_credit(tx_credit[7]),
    .local_in_flit(local_in_flit),
    .local_in_valid(local_in_valid),
    .local_in_ready(local_in_ready),
    .local_out_flit(local_out_flit),
    .local_out_valid(local_out_valid),
    .local_out_ready(local_out_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic string link_name(input int link);
    case (link)
      0: return "mesh_n";
      1: return "mesh_e";
      2: return "mesh_s";
      3: return "mesh_w";
      4: return "express_n";
      5: return "express_e";
      6: return "express_s";
      default: return "express_w";
    endcase
  endfunction

  // Destinations around COORD (8, 8), one for each output port. The express ones
  // are 4 steps away, the span after reset.
  function automatic logic [FLIT_W-1:0] make_flit(input int vc, input int target, input int source, input int serial);
    logic [FLIT_W-1:0] flit;
    logic [6:0] dest_x;
    logic [6:0] dest_y;
    logic [1:0] path_class;

    dest_x = 7'd8;
    dest_y = 7'd8;
    path_class = CLASS_MESH;
    case (target)
      1: dest_y = 7'd9;
      2: dest_x = 7'd9;
      3: dest_y = 7'd7;
      4: dest_x = 7'd7;
      5: dest_y = 7'd12;
      6: dest_x = 7'd12;
      7: dest_y = 7'd4;
      8: dest_x = 7'd4;
      default: dest_x = 7'd8;
    endcase
    if (target >= 5)
      path_class = CLASS_EXPRESS;

    flit = '0;
    flit[SB_TYPE_LSB +: 2] = FLIT_SINGLE;
    flit[SB_VC_LSB +: VC_W] = VC_W'(vc);
    flit[SB_CLASS_LSB +: 2] = path_class;
    flit[HD_DEST_X_LSB +: COORD_W] = dest_x;
    flit[HD_DEST_Y_LSB +: COORD_W] = dest_y;
    flit[HD_GROUP_LSB +: GROUP_W] = GROUP_W'(serial);
    flit[127:96] = 32'(source);
    flit[95:64] = 32'(serial);
    flit[63:32] = ~32'(serial);
    return flit;
  endfunction

  // report the first unknown sample of each signal
  task automatic check_known(input int index, input string name, input logic [FLIT_W-1:0] value);
    checked_samples++;
    if ((^value) === 1'bx) begin
      unknown_samples++;
      if (first_unknown[index] == 0) begin
        first_unknown[index] = cycle;
        unknown_signals++;
        $display("XCHECK ERROR cycle %0d: %s is unknown ('h%0h)", cycle, name, value);
      end
    end
  endtask

  // Flit outputs are data and may hold X while their valid is low, so each is
  // checked only in cycles where its valid is high.
  task automatic check_outputs();
    for (int link = 0; link < NUM_LINK; link++) begin
      check_known(3 * link, $sformatf("%s_rx_credit", link_name(link)), FLIT_W'(rx_credit[link]));
      check_known(3 * link + 1, $sformatf("%s_tx_valid", link_name(link)), FLIT_W'(tx_valid[link]));
      if (tx_valid[link] === 1'b1) begin
        check_known(3 * link + 2, $sformatf("%s_tx_flit", link_name(link)), tx_flit[link]);
        checked_flits++;
      end
    end

    check_known(CHECK_LOCAL_IN_READY, "local_in_ready", FLIT_W'(local_in_ready));
    check_known(CHECK_LOCAL_OUT_VALID, "local_out_valid", FLIT_W'(local_out_valid));
    if (local_out_valid === 1'b1) begin
      check_known(CHECK_LOCAL_OUT_FLIT, "local_out_flit", local_out_flit);
      checked_flits++;
    end
    check_known(CHECK_SCAN_OUT, "scan_out", FLIT_W'(scan_out));

    if (pclk_cycle >= APB_CHECK_FROM) begin
      check_known(CHECK_PREADY, "apb_pready", FLIT_W'(apb_pready));
      check_known(CHECK_PSLVERR, "apb_pslverr", FLIT_W'(apb_pslverr));
      check_known(CHECK_PRDATA, "apb_prdata", FLIT_W'(apb_prdata));
    end
  endtask

  // The tile is a hard block with its own sign-off, so its pins are checked as well.
  // An unknown VC buffer count, for example, stops the allocator without reaching the
  // router's pins, because an if statement reads an unknown condition as false.
  task automatic check_tiles();
    string tile;

    for (int link = 0; link < NUM_LINK; link++) begin
      int slot;
      int port;

      tile = $sformatf("u_tile_%s", link_name(link));
      slot = NUM_TOP_CHECK + link * TILE_CHECKS;
      port = link + 1;
      check_known(slot, {tile, ".req_valid"}, FLIT_W'(dut.req_valid[port]));
      check_known(slot + 1, {tile, ".req_head"}, FLIT_W'(dut.req_head[port]));
      check_known(slot + 2, {tile, ".req_tail"}, FLIT_W'(dut.req_tail[port]));
      check_known(slot + 3, {tile, ".req_more"}, FLIT_W'(dut.req_more[port]));
      check_known(slot + 4, {tile, ".req_second_tail"}, FLIT_W'(dut.req_second_tail[port]));
      check_known(slot + 5, {tile, ".req_probe"}, FLIT_W'(dut.req_probe[port]));
      check_known(slot + 6, {tile, ".req_port"}, FLIT_W'(dut.req_port[port]));
      check_known(slot + 7, {tile, ".req_escape_port"}, FLIT_W'(dut.req_escape_port[port]));
      check_known(slot + 8, {tile, ".credit_pulse"}, FLIT_W'(dut.credit_pulse[port]));
      check_known(slot + 9, {tile, ".grant_valid"}, FLIT_W'(dut.grant_valid[port]));
      check_known(slot + 10, {tile, ".xbar_valid"}, FLIT_W'(dut.xbar_valid[port]));
      check_known(slot + 11, {tile, ".cg_root_en"}, FLIT_W'(dut.cg_root_en[port]));
      check_known(slot + 15, {tile, ".req_second_head"}, FLIT_W'(dut.req_second_head[port]));
      check_known(slot + 16, {tile, ".req_second_probe"}, FLIT_W'(dut.req_second_probe[port]));
      check_known(slot + 17, {tile, ".req_second_port"}, FLIT_W'(dut.req_second_port[port]));
      check_known(slot + 18, {tile, ".req_second_escape_port"}, FLIT_W'(dut.req_second_escape_port[port]));

      // check the grant fields only with their valid
      if (dut.grant_valid[port] === 1'b1) begin
        check_known(slot + 12, {tile, ".grant_vc"}, FLIT_W'(dut.grant_vc[port]));
        check_known(slot + 13, {tile, ".grant_out_vc"}, FLIT_W'(dut.grant_out_vc[port]));
        check_known(slot + 14, {tile, ".grant_escape"}, FLIT_W'(dut.grant_escape[port]));
      end
    end

    check_known(CHECK_CONFIG, "tile rst_n", FLIT_W'(dut.core_rst_n));
    check_known(CHECK_CONFIG + 1, "tile cfg_coord_x", FLIT_W'(dut.cfg_coord_x));
    check_known(CHECK_CONFIG + 2, "tile cfg_coord_y", FLIT_W'(dut.cfg_coord_y));
    check_known(CHECK_CONFIG + 3, "tile cfg_express_span", FLIT_W'(dut.cfg_express_span));
    check_known(CHECK_CONFIG + 4, "tile cfg_link_disable", FLIT_W'(dut.cfg_link_disable));
  endtask

  // drive the link partners and the cluster for this cycle
  task automatic drive_inputs();
    int vc;

    for (int link = 0; link < NUM_LINK; link++) begin
      tx_credit[link] = tx_taken[link];
      rx_valid[link] = 1'b0;
      vc = 1 + link_sent[link] % 5;
      if (traffic_on && !traffic_stop && cycle % SEND_INTERVAL == link % SEND_INTERVAL && link_credit[link][vc] > 0) begin
        rx_flit[link] = make_flit(vc, (link + link_sent[link]) % NUM_TARGET, link + 1, link_sent[link]);
        rx_valid[link] = 1'b1;
        link_credit[link][vc]--;
        link_sent[link]++;
        link_sent_total++;
      end
    end

    if (local_taken) begin
      local_in_valid = 1'b0;
      local_sent++;
    end
    if (traffic_on && !traffic_stop && !local_in_valid && cycle % 2 == 0) begin
      local_in_flit = make_flit(0, local_sent % NUM_TARGET, 0, local_sent);
      local_in_valid = 1'b1;
    end
    local_out_ready = cycle % 4 != 3;
  endtask

  // note credits and transfers seen at the outputs
  task automatic sample_outputs();
    logic [NUM_VC-1:0] credit;
    logic [FLIT_W-1:0] flit;
    logic [NUM_VC-1:0] taken;
    logic [VC_W-1:0]   vc;

    for (int link = 0; link < NUM_LINK; link++) begin
      credit = rx_credit[link];
      for (int v = 0; v < NUM_VC; v++) begin
        if (credit[v] === 1'b1)
          link_credit[link][v]++;
      end

      flit = tx_flit[link];
      vc = flit[SB_VC_LSB +: VC_W];
      taken = '0;
      if (tx_valid[link] === 1'b1 && (^vc) !== 1'bx && vc < NUM_VC) begin
        taken[vc] = 1'b1;
        link_received[link]++;
        link_received_total++;
        if (!flit[SB_PROBE_BIT])
          data_received++;
      end
      tx_taken[link] = taken;
    end

    local_taken = local_in_valid && local_in_ready === 1'b1;
    if (local_out_valid === 1'b1 && local_out_ready) begin
      local_received++;
      data_received++;
    end
  endtask

  // one APB3 transfer, started at least 1.5 ns before a pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input string name);
    int waits;
    bit complete;
    string kind;

    kind = "read";
    if (write)
      kind = "write";

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_penable = 1'b1;

    waits = 0;
    complete = 1'b0;
    while (!complete && waits <= APB_WAIT_LIMIT) begin
      #(APB_SAMPLE_DELAY - APB_DRIVE_DELAY);
      if (apb_pready === 1'b1) begin
        complete = 1'b1;
        $display("xcheck: cycle %0d, APB %s of %s (0x%03h) completed after %0d wait states, prdata 0x%08h, pslverr %b",
                 cycle, kind, name, address, waits, apb_prdata, apb_pslverr);
      end else begin
        waits++;
      end
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;

    if (!complete) begin
      errors++;
      $display("XCHECK ERROR cycle %0d: APB %s of %s did not complete in %0d pclk cycles", cycle, kind, name, APB_WAIT_LIMIT);
    end

    // leave one idle cycle
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
  endtask

  // confirm that the register outputs start unknown
  initial begin
    #(CLK_PERIOD / 4);
    for (int link = 0; link < NUM_LINK; link++) begin
      start_unknown += (^tx_valid[link]) === 1'bx;
      start_unknown += (^rx_credit[link]) === 1'bx;
    end
    start_unknown += local_out_valid === 1'bx;
    start_unknown += apb_pready === 1'bx;
    start_unknown += apb_pslverr === 1'bx;
    $display("xcheck: %0d of %0d register outputs are unknown before the first clk edge", start_unknown, 2 * NUM_LINK + 3);
  end

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = !clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_FIRST_EDGE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // count edges in and after reset
  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      reset_clk_edges++;
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1)
      reset_pclk_edges++;
    else
      pclk_cycle++;
  end

  // hold both resets for exactly the minimum length
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: rst_n and presetn released at %0d ns, after %0d clk and %0d pclk rising edges",
             RESET_LENGTH / 1000, reset_clk_edges, reset_pclk_edges);
  end

  // APB accesses
  // The first starts at once, so its setup phase is sampled at the first pclk edge after the
  // resets. The macro reads come after initialization, because a word that it has not yet
  // written reads as unknown.
  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    wait (presetn === 1'b1);

    apb_access(1'b0, 12'h000, 32'd0, "ID");
    apb_access(1'b1, 12'h004, 32'h0000_0808, "COORD");
    traffic_on = 1'b1;
    $display("xcheck: cycle %0d, COORD is (8, 8), traffic starts", cycle);

    apb_access(1'b0, 12'h000, 32'd0, "ID");
    apb_access(1'b0, 12'h018, 32'd0, "STATUS");
    apb_access(1'b0, 12'h200, 32'd0, "ESTIMATE[0]");
    apb_access(1'b0, 12'h600, 32'd0, "WEIGHT[0]");
    apb_access(1'b0, 12'h040, 32'd0, "FLITS_OUT[0]");
    apb_access(1'b0, 12'h01C, 32'd0, "PROBE_DROPS");
    apb_access(1'b0, 12'hFFC, 32'd0, "an unlisted address");
    apb_done = 1'b1;
  end

  // cycle loop
  initial begin
    rx_flit = '0;
    rx_valid = '0;
    tx_credit = '0;
    tx_taken = '0;
    local_in_flit = '0;
    local_in_valid = 1'b0;
    local_out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 600;
    for (int link = 0; link < NUM_LINK; link++) begin
      for (int v = 0; v < NUM_VC; v++)
        link_credit[link][v] = VC_DEPTH;
    end

    wait (rst_n === 1'b1);
    $display("xcheck: checking %0d router outputs and %0d tile pins from cycle %0d to %0d",
             NUM_TOP_CHECK, NUM_CHECK - NUM_TOP_CHECK, CHECK_FROM, run_cycles);
    while (cycle < run_cycles) begin
      @(posedge clk);
      cycle++;
      #(DRIVE_DELAY);
      drive_inputs();
      #(SAMPLE_DELAY - DRIVE_DELAY);
      if (cycle >= CHECK_FROM) begin
        check_outputs();
        check_tiles();
      end
      sample_outputs();
      if (cycle == run_cycles - DRAIN_CYCLES) begin
        traffic_stop = 1'b1;
        $display("xcheck: cycle %0d, traffic stops", cycle);
      end
      if (cycle % 100 == 0)
        $display("xcheck: cycle %0d, %0d flits in, %0d out, %0d unknown samples",
                 cycle, local_sent + link_sent_total, local_received + link_received_total, unknown_samples);
    end

    // judge the run
    if (start_unknown != 2 * NUM_LINK + 3) begin
      errors++;
      $display("XCHECK ERROR: some register outputs were known before the first clk edge, so the design has initial values");
    end
    if (!apb_done) begin
      errors++;
      $display("XCHECK ERROR cycle %0d: the APB accesses did not finish (%0d done)", cycle, apb_accesses);
    end
    for (int link = 0; link < NUM_LINK; link++) begin
      if (link_received[link] == 0) begin
        errors++;
        $display("XCHECK ERROR: no flit left %s_tx, so its flit was never checked", link_name(link));
      end
    end
    if (local_received == 0) begin
      errors++;
      $display("XCHECK ERROR: no flit left local_out, so its flit was never checked");
    end

    if (data_received != link_sent_total + local_sent) begin
      errors++;
      $display("XCHECK ERROR cycle %0d: %0d data flits went in and %0d came out, so traffic stalled",
               cycle, link_sent_total + local_sent, data_received);
    end

    $display("xcheck: %0d samples of %0d signals in cycles %0d to %0d, %0d flits checked, %0d APB accesses",
             checked_samples, NUM_CHECK, CHECK_FROM, run_cycles, checked_flits, apb_accesses);
    $display("xcheck: links took %0d flits and sent %0d, the local port took %0d and sent %0d, %0d data flits out",
             link_sent_total, link_received_total, local_sent, local_received, data_received);
    if (unknown_signals == 0 && errors == 0) begin
      $display("XCHECK PASS: no control signal unknown in %0d cycles", run_cycles - CHECK_FROM + 1);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d signals unknown in %0d samples, %0d other errors", unknown_signals, unknown_samples, errors);
      $fatal(1, "xcheck failed");
    end
  end

endmodule
