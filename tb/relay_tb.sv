// ============================================================================
// relay_tb.sv : self-checking bench of the relay and its lanes
// ============================================================================

module relay_tb;

  import relay_pkg::*;
  import relay_model::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real NDR_NS      = 1.2047;
  localparam real HDR_NS      = 2.4094;
  localparam real SCAN_NS     = 10.0;
  localparam int  AM_EVERY    = 64;
  localparam int  SWEEP_STEPS = 64;
  localparam int  ALL         = 8'hFF;
  localparam int  HOST        = 8'h0F;
  localparam int  CABLE       = 8'hF0;
  localparam int  READY_LEAD  = 6;
  localparam int  READY_LOW   = 5000;
  localparam int  SCAN_STEPS  = 8;
  localparam int  SCAN_MOVES  = 4;

  // Codec ready-low that the largest stated skew absorbs
  localparam int  STALL_ABSORBED = 11;

  // Periodic codec stalls, and the tx_clk phase wander tested beside them
  localparam int  STALL_EVERY    = 250;
  localparam int  STALL_CYCLES   = 8;
  localparam int  STALL_ROUNDS   = 10;
  localparam int  BACKLOG_SLACK  = 2;
  localparam int  WANDER_LANE    = 6;
  localparam int  WANDER_WORDS   = 2;
  localparam real WANDER_STEP_NS = 0.004;

  // Receive reset held beside a request, codec ready-low past the deskew
  // margin, codec latency of the FEC cases and words judged after a change
  // to the transparent path
  localparam int LANE_DOWN_CYCLES = 3000;
  localparam int MARKER_MARGIN    = 10;
  localparam int REALIGN_STALL    = 92;
  localparam int REALIGN_ROUNDS   = 3;
  localparam int CODEC_DELAY      = 8;
  localparam int KEPT_WORDS       = 40;
  localparam int STALL_LEAD       = 16;
  localparam int STALL_CLOSE      = 14;

  // Idle columns that end the backlogs after the last change to the
  // transparent path, and the window in which none may be deleted
  localparam int DRAIN_IDLE_PCT   = 30;
  localparam int DRAIN_CYCLES     = 150;
  localparam int SETTLED_CYCLES   = 300;

  // Request times on lane 0, in words from a recovering lane's marker
  localparam int RECOVERY_STEPS                 = 5;
  localparam int RECOVERY_SWEEP [RECOVERY_STEPS] = '{-3, -2, -1, 0, 2};

  // Reads on lane 0 through a host lane's rejoin. The receive resets last
  // 2.15 to 4.85 marker periods from just behind a marker (166 to 374 ns at
  // NDR), so that the reads meet the rejoin at several points of the marker
  // cycle. A read takes about 50 cycles, so the first read of each round
  // waits a different number of cycles, and together the rounds send a read
  // about every 8 cycles of the rejoin window.
  localparam int  REJOIN_ROUNDS                  = 6;
  localparam real REJOIN_PERIODS [REJOIN_ROUNDS] = '{2.15, 3.5, 4.85, 2.6, 3.95, 4.4};
  localparam int  REJOIN_DELAYS [REJOIN_ROUNDS]  = '{0, 8, 17, 25, 33, 42};
  localparam int  REJOIN_WAIT                    = 400;
  localparam int  REJOIN_AFTER                   = 3;
  localparam int  REJOIN_CYCLES                  = 3000;

  // Receive resets released behind a marker: whole rx_clk cycles from the
  // capture of the word where the marker begins, and the fraction of a cycle
  // beyond. The read on lane 0 leaves STALE_READ_NS after the release, so
  // that it is served long after a lock on the old marker would show and
  // long before the next marker can lock.
  localparam int  STALE_ROUNDS                    = 5;
  localparam int  STALE_CYCLES [STALE_ROUNDS]     = '{0, 1, 2, 0, 0};
  localparam real STALE_FRACTION [STALE_ROUNDS]   = '{0.5, 0.5, 0.5, 0.15, 0.85};
  localparam real STALE_HOLD_NS                   = 200.0;
  localparam real STALE_READ_NS                   = 15.0;

  // HDR applied while the lane clocks still run at the NDR rate: transmit
  // reset widths ahead of the receive resets of lane 1 and of the bit slips
  // on lane 0, receive reset widths, cycles from one of lane 1's markers to
  // its receive reset, cycles watched after each realignment, and lane 0's
  // lag behind the latest other host lane
  localparam int  HDR_ROUNDS                      = 4;
  localparam int  HDR_SLIPS                       = 2;
  localparam real HDR_TX_WIDTHS [HDR_ROUNDS]      = '{18.0, 37.0, 55.0, 12.0};
  localparam real HDR_SLIP_WIDTHS [HDR_SLIPS]     = '{29.0, 46.0};
  localparam real HDR_RX_WIDTHS [HDR_ROUNDS]      = '{166.0, 262.0, 374.0, 210.0};
  localparam int  HDR_DELAYS [HDR_ROUNDS]         = '{5, 29, 47, 13};
  localparam int  BACKLOG_WATCH                   = 600;
  localparam int  LANE0_LAG                       = 2;

  // Codec ready-low lead at the change back to the transparent path at HDR,
  // one of those of the sweep in run_leave_fec_backlog
  localparam int  HDR_LEAD                        = -11;

  // A core reset can end between two lanes' markers; the earlier lane then
  // holds too many words once before the group aligns, so deskew error and
  // group fault bits may be set
  localparam logic [31:0] AFTER_CORE_RESET = ~32'h0300_FF00;

  string     test;
  real       core_ns;
  real       lane_ns;
  real       watchdog_ns;
  event      clocks_go;
  scoreboard sb;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                   core_clk;
  logic                   scan_clk;
  logic                   rx_clk     [LANES];
  logic                   tx_clk     [LANES];
  logic                   rx_free    [LANES];
  logic                   core_rst_n;
  logic                   rx_rst_n   [LANES];
  logic                   tx_rst_n   [LANES];
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic [WORD_BITS-1:0]   phy_rx     [LANES];
  wire  [WORD_BITS-1:0]   phy_tx     [LANES];
  wire  [FEC_BITS-1:0]    fec_out_data  [2];
  wire                    fec_out_valid [2];
  logic                   fec_out_ready [2];
  logic [FEC_BITS-1:0]    fec_in_data   [2];
  logic                   fec_in_valid  [2];
  wire                    fec_in_ready  [2];

  relay dut (
    .core_clk          (core_clk),
    .scan_clk          (scan_clk),
    .rx_clk0           (rx_clk[0]),
    .rx_clk1           (rx_clk[1]),
    .rx_clk2           (rx_clk[2]),
    .rx_clk3           (rx_clk[3]),
    .rx_clk4           (rx_clk[4]),
    .rx_clk5           (rx_clk[5]),
    .rx_clk6           (rx_clk[6]),
    .rx_clk7           (rx_clk[7]),
    .tx_clk0           (tx_clk[0]),
    .tx_clk1           (tx_clk[1]),
    .tx_clk2           (tx_clk[2]),
    .tx_clk3           (tx_clk[3]),
    .tx_clk4           (tx_clk[4]),
    .tx_clk5           (tx_clk[5]),
    .tx_clk6           (tx_clk[6]),
    .tx_clk7           (tx_clk[7]),
    .core_rst_n        (core_rst_n),
    .rx_rst_n0         (rx_rst_n[0]),
    .rx_rst_n1         (rx_rst_n[1]),
    .rx_rst_n2         (rx_rst_n[2]),
    .rx_rst_n3         (rx_rst_n[3]),
    .rx_rst_n4         (rx_rst_n[4]),
    .rx_rst_n5         (rx_rst_n[5]),
    .rx_rst_n6         (rx_rst_n[6]),
    .rx_rst_n7         (rx_rst_n[7]),
    .tx_rst_n0         (tx_rst_n[0]),
    .tx_rst_n1         (tx_rst_n[1]),
    .tx_rst_n2         (tx_rst_n[2]),
    .tx_rst_n3         (tx_rst_n[3]),
    .tx_rst_n4         (tx_rst_n[4]),
    .tx_rst_n5         (tx_rst_n[5]),
    .tx_rst_n6         (tx_rst_n[6]),
    .tx_rst_n7         (tx_rst_n[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .phy_rx_data0      (phy_rx[0]),
    .phy_rx_data1      (phy_rx[1]),
    .phy_rx_data2      (phy_rx[2]),
    .phy_rx_data3      (phy_rx[3]),
    .phy_rx_data4      (phy_rx[4]),
    .phy_rx_data5      (phy_rx[5]),
    .phy_rx_data6      (phy_rx[6]),
    .phy_rx_data7      (phy_rx[7]),
    .phy_tx_data0      (phy_tx[0]),
    .phy_tx_data1      (phy_tx[1]),
    .phy_tx_data2      (phy_tx[2]),
    .phy_tx_data3      (phy_tx[3]),
    .phy_tx_data4      (phy_tx[4]),
    .phy_tx_data5      (phy_tx[5]),
    .phy_tx_data6      (phy_tx[6]),
    .phy_tx_data7      (phy_tx[7]),
    .fec_h2c_out_data  (fec_out_data[0]),
    .fec_h2c_out_valid (fec_out_valid[0]),
    .fec_h2c_out_ready (fec_out_ready[0]),
    .fec_h2c_in_data   (fec_in_data[0]),
    .fec_h2c_in_valid  (fec_in_valid[0]),
    .fec_h2c_in_ready  (fec_in_ready[0]),
    .fec_c2h_out_data  (fec_out_data[1]),
    .fec_c2h_out_valid (fec_out_valid[1]),
    .fec_c2h_out_ready (fec_out_ready[1]),
    .fec_c2h_in_data   (fec_in_data[1]),
    .fec_c2h_in_valid  (fec_in_valid[1]),
    .fec_c2h_in_ready  (fec_in_ready[1])
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_high;
  real core_low;
  real core_phase;
  bit  core_stop;
  bit  core_quiet;
  real lane_high;
  real lane_low;
  bit  rx_stop [LANES];
  bit  tx_stop [LANES];
  bit  tx_fast [LANES];
  real tx_drift [LANES];

  // Periods are rounded to whole picoseconds so that rx and tx clocks match
  function automatic real high_part(input real period);
    int picos;
    picos = $rtoi(period * 1000.0 + 0.5);
    return (picos / 2) / 1000.0;
  endfunction

  function automatic real low_part(input real period);
    int picos;
    picos = $rtoi(period * 1000.0 + 0.5);
    return (picos - picos / 2) / 1000.0;
  endfunction

  initial begin : core_clock
    core_clk = 1'b0;
    @(clocks_go);
    #(core_phase);
    forever begin
      if (!core_stop)
        core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin : scan_clock
    scan_clk = 1'b0;
    @(clocks_go);
    #(1.7);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_NS / 2.0);
    end
  end

  // The PHY model runs on rx_free, so words sent while rx_clk is stopped
  // are lost
  for (genvar n = 0; n < LANES; n++) begin : g_lane_clock
    initial begin
      rx_clk[n]  = 1'b0;
      rx_free[n] = 1'b0;
      @(clocks_go);
      #(sb.rx_phase[n]);
      forever begin
        rx_free[n] = 1'b1;
        if (!rx_stop[n])
          rx_clk[n] = 1'b1;
        #(lane_high);
        rx_free[n] = 1'b0;
        rx_clk[n]  = 1'b0;
        #(lane_low);
      end
    end

    initial begin
      tx_clk[n] = 1'b0;
      @(clocks_go);
      #(sb.tx_phase[n]);
      forever begin
        if (!tx_stop[n])
          tx_clk[n] = 1'b1;
        #(tx_fast[n] ? 0.25 : lane_high);
        tx_clk[n] = 1'b0;
        #(tx_fast[n] ? 0.25 : lane_low + tx_drift[n]);
      end
    end
  end

  // ==========================================================================
  // Far-end PHYs, transmit monitors and codec stand-in
  // ==========================================================================
  always @(posedge core_clk)
    sb.cycle++;

  for (genvar n = 0; n < LANES; n++) begin : g_phy
    always @(posedge rx_free[n])
      phy_rx[n] <= sb.phy_word(n);

    always @(posedge tx_clk[n]) begin
      if (core_quiet && phy_tx[n] != IDLE_WORD)
        sb.fail($sformatf("lane %0d transmit: %h while the core side is in reset", n, phy_tx[n]));
      sb.tx_sample(n, phy_tx[n], !tx_rst_n[n]);
    end
  end

  // With test_mode low the lanes' chain outputs are held low. The top's own
  // chains are stitched in the layout and carry their last flops' state in
  // a netlist, so they are not checked.
  always @(posedge core_clk)
    if (test_mode === 1'b0 && scan_out[LANES*LANE_SCAN_CHAINS-1:0] !== '0)
      sb.fail($sformatf("scan_out[%0d:0]: %h while test_mode is low", LANES*LANE_SCAN_CHAINS-1,
                        scan_out[LANES*LANE_SCAN_CHAINS-1:0]));

  // The codec is reset with the core, as the chip's codec shares that reset.
  // Output ready takes effect one cycle late, so every word presented is
  // taken whatever ready is now, and a word presented in the cycle after one
  // with ready low is an error of the relay.
  for (genvar d = 0; d < 2; d++) begin : g_codec
    bit ready_before;

    always @(posedge core_clk) begin
      logic [FEC_BITS-1:0] word;
      bit                  valid;
      if (!core_rst_n) begin
        sb.codec_flush(d);
        fec_in_valid[d]  <= 1'b0;
        fec_out_ready[d] <= 1'b1;
      end else begin
        if (fec_out_valid[d] && !ready_before)
          sb.fail($sformatf("fec_%s_out: word %h presented after a cycle with ready low", sb.fec_name(d),
                            fec_out_data[d]));
        if (fec_out_valid[d])
          sb.codec_take(d, fec_out_data[d]);
        valid = sb.codec_offer(d, fec_in_valid[d], fec_in_ready[d], word);
        fec_in_valid[d] <= valid;
        if (valid)
          fec_in_data[d] <= word;
        fec_out_ready[d] <= sb.codec_ready(d);
      end
      ready_before = fec_out_ready[d];
    end
  end

  // Last cycle with a word on each codec output. At a change to the
  // transparent path the apply edge ends the cycle after the last one.
  longint out_valid_cycle [2];

  for (genvar d = 0; d < 2; d++) begin : g_codec_watch
    always @(posedge core_clk)
      if (fec_out_valid[d] === 1'b1)
        out_valid_cycle[d] = sb.cycle;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic finish_run();
    sb.summary();
    $display("%0.3f ns: %s done after %0d core cycles", $realtime, test, sb.cycle);
    if (sb.fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in %s", sb.fails, test);
    $finish;
  endtask

  initial begin : watchdog
    @(clocks_go);
    #(watchdog_ns);
    sb.fail($sformatf("watchdog: %s did not end within %0.0f ns", test, watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Steps shared by the runs
  // ==========================================================================
  task automatic wait_sent(input int mask);
    do
      cycles(4);
    while (sb.sending(mask));
  endtask

  // Until the host PHY has sent the last request issued, at most timeout cycles
  task automatic wait_request_sent(input int timeout);
    for (int waited = 0; sb.req_sent < 0 && waited < timeout; waited++)
      cycles(1);
  endtask

  task automatic collect(input logic [7:0] tag, input int count, input int timeout, input bit must = 1'b1);
    int waited;
    sb.cfg_quiet(1'b1);
    waited = 0;
    sb.got_q.delete();
    while (sb.got_q.size() < count && waited < timeout) begin
      cycles(1);
      waited++;
      sb.take_tagged(tag);
    end
    sb.outstanding[tag] = 1'b0;
    if (sb.got_q.size() < count && must)
      sb.fail($sformatf("request tag %02h: %0d of %0d responses within %0d cycles", tag, sb.got_q.size(), count, timeout));
    sb.cfg_quiet(1'b0);
  endtask

  task automatic drain();
    while (sb.pend_tag.size() > 0) begin
      collect(sb.pend_tag[0], 1, 4000);
      sb.judge_pending();
    end
  endtask

  task automatic check_log(input int lane, input int start, input int count);
    logic [7:0] tag;
    tag = sb.issue(OP_LOG_READ, 8'(lane), 32'h0, 8'(start), 8'(count), 1'b1);
    collect(tag, count + 1, 600 + 30 * count);
    sb.verify_log(lane, start, tag);
  endtask

  task automatic check_registers(input logic [31:0] status, input logic [31:0] error_care);
    sb.expect_registers(status, error_care);
    drain();
  endtask

  // Sticky ERRORS after an event, then cleared: the required bits first,
  // which leaves the others standing
  task automatic check_errors(input logic [31:0] required, input logic [31:0] allowed, input string what);
    logic [7:0]  tag;
    logic [31:0] value;
    tag = sb.issue(OP_READ, REG_ERRORS, 32'h0, 8'h0, 8'h0, 1'b1);
    collect(tag, 1, 4000);
    sb.judge_errors(tag, required, allowed, what);
    if (required != '0 && sb.got_q.size() > 0) begin
      value = sb.got_q[0][63:32];
      sb.expect_write_value(REG_ERRORS, required, value & ~required, "ERRORS cleared in part");
    end
    sb.expect_write_value(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS cleared");
    drain();
  endtask

  task automatic wait_flow(input int mask, input int timeout);
    int start [LANES];
    int waited;
    bit steady;
    for (int m = 0; m < LANES; m++)
      start[m] = sb.tx_matched[m];
    waited = 0;
    do begin
      cycles(8);
      waited += 8;
      steady = 1'b1;
      for (int m = 0; m < LANES; m++)
        if (mask[m] && !sb.flowing(m, start[m]))
          steady = 1'b0;
    end while (!steady && waited < timeout);
    for (int m = 0; m < LANES; m++)
      if (mask[m] && !sb.flowing(m, start[m]))
        sb.fail($sformatf("lane %0d transmit: no steady stream within %0d cycles (%0d words placed, last word %0d)",
                          m, timeout, sb.tx_matched[m] - start[m], sb.tx_pos[m]));
  endtask

  task automatic final_flow();
    int words [2];
    wait_flow(ALL, 4000);
    for (int d = 0; d < 2; d++)
      words[d] = sb.fec_words[d];
    cycles(120);
    for (int d = 0; d < 2; d++)
      if (sb.fec_allowed[d] && (sb.fec_mode[d] != 0 || sb.fec_words[d] < words[d] + 40))
        sb.fail($sformatf("fec_%s_out: no steady stream at the end (%0d words)", sb.fec_name(d),
                          sb.fec_words[d] - words[d]));
  endtask

  task automatic power_up();
    #(20.0 * lane_ns);
    core_rst_n     = 1'b1;
    sb.reset_cycle = sb.cycle;
    for (int n = 0; n < LANES; n++) begin
      #(0.131);
      rx_rst_n[n] = 1'b1;
      tx_rst_n[n] = 1'b1;
    end
  endtask

  task automatic bring_up();
    power_up();
    wait_flow(ALL, 6000);
    sb.lock_all();
  endtask

  // Requests may only arrive while lane 0 is active, so lanes are trained
  // to the active state first
  task automatic activate(input int mask);
    for (int n = 0; n < LANES; n++)
      if (mask[n])
        sb.train(n, 8'h0F, 8'h07, 8'h20 + 8'(n), 4, 4);
    wait_sent(mask);
    cycles(80);
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    cycles(3);
    sb.core_reset();
    cycles(10);
    sb.forget_requests();
    cycles(8);
    #(0.217);
    core_rst_n     = 1'b1;
    sb.reset_cycle = sb.cycle;
  endtask

  // Path change to FEC; the write's response may be held, but never sent
  // inside the FEC stream
  task automatic switch_to_fec(input logic [1:0] value);
    logic [7:0] tag;
    int         waited;
    sb.fec_start();
    sb.load_watch = 1'b1;
    void'(sb.regs.write(REG_SWITCH, {30'd0, value}));
    tag    = sb.issue(OP_WRITE, REG_SWITCH, {30'd0, value}, 8'h0, 8'h0, 1'b1);
    waited = 0;
    while ((sb.fec_first[0] || sb.fec_first[1]) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (sb.fec_first[0] || sb.fec_first[1])
      sb.fail($sformatf("the FEC path did not start within %0d cycles of the SWITCH write", waited));
    else
      check_load();
    cycles(120);
    sb.got_q.delete();
    sb.take_tagged(tag);
    sb.outstanding[tag] = 1'b0;
    if (sb.got_q.size() > 0) begin
      if (sb.got_q[0] != cfg_response(OP_WRITE | OP_RESPONSE, REG_SWITCH, tag, {30'd0, value}))
        sb.fail($sformatf("SWITCH write: response %h", sb.got_q[0]));
    end else
      sb.fail("SWITCH write to the FEC path: no response ahead of the change");
  endtask

  // Back to the transparent path in mid-traffic, with words held inside the
  // codec; CODEC_WORDS then reads what the codec holds
  task automatic back_to_transparent(input logic [1:0] value);
    logic [7:0] tag;
    sb.fec_return();
    void'(sb.regs.write(REG_SWITCH, {30'd0, value}));
    sb.req_sent = -1;
    tag = sb.issue(OP_WRITE, REG_SWITCH, {30'd0, value}, 8'h0, 8'h0, 1'b1);

    // Ready low from a few cycles before the request reaches fec_h2c_out, so
    // that a word waits in each output register at the apply edge. Ready
    // rises only after the response, which leaves after the apply edge, and
    // no word may be presented from then on. The codec stops offering words
    // a few cycles after the apply edge, as it may in the transparent path,
    // so that words stay inside it.
    wait_request_sent(4000);
    if (sb.req_sent < 0 || sb.fec_latency <= 0)
      sb.fail($sformatf("SWITCH request: not sent, or no h2c latency measured (%0d cycles)", sb.fec_latency));
    while (sb.cycle < sb.req_sent + sb.fec_latency - READY_LEAD)
      cycles(1);
    sb.codec_hold[0] = READY_LOW;
    sb.codec_hold[1] = READY_LOW;
    cycles(2 * READY_LEAD);
    sb.codec_holdback[0] = 1'b1;
    sb.codec_holdback[1] = 1'b1;
    collect(tag, 1, 4000);
    if (sb.got_q.size() > 0 && sb.got_q[0] != cfg_response(OP_WRITE | OP_RESPONSE, REG_SWITCH, tag, {30'd0, value}))
      sb.fail($sformatf("SWITCH write to the transparent path: response %h", sb.got_q[0]));
    sb.fec_close();
    sb.codec_hold[0] = 0;
    sb.codec_hold[1] = 0;
    wait_flow(ALL, 4000);
    sb.note($sformatf("codec holds %0d h2c and %0d c2h words", sb.codec_q[0].size(), sb.codec_q[1].size()));
    sb.expect_read(REG_CODEC_WORDS, codec_words(), '1, "CODEC_WORDS");
    drain();
  endtask

  // A return to FEC is answered at once and waits until the codec is empty
  task automatic return_to_fec(input logic [1:0] value);
    logic [7:0] tag;
    int         waited;
    void'(sb.regs.write(REG_SWITCH, {30'd0, value}));
    tag = sb.issue(OP_WRITE, REG_SWITCH, {30'd0, value}, 8'h0, 8'h0, 1'b1);
    collect(tag, 1, 4000);
    if (sb.got_q.size() > 0 && sb.got_q[0] != cfg_response(OP_WRITE | OP_RESPONSE, REG_SWITCH, tag, {30'd0, value}))
      sb.fail($sformatf("SWITCH write back to the FEC path: response %h", sb.got_q[0]));
    cycles(200);
    sb.fec_start();
    sb.load_watch        = 1'b1;
    sb.codec_holdback[0] = 1'b0;
    sb.codec_holdback[1] = 1'b0;
    waited = 0;
    while ((sb.fec_first[0] || sb.fec_first[1]) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (sb.fec_first[0] || sb.fec_first[1])
      sb.fail("the FEC path did not return once the codec was empty");
    else
      check_load();
  endtask

  // No word of an earlier FEC period may be inside the codec when a change
  // to FEC is loaded
  task automatic check_load();
    if (sb.load_backlog[0] != 0 || sb.load_backlog[1] != 0)
      sb.fail($sformatf("the change to FEC was loaded with %0d h2c and %0d c2h words still inside the codec",
                        sb.load_backlog[0], sb.load_backlog[1]));
  endtask

  // CODEC_WORDS as the codec stand-in counts: h2c in bits 11:0, c2h in 27:16
  function automatic logic [31:0] codec_words();
    return {4'd0, 12'(sb.codec_q[1].size()), 4'd0, 12'(sb.codec_q[0].size())};
  endfunction

  // Back to the transparent path with the codec running on, so that the
  // transmit FIFOs see no gap; answered tells whether the write was carried
  // out
  task automatic leave_fec(input string what, output bit answered);
    logic [7:0] tag;
    sb.fec_return();
    void'(sb.regs.write(REG_SWITCH, 32'h1));
    tag = sb.issue(OP_WRITE, REG_SWITCH, 32'h1, 8'h0, 8'h0, 1'b1);
    collect(tag, 1, 3000, 1'b0);
    answered = sb.got_q.size() > 0;
    if (!answered) begin
      sb.fail($sformatf("SWITCH write of 0x1 %s: no response within 3000 cycles, the relay stays in the FEC path", what));
      return;
    end
    if (sb.got_q[0] != cfg_response(OP_WRITE | OP_RESPONSE, REG_SWITCH, tag, 32'h1))
      sb.fail($sformatf("SWITCH write of 0x1 %s: response %h", what, sb.got_q[0]));
    sb.fec_close();
    wait_flow(ALL, 4000);
  endtask

  // Only a core reset frees a configuration path that no request reaches
  task automatic recover();
    sb.note("core_rst_n pulse to free the configuration path");
    sb.codec_holdback[0] = 1'b0;
    sb.codec_holdback[1] = 1'b0;
    core_reset_pulse();
    wait_flow(ALL, 6000);
    sb.lock_all();
    activate(1);
  endtask

  // Codec input ready must be 0 while a lane of the group is in its
  // transmit reset. The lane then refills from empty while the other lanes
  // run on, so the group may lose words until it has realigned.
  task automatic fec_tx_reset(input int m);
    int d;
    bit reported;
    d        = m < 4 ? 1 : 0;
    reported = 1'b0;
    sb.lenient_group(m / 4, 1'b1);
    sb.tx_skip(m);
    tx_rst_n[m] = 1'b0;
    for (int i = 0; i < 40; i++) begin
      cycles(1);
      if (i >= 10 && fec_in_ready[d] !== 1'b0 && !reported) begin
        sb.fail($sformatf("fec_%s_in_ready is 1 while lane %0d is in its transmit reset", sb.fec_name(d), m));
        reported = 1'b1;
      end
    end
    #(0.173);
    tx_rst_n[m] = 1'b1;
    wait_flow(1 << m, 3000);
    cycles(300);
    sb.lenient_group(m / 4, 1'b0);
  endtask

  // Source words of every lane over a window of tx_clk cycles, until each
  // lane's window closes or four window lengths pass
  task automatic watch_window(input int length);
    int waited;
    bit open;
    for (int m = 0; m < LANES; m++) begin
      sb.window_words[m] = 0;
      sb.window_left[m]  = length;
    end
    waited = 0;
    do begin
      cycles(16);
      waited += 16;
      open = 1'b0;
      for (int m = 0; m < LANES; m++)
        if (sb.window_left[m] > 0)
          open = 1'b1;
    end while (open && waited < 4 * length);
  endtask

  // Lowest lane's source words per tx_clk cycle over a steady window
  task automatic measure(input int length, input string name, input real floor);
    real lowest;
    real rate;
    watch_window(length);
    lowest = 1.0e9;
    for (int m = 0; m < LANES; m++) begin
      rate = sb.window_words[m] * 128.0 / (length * lane_ns);
      sb.note($sformatf("lane %0d transmit: %0d source words in %0d cycles, %0.4f Gb/s", m, sb.window_words[m],
                        length, rate));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE %s %0.4f", name, lowest);
    if (lowest < floor)
      sb.fail($sformatf("%s is %0.4f Gb/s, below %0.2f", name, lowest, floor));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Sustained traffic after a training exchange, transparent or FEC
  task automatic run_workload(input bit fec);
    bit answered;
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 0, 0);
    sb.codec_setup(14, 1);
    bring_up();
    for (int n = 0; n < LANES; n++)
      sb.train(n, 8'h0F, 8'h07, 8'h20 + 8'(n), 8, 8);
    wait_sent(ALL);
    cycles(200);
    if (fec) begin
      sb.traffic(1, 1, 30, 0);
      switch_to_fec(2'b11);
      sb.traffic(1, 1, 0, 0);
    end
    cycles(300);
    measure(2400, fec ? "fec_lane_gbps" : "lane_gbps", 106.25);
    if (fec) begin
      // requests ride the FEC stream to lane 4 unchanged; neither returns to
      // the transparent path, so both are dropped and counted
      void'(sb.issue(OP_WRITE, REG_SUP_SPEED, 32'h1, 8'h0, 8'h0, 1'b0));
      sb.regs.count_drop();
      void'(sb.issue(OP_READ, REG_ID, 32'h0, 8'h0, 8'h0, 1'b0));
      sb.regs.count_drop();
      sb.train(2, 8'h0F, 8'h07, 8'h31, 4, 4);
      sb.train(6, 8'h0F, 8'h07, 8'h32, 4, 4);
      wait_sent(ALL);
      cycles(300);
      codec_stalls();
      leave_fec("after requests in the FEC path", answered);
      if (answered) begin
        sb.expect_read(REG_CFG_DROPS, sb.regs.read_static(REG_CFG_DROPS), '1, "CFG_DROPS after requests in the FEC path");
        sb.expect_read(REG_SUP_SPEED, sb.regs.read_static(REG_SUP_SPEED), '1, "SUP_SPEED after a write in the FEC path");
        drain();
      end else
        recover();
    end else begin
      phase_wander(1'b0, '{0, 0});
      sb.traffic(1, 1, 60, 0);
      cycles(100);
      check_registers(32'h3_FFFF, '1);
      sb.traffic(1, 1, 0, 0);
    end
    final_flow();
  endtask

  // --------------------------------------------------------------------------
  // Codec stalls in the FEC path
  // --------------------------------------------------------------------------
  // Both ready low for STALL_CYCLES, then the rest of STALL_EVERY cycles;
  // backlog_high keeps the most words seen inside each codec at the end of
  // a round
  int backlog_high [2];

  task automatic stall_round();
    sb.codec_hold[0] = STALL_CYCLES;
    sb.codec_hold[1] = STALL_CYCLES;
    cycles(STALL_EVERY);
    for (int d = 0; d < 2; d++)
      if (sb.codec_q[d].size() > backlog_high[d])
        backlog_high[d] = sb.codec_q[d].size();
  endtask

  function automatic void check_backlog(input int start_words [2], input int slack, input string what);
    for (int d = 0; d < 2; d++) begin
      sb.note($sformatf("fec_%s codec %s: %0d words inside before, at most %0d after a round", sb.fec_name(d), what,
                        start_words[d], backlog_high[d]));
      if (backlog_high[d] > start_words[d] + slack)
        sb.fail($sformatf("fec_%s codec %s: %0d words inside before the first round, %0d after a later one, more than %0d over",
                          sb.fec_name(d), what, start_words[d], backlog_high[d], slack));
    end
  endfunction

  // Lanes in late wander WORDS words late, then as far early, and back,
  // lanes in early the other way, in steps of WANDER_STEP_NS a cycle. In
  // the FEC path the codec stalls go on, and the codec may hold WORDS more
  // words meanwhile, and none once the phases are back.
  task automatic wander_round(input bit fec, input int start_words [2], input logic [7:0] late,
                              input logic [7:0] early, input int words);
    int leg;
    bit wandering;
    sb.note($sformatf("tx_clk phases of lanes %b late and %b early by up to %0d words%s",
                      late, early, words, fec ? ", during the codec stalls" : ""));
    leg = $rtoi(words * lane_ns / WANDER_STEP_NS + 0.5);
    for (int d = 0; d < 2; d++)
      backlog_high[d] = start_words[d];
    wandering = 1'b1;
    fork
      while (wandering)
        if (fec)
          stall_round();
        else
          cycles(16);
      begin
        set_drift(late, early, WANDER_STEP_NS);
        repeat (leg) @(posedge tx_clk[WANDER_LANE]);
        set_drift(late, early, -WANDER_STEP_NS);
        repeat (2 * leg) @(posedge tx_clk[WANDER_LANE]);
        set_drift(late, early, WANDER_STEP_NS);
        repeat (leg) @(posedge tx_clk[WANDER_LANE]);
        set_drift(late, early, 0.0);
        wandering = 1'b0;
      end
    join
    if (!fec)
      return;
    check_backlog(start_words, words + BACKLOG_SLACK, "stalls with phase wander");

    // and once the phases are back, the stalls leave no words behind
    for (int d = 0; d < 2; d++)
      backlog_high[d] = start_words[d];
    repeat (3)
      stall_round();
    check_backlog(start_words, BACKLOG_SLACK, "stalls after the phase wander");
  endtask

  // No transmit lane has sent an idle word since the counts in idles
  function automatic void check_no_idles(input int idles [LANES], input string what);
    for (int m = 0; m < LANES; m++)
      if (sb.tx_idles[m] != idles[m])
        sb.fail($sformatf("lane %0d transmit: %0d idle words in the FEC stream during %s",
                          m, sb.tx_idles[m] - idles[m], what));
  endfunction

  // One lane alone, two lanes in opposite directions, and a whole group
  task automatic phase_wander(input bit fec, input int start_words [2]);
    wander_round(fec, start_words, 8'b0100_0000, 8'b0000_0000, WANDER_WORDS);
    wander_round(fec, start_words, 8'b0100_0000, 8'b0010_0000, WANDER_WORDS / 2);
    wander_round(fec, start_words, 8'b1111_0000, 8'b0000_0000, WANDER_WORDS);
    wander_round(fec, start_words, 8'b0000_0001, 8'b0000_0000, WANDER_WORDS);
  endtask

  function automatic void set_drift(input logic [7:0] late, input logic [7:0] early, input real step);
    for (int m = 0; m < LANES; m++)
      tx_drift[m] = late[m] ? step : early[m] ? -step : 0.0;
  endfunction

  // The codec returns each word 8 cycles after it takes it. After each
  // stall it must hold as many words as before the first one, and no idle
  // word may enter a transmit stream, inserted or from an underrun. Then
  // cable lanes' tx_clk phases wander about their partners' rx_clk while
  // the stalls go on, with still no idle word.
  task automatic codec_stalls();
    int start_words [2];
    int idles  [LANES];
    sb.note($sformatf("codec latency 8 cycles, ready low for %0d cycles every %0d cycles", STALL_CYCLES, STALL_EVERY));
    sb.codec_setup(8, 0);
    cycles(400);
    for (int d = 0; d < 2; d++) begin
      start_words[d]       = sb.codec_q[d].size();
      backlog_high[d] = start_words[d];
    end
    for (int m = 0; m < LANES; m++)
      idles[m] = sb.tx_idles[m];
    repeat (STALL_ROUNDS)
      stall_round();
    check_backlog(start_words, BACKLOG_SLACK, "stalls");
    check_no_idles(idles, "the codec stalls");

    // Phase wander of one lane, of two lanes in opposite directions, and
    // of the whole group together; each lane's phase and each pair's
    // difference stay within WANDER_WORDS words
    phase_wander(1'b1, start_words);
    $display("FIGURE tx_phase_wander_words %0d", WANDER_WORDS);
    check_no_idles(idles, "the phase wander");
    sb.codec_setup(14, 1);
  endtask

  // TS1 and TS2 exchange: capability rewrite, check field, log
  task automatic run_training();
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 0, 0);
    bring_up();

    // reset capabilities, bad check fields in between
    for (int n = 0; n < LANES; n++) begin
      sb.train(n, 8'h0F, 8'h1F, 8'h10 + 8'(n), 4, 0);
      sb.bad_ts(n, 2);
      sb.train(n, 8'h0F, 8'h1F, 8'h18 + 8'(n), 4, 6);
    end
    wait_sent(ALL);
    cycles(300);

    // narrower capabilities
    sb.traffic(1, 1, 60, 0);
    sb.expect_write(REG_SUP_SPEED, 32'h0000_0102, "SUP_SPEED write");
    sb.expect_write(REG_SUP_WIDTH, 32'h0000_0004, "SUP_WIDTH write");
    drain();
    sb.traffic(1, 1, 0, 0);
    cycles(60);
    for (int n = 0; n < LANES; n++)
      sb.train(n, 8'hFF, 8'hFF, 8'h40 + 8'(n), 6, 6);
    wait_sent(ALL);
    cycles(300);

    // HDR applied speed clears the NDR bit
    sb.traffic(1, 1, 60, 0);
    sb.expect_write(REG_SUP_SPEED, 32'h0000_00FF, "SUP_SPEED write");
    sb.expect_write(REG_SWITCH, 32'h0000_0000, "SWITCH write");
    drain();
    sb.traffic(1, 1, 0, 0);
    cycles(60);
    for (int n = 0; n < LANES; n++) begin
      sb.train(n, 8'h03, 8'h1F, 8'h60 + 8'(n), 4, 0);
      sb.bad_ts(n, 1);
      sb.train(n, 8'h03, 8'h1F, 8'h60 + 8'(n), 0, 4);
    end
    wait_sent(ALL);
    cycles(300);

    sb.traffic(1, 1, 60, 0);
    cycles(60);
    check_registers(32'h3_FFFF, '1);
    for (int n = 0; n < LANES; n++)
      check_log(n, 0, sb.logs[n].pointer - 1);
    sb.traffic(1, 1, 0, 0);
    final_flow();
  endtask

  // Register map, full log read, dropped requests
  task automatic run_config();
    logic [7:0] tag;
    int         waited;
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 60, 0);
    bring_up();
    activate(ALL);
    check_registers(32'h3_FFFF, '1);

    // writes, read-only registers, unmapped addresses, unknown opcodes
    sb.expect_write(REG_SUP_SPEED, 32'hFFFF_FF5A, "SUP_SPEED write");
    sb.expect_read(REG_SUP_SPEED, 32'h5A, '1, "SUP_SPEED");
    sb.expect_write(REG_SUP_WIDTH, 32'h1234_5613, "SUP_WIDTH write");
    sb.expect_read(REG_SUP_WIDTH, 32'h13, '1, "SUP_WIDTH");
    sb.expect_write(REG_SWITCH, 32'hFFFF_FFFD, "SWITCH write");
    sb.expect_write(REG_ERRORS, 32'hFFFF_FFFF, "ERRORS write");
    sb.expect_write_value(REG_ID, 32'h0, ID_VALUE, "ID write");
    sb.expect_write_value(REG_LANE_STATUS, 32'h0, 32'h3_FFFF, "LANE_STATUS write");
    sb.expect_write_value(REG_CFG_DROPS, 32'hFFFF, 32'h0, "CFG_DROPS write");
    sb.expect_write_value(REG_CODEC_WORDS, 32'hFFFF, 32'h0, "CODEC_WORDS write");
    sb.expect_write_value(REG_LANE_BASE + 8'd5, 32'h0, sb.logs[5].lane_register(), "LANE_5 write");
    sb.expect_error(OP_READ, 8'h10, 32'h0, "read of 0x10");
    sb.expect_error(OP_READ, 8'h7F, 32'h0, "read of 0x7F");
    sb.expect_error(OP_WRITE, 8'hFF, 32'hDEAD_BEEF, "write of 0xFF");
    sb.expect_error(8'h00, REG_ID, 32'h0, "opcode 0x00");
    sb.expect_error(8'h04, REG_SWITCH, 32'h0, "opcode 0x04");
    sb.expect_error(8'h82, REG_ID, 32'h0, "opcode 0x82");
    sb.expect_read(REG_SWITCH, 32'h1, '1, "SWITCH");
    sb.expect_write(REG_SUP_SPEED, {24'd0, SUP_SPEED_RESET}, "SUP_SPEED write");
    sb.expect_write(REG_SUP_WIDTH, {24'd0, SUP_WIDTH_RESET}, "SUP_WIDTH write");
    drain();

    // lane 1's log past one wrap, one event per TS1
    sb.traffic(1, 1, 20, 0);
    for (int i = 0; i < 300; i++)
      sb.ts_q[1].push_back(ts_word(OS_TS1, 8'd1, 8'h03, 8'h05, 8'(i), 8'h00, 8'h11, $urandom));

    // a log read that meets the log writes of the same lane
    while (sb.logs[1].total < 60)
      cycles(4);
    check_log(1, 0, 3);
    wait_sent(ALL);
    cycles(300);

    // full log read, with a request dropped while it runs
    sb.traffic(1, 1, 90, 0);
    sb.expect_read(REG_LANE_BASE + 8'd1, sb.logs[1].lane_register(), '1, "LANE_1");
    drain();
    tag    = sb.issue(OP_LOG_READ, 8'd1, 32'h0, 8'h00, 8'hFF, 1'b1);
    waited = 0;
    while (sb.count_tagged(tag) < 16 && waited < 3000) begin
      cycles(1);
      waited++;
    end
    void'(sb.issue(OP_READ, REG_ID, 32'h0, 8'h0, 8'h0, 1'b0));
    sb.regs.count_drop();
    collect(tag, 256, 8000);
    sb.verify_log(1, 0, tag);
    check_log(1, 250, 8);

    // request while a response waits for an idle word
    sb.traffic(1, 1, 0, 0);
    cycles(150);
    tag = sb.issue(OP_READ, REG_SUP_WIDTH, 32'h0, 8'h0, 8'h0, 1'b1);
    cycles(250);
    void'(sb.issue(OP_WRITE, REG_SUP_SPEED, 32'h1, 8'h0, 8'h0, 1'b0));
    sb.regs.count_drop();
    cycles(250);
    if (sb.count_tagged(tag) > 0)
      sb.fail("a response left without an idle word to replace");
    sb.traffic(1, 1, 60, 0);
    collect(tag, 1, 3000);
    if (sb.got_q.size() > 0 && sb.got_q[0] != cfg_response(OP_READ | OP_RESPONSE, REG_SUP_WIDTH, tag, 32'h5))
      sb.fail($sformatf("SUP_WIDTH read: response %h", sb.got_q[0]));
    sb.expect_read(REG_CFG_DROPS, 32'd2, '1, "CFG_DROPS");
    sb.expect_read(REG_SUP_SPEED, 32'h3, '1, "SUP_SPEED after the dropped write");
    drain();
    final_flow();
  endtask

  // Speed and path switchover in mid-traffic
  task automatic run_switch(input bit hdr);
    sb.traffic(0, 1, 0, 5);
    sb.traffic(1, 1, 20, 5);
    sb.codec_setup(12, 2);
    bring_up();
    activate(ALL);
    sb.expect_read(REG_SWITCH, 32'h1, '1, "SWITCH");
    sb.expect_read(REG_CODEC_WORDS, 32'h0, '1, "CODEC_WORDS");
    drain();

    if (hdr) begin
      sb.expect_write(REG_SWITCH, 32'h0, "SWITCH write to HDR");
      drain();
      cycles(100);
      for (int n = 0; n < LANES; n++)
        sb.train(n, 8'h0F, 8'h07, 8'h50 + 8'(n), 6, 6);
      wait_sent(ALL);
      cycles(400);
    end

    sb.note("SWITCH write to the FEC path");
    switch_to_fec(hdr ? 2'b10 : 2'b11);
    cycles(hdr ? 800 : 1200);

    // TS ride the codec stream unchanged
    sb.train(1, 8'h0F, 8'h07, 8'h71, 3, 3);
    sb.train(5, 8'h0F, 8'h07, 8'h75, 3, 3);
    wait_sent(ALL);
    cycles(300);

    if (!hdr) begin
      sb.note("tx_rst_n5 pulse in the FEC path");
      fec_tx_reset(5);
      cycles(300);
    end

    // a request in the FEC path returns the relay to the transparent path
    sb.note("SWITCH write to the transparent path in mid-traffic");
    back_to_transparent(hdr ? 2'b00 : 2'b01);
    sb.note("SWITCH write back to the FEC path while the codec holds words");
    return_to_fec(hdr ? 2'b10 : 2'b11);
    cycles(600);

    if (!hdr) begin
      request_in_fec();
      read_with_change_held();
      deep_codec();
      sb.codec_setup(12, 2);
    end

    if (!hdr) begin
      // core reset returns to the transparent path
      sb.note("core_rst_n pulse in the FEC path");
      core_reset_pulse();
      wait_flow(ALL, 6000);
      sb.lock_all();
      activate(ALL);
      sb.traffic(1, 1, 40, 5);
      check_registers(32'h3_FFFF, AFTER_CORE_RESET);
      backlogs_at_hdr();
      sb.traffic(0, 1, 0, 5);
      sb.traffic(1, 1, 40, 5);
      sb.note("SWITCH write to the FEC path");
      switch_to_fec(2'b11);
      cycles(600);
    end
    final_flow();
  endtask

  // --------------------------------------------------------------------------
  // Configuration around the FEC path
  // --------------------------------------------------------------------------
  // In the FEC path a read is dropped and counted, and a SWITCH write then
  // returns the relay to the transparent path and is answered
  task automatic request_in_fec();
    bit answered;
    sb.note("read of ERRORS in the FEC path, then a SWITCH write to the transparent path");
    cycles(500);
    void'(sb.issue(OP_READ, REG_ERRORS, 32'h0, 8'h0, 8'h0, 1'b0));
    sb.regs.count_drop();
    cycles(300);
    leave_fec("after a read in the FEC path", answered);
    if (!answered) begin
      recover();
      return;
    end
    sb.expect_read(REG_CFG_DROPS, sb.regs.read_static(REG_CFG_DROPS), '1, "CFG_DROPS after a read in the FEC path");
    sb.expect_read(REG_SWITCH, 32'h1, '1, "SWITCH after a read in the FEC path");
    drain();
  endtask

  // A change to FEC waits while the codec drains. A read that arrives then,
  // its response held back for want of idle words on lane 4, must be
  // answered before the change is loaded.
  task automatic read_with_change_held();
    logic [7:0]  tag;
    logic [31:0] words;
    int          waited;
    bit          answered;
    sb.note("codec latency 150 cycles: change to FEC held while a read of CODEC_WORDS waits");
    sb.codec_setup(150, 0);
    switch_to_fec(2'b11);
    cycles(200);
    back_to_transparent(2'b01);
    void'(sb.regs.write(REG_SWITCH, 32'h3));
    tag = sb.issue(OP_WRITE, REG_SWITCH, 32'h3, 8'h0, 8'h0, 1'b1);
    collect(tag, 1, 2000);
    if (sb.got_q.size() > 0 && sb.got_q[0] != cfg_response(OP_WRITE | OP_RESPONSE, REG_SWITCH, tag, 32'h3))
      sb.fail($sformatf("SWITCH write of 0x3 with words inside the codec: response %h", sb.got_q[0]));

    // no idle word on lane 4 until the codec has drained
    sb.traffic(1, 1, 0, 0);
    cycles(40);
    words       = codec_words();
    sb.req_sent = -1;
    tag         = sb.issue(OP_READ, REG_CODEC_WORDS, 32'h0, 8'h0, 8'h0, 1'b1);
    wait_request_sent(2000);
    cycles(80);
    sb.fec_start();
    sb.load_watch        = 1'b1;
    sb.codec_holdback[0] = 1'b0;
    sb.codec_holdback[1] = 1'b0;
    cycles(300);
    sb.traffic(1, 1, 30, 0);
    collect(tag, 1, 1500, 1'b0);
    if (sb.got_q.size() == 0) begin
      sb.fail("CODEC_WORDS read while a change to FEC was held: no response, the change was loaded ahead of it");
      recover();
      return;
    end
    if (sb.got_q[0] != cfg_response(OP_READ | OP_RESPONSE, REG_CODEC_WORDS, tag, words))
      sb.fail($sformatf("CODEC_WORDS read while a change to FEC was held: response %h, expected %h", sb.got_q[0],
                        cfg_response(OP_READ | OP_RESPONSE, REG_CODEC_WORDS, tag, words)));
    waited = 0;
    while ((sb.fec_first[0] || sb.fec_first[1]) && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (sb.fec_first[0] || sb.fec_first[1])
      sb.fail("the held change to FEC was not loaded once the CODEC_WORDS read was answered");
    else
      check_load();
    cycles(300);
    leave_fec("after the held change to FEC", answered);
    if (!answered)
      recover();
  endtask

  // A codec of 400 cycles latency holds about 296 words each way.
  // CODEC_WORDS must read every one, and the change back to FEC must wait
  // until none is left inside.
  task automatic deep_codec();
    sb.note("codec latency 400 cycles: CODEC_WORDS past 255 words, then back to FEC");
    sb.codec_setup(400, 0);
    switch_to_fec(2'b11);
    cycles(600);
    back_to_transparent(2'b01);
    return_to_fec(2'b11);
    cycles(200);
  endtask

  // --------------------------------------------------------------------------
  // Lane resets beside configuration and path changes
  // --------------------------------------------------------------------------
  // Read of LANE_STATUS on lane 0 while the receive side of lane n is held
  // in reset; the response must leave while lane n is down
  task automatic status_with_lane_down(input int n);
    logic [7:0]  tag;
    logic [31:0] status;
    int          g;
    g      = n / 4;
    status = 32'h3_FFFF & ~(32'h1 << n) & ~(32'h1 << (16 + g));
    sb.note($sformatf("rx_rst_n%0d held, LANE_STATUS read on lane 0", n));

    // Lane 0 words ahead of its next marker are discarded with the group's
    // release, so the reset starts 24 words ahead of a marker and the
    // request, 50 ns later, follows it
    do
      @(posedge rx_free[0]);
    while (sb.lane_index[0] % AM_EVERY != AM_EVERY - 24);
    sb.logs[n].set_state(TRAIN_DOWN, -1);
    sb.restart_group(g, -1, 80);
    rx_rst_n[n] = 1'b0;
    #(50.0);
    tag = sb.issue(OP_READ, REG_LANE_STATUS, 32'h0, 8'h0, 8'h0, 1'b1);
    collect(tag, 1, 1500, 1'b0);
    if (sb.got_q.size() == 0)
      sb.fail($sformatf("LANE_STATUS read on lane 0 with rx_rst_n%0d held: no response within 1500 cycles", n));
    else if (sb.got_q[0] != cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status))
      sb.fail($sformatf("LANE_STATUS read on lane 0 with rx_rst_n%0d held: response %h, expected %h", n, sb.got_q[0],
                        cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status)));
    rx_rst_n[n] = 1'b1;
    wait_flow(g == 0 ? CABLE : HOST, 4000);
    sb.logs[n].set_state(TRAIN_LOCKED, -1);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0, g == 0 ? 32'h0100_0F00 : 32'h0200_F000, $sformatf("after rx_rst_n%0d", n));
    sb.expect_read(REG_CFG_DROPS, sb.regs.read_static(REG_CFG_DROPS), '1, "CFG_DROPS");
    drain();
    sb.traffic(1, 1, 30, 0);
  endtask

  // Transmit reset of lane m; once the lane is back and the group has had
  // time to realign, its columns are watched
  task automatic transmit_pulse(input int m, input real width_ns);
    sb.note($sformatf("tx_rst_n%0d pulse of %0.0f ns", m, width_ns));
    sb.column_watch[m / 4] = 1'b0;
    sb.tx_skip(m);
    tx_rst_n[m] = 1'b0;
    #(width_ns);
    tx_rst_n[m] = 1'b1;
    wait_flow(1 << m, 3000);
    cycles(200);
    sb.column_watch[m / 4] = 1'b1;
  endtask

  task automatic fec_round_trip(input int dwell);
    bit answered;
    switch_to_fec(2'b11);
    cycles(dwell);
    leave_fec("after a FEC period", answered);
    if (!answered)
      recover();
  endtask

  // Single transmit resets between path changes. Each lane comes back from
  // its reset deeper than the rest of its group, which must even out, so
  // that its columns stay within COLUMN_SKEW word times and a later change
  // to FEC underruns no lane.
  task automatic uneven_transmit_rounds();
    real widest;
    bit  answered;
    transmit_pulse(6, 18.0);
    cycles(400);
    fec_round_trip(400);
    cycles(400);

    sb.note("tx_rst_n0 pulse in the FEC path");
    switch_to_fec(2'b11);
    sb.column_watch[0] = 1'b0;
    fec_tx_reset(0);
    sb.column_watch[0] = 1'b1;
    leave_fec("after tx_rst_n0 in the FEC path", answered);
    if (!answered)
      recover();
    cycles(400);
    fec_round_trip(400);

    transmit_pulse(7, 39.0);
    cycles(400);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0, 32'h00FF_0000, "after the transmit resets");
    sb.expect_read(REG_ERRORS, 32'h0, '1, "ERRORS before the change to FEC");
    drain();
    sb.traffic(1, 1, 30, 0);
    fec_round_trip(400);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0, 32'h0, "after the change to FEC of a group with lane resets");
    sb.traffic(1, 1, 30, 0);

    widest = 0.0;
    for (int g = 0; g < 2; g++) begin
      sb.column_watch[g] = 1'b0;
      if (sb.column_peak[g] > widest)
        widest = sb.column_peak[g];
    end
    $display("FIGURE tx_column_skew_words %0.2f", widest);
  endtask

  // --------------------------------------------------------------------------
  // Backlogs with HDR applied at the NDR lane rate
  // --------------------------------------------------------------------------
  // The response to a SWITCH write leaves once the new speed is applied, and
  // the host retrains at it only then, so HDR may stay applied at the NDR
  // lane rate for any time, with traffic and lane resets. A transmit lane
  // back from its own reset may stay 2 words deeper than the rest of its
  // group, since the realignment evens out a spread of 3 or more only. After
  // the source group realigns, its backlog must drain: every later word
  // reaches the partner lanes, and no deskew FIFO overflows.
  task automatic backlog_drained(input string what);
    cycles(BACKLOG_WATCH);
    check_errors(32'h0, 32'h0, {"well after ", what});
  endtask

  task automatic apply_speed(input bit ndr, input string what);
    sb.expect_write(REG_SWITCH, {31'd0, ndr}, $sformatf("SWITCH write of 0x%0h %s", ndr, what));
    drain();
  endtask

  // Transmit reset of cable lane m, then HDR applied if it is not yet. A
  // receive reset of lane 1 from delay cycles behind one of its markers
  // follows, and the host group realigns at the next marker with lane 0's
  // rejoin.
  task automatic rejoin_at_hdr(input int m, input real tx_width_ns, input real rx_width_ns, input int delay);
    string what;
    what = $sformatf("rx_rst_n1 of %0.0f ns with HDR applied at the NDR lane rate, lane %0d deeper", rx_width_ns, m);
    transmit_pulse(m, tx_width_ns);
    if (sb.regs.switch_value[0])
      apply_speed(1'b0, "at the NDR lane rate");

    do
      @(negedge rx_free[1]);
    while (sb.lane_index[1] % AM_EVERY != 1);
    cycles(delay);
    sb.note(what);
    sb.logs[1].set_state(TRAIN_DOWN, -1);
    sb.restart_group(0, -1, 80);
    rx_rst_n[1] = 1'b0;
    #(rx_width_ns);
    rx_rst_n[1] = 1'b1;
    wait_flow(CABLE, 4000);
    sb.logs[1].set_state(TRAIN_LOCKED, -1);
    check_errors(32'h0, 32'h0100_0F00, {"after ", what});
    backlog_drained(what);
  endtask

  // Transmit reset of cable lane m, then a loss of lock on lane 0 in
  // mid-traffic
  task automatic slip_at_hdr(input int m, input real tx_width_ns);
    string what;
    what = $sformatf("the bit slip on lane 0 with HDR applied at the NDR lane rate, lane %0d deeper", m);
    transmit_pulse(m, tx_width_ns);
    if (sb.regs.switch_value[0])
      apply_speed(1'b0, "at the NDR lane rate");

    sb.note(what);
    sb.logs[0].set_state(TRAIN_DOWN, -1);
    sb.restart_group(0, 0, 80);
    sb.bit_offset[0]++;
    wait_flow(CABLE, 4000);
    sb.logs[0].set_state(TRAIN_LOCKED, -1);
    activate(1);
    check_errors(32'h0000_0001, 32'h0100_0F00, {"after ", what});
    backlog_drained(what);
  endtask

  // Lane 0 rejoins counted from the marker that relay_path sees among its
  // words, a few cycles after its FIFO took it. Placed LANE0_LAG words behind
  // the latest other host lane, it shows its marker last, and the group is
  // released with a backlog in every lane.
  task automatic lane0_latest();
    int latest;
    latest = 0;
    for (int n = 1; n < 4; n++)
      if (sb.skew_words[n] > latest)
        latest = sb.skew_words[n];
    if (sb.skew_words[0] >= latest + LANE0_LAG)
      return;
    sb.note($sformatf("lane 0 moved %0d words later, %0d behind the latest other host lane", latest + LANE0_LAG
                      - sb.skew_words[0], LANE0_LAG));
    sb.restart_group(0, -1, 0);
    sb.pause_words[0] = latest + LANE0_LAG - sb.skew_words[0];
    sb.skew_words[0]  = latest + LANE0_LAG;
    wait_flow(CABLE, 4000);
    check_errors(32'h0, 32'h0100_0F00, "after lane 0 moved behind the other host lanes");
  endtask

  // The lane that restarts moves round the cable group: each tx_clk's phase
  // shifts the level that the core side reads by up to a word, and the
  // backlog's pacing keys on the deepest lane. The bit slips run first, at
  // the far end's own lane skew.
  task automatic backlogs_at_hdr();
    sb.note("HDR applied at the NDR lane rate: a cable lane back from its transmit reset, then host lane faults");
    sb.traffic(0, 1, 30, 0);
    sb.traffic(1, 1, 30, 0);
    check_errors(32'h0, 32'h0300_FF00, "before the host lane faults at HDR");
    for (int r = 0; r < HDR_SLIPS; r++)
      slip_at_hdr(4 + r, HDR_SLIP_WIDTHS[r]);
    lane0_latest();
    for (int r = 0; r < HDR_ROUNDS; r++)
      rejoin_at_hdr(4 + r, HDR_TX_WIDTHS[r], HDR_RX_WIDTHS[r], HDR_DELAYS[r]);
    sb.column_watch[1] = 1'b0;
    apply_speed(1'b1, "after the host lane faults at HDR");
  endtask

  // Transmit resets of host lane k and its partner, then the change to FEC and
  // back, both at HDR, with a codec ready-low of STALL_ABSORBED cycles at the
  // change back. The ready-low leaves a backlog in both groups, which idle
  // columns from both sources must then drain.
  task automatic fec_return_at_hdr(input int k, input int lead);
    int    gap;
    bit    spanned;
    string what;
    what = $sformatf("at HDR with lanes %0d and %0d deeper, codec ready low from %0d cycles ahead of the request at fec_h2c_out",
                     k, k + 4, -lead);

    // Idle columns first end the backlogs that the sweep leaves, so that HDR
    // is applied with none
    sb.traffic(0, 1, DRAIN_IDLE_PCT, 0);
    sb.traffic(1, 1, DRAIN_IDLE_PCT, 0);
    cycles(DRAIN_CYCLES);
    apply_speed(1'b0, "at the NDR lane rate");
    transmit_pulse(k, 23.0);
    transmit_pulse(k + 4, 41.0);

    // host at line rate through the change, as in the sweep
    sb.traffic(0, 1, 0, 0);
    leave_after_stall(1'b0, 1'b1, lead, what, gap, spanned);

    // idle columns to drain both backlogs
    sb.traffic(0, 1, DRAIN_IDLE_PCT, 0);
    sb.traffic(1, 1, DRAIN_IDLE_PCT, 0);
    backlog_drained({"the change to the transparent path ", what});
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 0, 0);
    sb.column_watch[0] = 1'b0;
    sb.column_watch[1] = 1'b0;
    apply_speed(1'b1, "after the change to the transparent path at HDR");
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [7:0] tag;
    int         waited;
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 30, 0);
    bring_up();
    activate(ALL);
    sb.train(1, 8'h0F, 8'h07, 8'h50, 3, 3);
    wait_sent(ALL);
    cycles(300);
    sb.traffic(1, 1, 60, 0);
    sb.expect_write(REG_SUP_SPEED, 32'h1, "SUP_SPEED write");
    sb.expect_write(REG_SUP_WIDTH, 32'h7, "SUP_WIDTH write");
    drain();
    sb.traffic(1, 1, 30, 0);

    // transmit reset of lane 0
    sb.note("tx_rst_n0 pulse");
    sb.tx_skip(0);
    tx_rst_n[0] = 1'b0;
    #(37.3);
    tx_rst_n[0] = 1'b1;
    wait_flow(1, 3000);
    cycles(200);
    sb.column_watch[0] = 1'b1;
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0, 32'h0, "after tx_rst_n0");
    sb.expect_read(REG_LANE_STATUS, 32'h3_FFFF, '1, "LANE_STATUS");
    drain();
    sb.column_watch[0] = 1'b0;
    sb.traffic(1, 1, 30, 0);

    // status while lane 5's transmit side is held in reset
    sb.note("tx_rst_n5 held");
    sb.tx_skip(5);
    tx_rst_n[5] = 1'b0;
    cycles(20);
    sb.expect_read(REG_LANE_STATUS, 32'h3_DFFF, '1, "LANE_STATUS with tx_rst_n5 low");
    drain();
    #(1.1);
    tx_rst_n[5] = 1'b1;
    wait_flow(1 << 5, 3000);
    check_errors(32'h0, 32'h0, "after tx_rst_n5");

    // receive reset of lane 0, a request right behind it
    sb.note("rx_rst_n0 pulse");
    sb.logs[0].set_state(TRAIN_DOWN, -1);
    sb.restart_group(0, -1, 80);
    rx_rst_n[0] = 1'b0;
    #(29.1);
    rx_rst_n[0] = 1'b1;
    sb.request_now(OP_READ, REG_ID);
    wait_flow(CABLE, 4000);
    sb.logs[0].set_state(TRAIN_LOCKED, -1);
    activate(1);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0, 32'h0100_0F00, "after rx_rst_n0");
    sb.expect_read(REG_LANE_STATUS, 32'h3_FFFF, '1, "LANE_STATUS");
    sb.expect_read(REG_LANE_BASE, sb.logs[0].lane_register(), '1, "LANE_0");
    drain();
    check_log(0, (sb.logs[0].pointer + 254) % 256, 1);
    sb.traffic(1, 1, 30, 0);

    // receive reset of lane 1 with its clock stopped
    sb.note("rx_rst_n1 with rx_clk1 stopped");
    rx_stop[1] = 1'b1;
    #(3.0 * lane_ns);
    sb.logs[1].set_state(TRAIN_DOWN, -1);
    sb.restart_group(0, -1, 80);
    rx_rst_n[1] = 1'b0;
    cycles(60);
    rx_rst_n[1] = 1'b1;
    cycles(30);
    rx_stop[1] = 1'b0;
    wait_flow(CABLE, 4000);
    sb.logs[1].set_state(TRAIN_LOCKED, -1);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0, 32'h0100_0F00, "after rx_rst_n1 with rx_clk1 stopped");
    sb.expect_read(REG_LANE_BASE + 8'd1, sb.logs[1].lane_register(), '1, "LANE_1");
    drain();
    check_log(1, (sb.logs[1].pointer + 254) % 256, 1);

    status_with_lane_down(3);
    status_with_lane_down(5);
    for (int n = 1; n < 4; n++)
      request_behind_reset(n);
    requests_across_recovery();
    reads_across_rejoin();
    releases_behind_marker();
    uneven_transmit_rounds();

    // core reset during a log read, a request right behind it
    sb.note("core_rst_n pulse during a log read");
    tag    = sb.issue(OP_LOG_READ, 8'd1, 32'h0, 8'h00, 8'hFF, 1'b1);
    waited = 0;
    while (sb.count_tagged(tag) < 4 && waited < 3000) begin
      cycles(1);
      waited++;
    end
    core_reset_pulse();
    if (sb.lane_index[0] % AM_EVERY == 0)
      @(posedge rx_free[0]);
    sb.request_now(OP_READ, REG_ID);
    wait_flow(ALL, 6000);
    sb.lock_all();
    activate(1);
    check_registers(32'h3_FFFF, AFTER_CORE_RESET);
    check_log(1, 0, 4);
    sb.traffic(1, 1, 30, 0);

    // Core reset pulse with core_clk stopped: the transmit read halves must
    // see their write halves in reset and send idle words, never words from
    // the stale write pointer
    sb.note("core_rst_n pulse with core_clk stopped");
    core_reset_pulse();
    wait_flow(ALL, 6000);
    sb.lock_all();

    // The write pointers advance one word per tx_clk cycle from about 11
    // tx_clk cycles after a core reset. Stop where they stand near 20 of 32,
    // well past the prefill mark.
    do
      cycles(1);
    while (int'((sb.cycle - sb.reset_cycle) * core_ns / lane_ns) % 32 != 31);
    core_stop = 1'b1;
    #(2.0 * core_ns);
    core_rst_n = 1'b0;
    sb.core_reset();
    #(8.0 * lane_ns);
    core_quiet = 1'b1;
    #(12.0 * lane_ns);
    core_rst_n = 1'b1;
    #(24.0 * lane_ns);
    core_quiet = 1'b0;

    // Assert the reset again before the clock runs. A core reset that begins
    // and ends with core_clk stopped is never seen by the buffers' core
    // halves, and the lanes then never restart.
    core_rst_n = 1'b0;
    #(1.3);
    core_stop = 1'b0;
    cycles(20);
    #(0.217);
    core_rst_n     = 1'b1;
    sb.reset_cycle = sb.cycle;
    wait_flow(ALL, 6000);
    sb.lock_all();
    sb.traffic(1, 1, 60, 0);
    activate(1);
    check_registers(32'h3_FFFF, AFTER_CORE_RESET);
    sb.traffic(1, 1, 30, 0);
    final_flow();
  endtask

  // Alignment loss, marker misalignment, transmit FIFO error, scan shift
  task automatic run_errors();
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 30, 0);
    bring_up();
    activate(ALL);

    sb.note("bit slip on lane 0");
    sb.logs[0].set_state(TRAIN_DOWN, -1);
    sb.restart_group(0, 0, 80);
    sb.bit_offset[0]++;
    wait_flow(CABLE, 4000);
    sb.logs[0].set_state(TRAIN_LOCKED, -1);
    activate(1);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0000_0001, 32'h0100_0F00, "after the slip on lane 0");
    sb.expect_read(REG_LANE_BASE, sb.logs[0].lane_register(), '1, "LANE_0");
    sb.expect_read(REG_LANE_STATUS, 32'h3_FFFF, '1, "LANE_STATUS");
    drain();
    check_log(0, (sb.logs[0].pointer + 254) % 256, 1);
    sb.traffic(1, 1, 30, 0);

    sb.note("bit slip on lane 6");
    sb.logs[6].set_state(TRAIN_DOWN, -1);
    sb.restart_group(1, 6, 80);
    sb.bit_offset[6]++;
    wait_flow(HOST, 4000);
    sb.logs[6].set_state(TRAIN_LOCKED, -1);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0000_0040, 32'h0200_F000, "after the slip on lane 6");
    sb.expect_read(REG_LANE_BASE + 8'd6, sb.logs[6].lane_register(), '1, "LANE_6");
    drain();
    sb.traffic(1, 1, 30, 0);

    sb.note("lane 5 one word late: group marker misalignment");
    sb.restart_group(1, -1, 0);
    sb.pause_words[5] = 1;
    wait_flow(HOST, 4000);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0200_0000, 32'h0, "after lane 5 moved by one word");
    sb.traffic(1, 1, 30, 0);

    // A burst of fast tx_clk0 cycles empties the FIFO: the underrun sends
    // idle words on lane 0 alone and refills to the prefill mark, so no word
    // is lost
    sb.note("tx_clk0 at 0.5 ns for 20 cycles: transmit FIFO underrun");
    sb.tx_skip(0);
    sb.slot_on[0] = 1'b0;
    tx_fast[0]    = 1'b1;
    #(20 * 0.5);
    tx_fast[0]    = 1'b0;
    wait_flow(1, 3000);
    cycles(200);
    sb.slot_restart(0);
    sb.slot_on[0] = 1'b1;
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0001_0000, 32'h0, "after the transmit FIFO underrun on lane 0");
    sb.traffic(1, 1, 30, 0);

    // Every lane at once: each one refills to the prefill mark, so the
    // groups leave the underrun aligned as they were
    sb.note("every tx_clk at 0.5 ns for 20 cycles: transmit FIFO underrun on all lanes");
    for (int m = 0; m < LANES; m++)
      sb.tx_skip(m);
    sb.slot_on = '{1'b0, 1'b0};
    tx_fast    = '{LANES{1'b1}};
    #(20 * 0.5);
    tx_fast    = '{LANES{1'b0}};
    wait_flow(ALL, 3000);
    for (int g = 0; g < 2; g++) begin
      sb.slot_restart(g);
      sb.slot_on[g] = 1'b1;
    end
    cycles(200);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h00FF_0000, 32'h0, "after the transmit FIFO underrun on all lanes");
    sb.traffic(1, 1, 30, 0);

    // A held tx_clk0 fills the FIFO: writes are dropped, and the lane's
    // transmit reset then brings its fill back in line with the group
    sb.note("tx_clk0 held for 30 cycles: transmit FIFO overflow");
    sb.tx_skip(0);
    sb.slot_on[0]    = 1'b0;
    sb.tx_lenient[0] = 1'b1;
    tx_stop[0]       = 1'b1;
    #(30.0 * lane_ns);
    tx_stop[0]       = 1'b0;
    cycles(200);
    tx_rst_n[0]      = 1'b0;
    #(20.3);
    tx_rst_n[0]      = 1'b1;
    sb.tx_lenient[0] = 1'b0;
    sb.tx_skip(0);
    wait_flow(1, 3000);
    sb.slot_restart(0);
    sb.slot_on[0] = 1'b1;
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0001_0000, 32'h000E_0000, "after the transmit FIFO overflow on lane 0");
    sb.traffic(1, 1, 30, 0);

    // Every lane through 64 bit offsets two bits apart, so that each pair of
    // the aligner's 128 offsets is taken once. The groups stay unreleased
    // until the sweep ends, and each lane's log pointer shows every relock.
    sb.note("bit offset sweep on every lane");
    sb.lenient_group(0, 1'b1);
    sb.lenient_group(1, 1'b1);
    sb.restart_group(0, -1, 0);
    sb.restart_group(1, -1, 0);
    sb.sweep(SWEEP_STEPS);
    while (sb.sweeping())
      cycles(32);
    cycles(60);
    sb.lenient_group(0, 1'b0);
    sb.lenient_group(1, 1'b0);
    wait_flow(ALL, 4000);
    activate(1);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0000_00FF, 32'h0300_FF00, "after the bit offset sweep");
    for (int n = 0; n < LANES; n++)
      sb.expect_read(REG_LANE_BASE + 8'(n), sb.logs[n].lane_register(), '1, $sformatf("LANE_%0d after the sweep", n));
    drain();
    sb.traffic(1, 1, 30, 0);

    scan_capture();
    scan_shift();
    final_flow();
  endtask

  // With test_mode high every register runs on scan_clk, so each lane's
  // transmit register steps through the words that its FIFO holds. The
  // functional clocks are held low first, as the tester holds them. Data
  // words without idles leave about 8 distinct words in each FIFO, so half
  // of them is the floor. The sample after the first scan edge is the
  // reference, because a clock mux switching to a stuck pin can give one
  // edge of its own.
  task automatic scan_capture();
    logic [WORD_BITS-1:0] last    [LANES];
    int                   changes [LANES];
    string                counts;
    sb.note("test mode with scan_en low: transmit words on scan_clk");
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 0, 0);
    cycles(200);
    sb.checking = 1'b0;
    core_stop   = 1'b1;
    rx_stop     = '{LANES{1'b1}};
    tx_stop     = '{LANES{1'b1}};
    #(2.0 * lane_ns);
    @(negedge scan_clk);
    test_mode = 1'b1;
    @(negedge scan_clk);
    for (int n = 0; n < LANES; n++) begin
      last[n]    = phy_tx[n];
      changes[n] = 0;
    end
    repeat (SCAN_STEPS) begin
      @(negedge scan_clk);
      for (int n = 0; n < LANES; n++) begin
        if (phy_tx[n] != last[n])
          changes[n]++;
        last[n] = phy_tx[n];
      end
    end
    counts = "";
    for (int n = 0; n < LANES; n++) begin
      counts = {counts, $sformatf(" %0d", changes[n])};
      if (changes[n] < SCAN_MOVES)
        sb.fail($sformatf("lane %0d transmit: %0d new words in %0d scan_clk cycles of test mode, expected at least %0d",
                          n, changes[n], SCAN_STEPS, SCAN_MOVES));
    end
    sb.note($sformatf("test mode: new transmit words in %0d scan_clk cycles, lanes 0 to 7:%s", SCAN_STEPS, counts));

    // Functional clocks run again under the muxes before test mode ends
    core_stop = 1'b0;
    rx_stop   = '{LANES{1'b0}};
    tx_stop   = '{LANES{1'b0}};
  endtask

  task automatic scan_shift();
    sb.note("scan shift, then every reset");
    sb.checking = 1'b0;
    test_mode   = 1'b1;
    @(negedge scan_clk);
    scan_en = 1'b1;
    repeat (24) begin
      @(negedge scan_clk);
      for (int c = 0; c < SCAN_CHAINS; c++)
        scan_in[c] = 1'($urandom_range(1));
    end
    @(negedge scan_clk);
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge scan_clk);
    test_mode  = 1'b0;
    core_rst_n = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      rx_rst_n[n] = 1'b0;
      tx_rst_n[n] = 1'b0;
      sb.logs[n].forget();
    end
    cycles(4);
    sb.core_reset();
    sb.forget_requests();
    power_up();
    sb.checking = 1'b1;
    wait_flow(ALL, 6000);
    sb.lock_all();
    activate(1);
    check_registers(32'h3_FFFF, AFTER_CORE_RESET);
  endtask

  // Largest stated skew in the FEC path, codec ready-low and output gaps
  task automatic run_skew_fec();
    int restarts;
    int longest;
    int failed_at;
    int fails_before;
    bit lost;
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 30, 0);
    sb.codec_setup(10, 0);
    bring_up();
    activate(1);
    switch_to_fec(2'b11);
    sb.traffic(1, 1, 0, 0);
    cycles(300);

    // ready low for 1 cycle, the round trip, and the stated longest stall
    fails_before = sb.fails;
    for (int d = 0; d < 2; d++) begin
      sb.codec_hold[d] = 1;
      cycles(150);
      sb.codec_hold[d] = 6;
      cycles(150);
      sb.codec_hold[d] = STALL_ABSORBED;
      cycles(250);
    end

    // long run with short ready drops
    sb.codec_setup(10, 2);
    cycles(6000);
    sb.codec_setup(10, 0);
    cycles(200);

    // longest ready-low absorbed on h2c: the first length that loses words
    sb.fec_lenient[0] = 1'b1;
    sb.lenient_group(1, 1'b1);
    // the sweep starts at the stated figure when that was absorbed
    longest   = 0;
    failed_at = 0;
    for (int length = sb.fails == fails_before ? STALL_ABSORBED : 2; length <= 40 && failed_at == 0; length++) begin
      lost = 1'b0;
      for (int trial = 0; trial < 4 && !lost; trial++) begin
        cycles(100 + 13 * trial);
        restarts            = sb.fec_restarts[0];
        sb.codec_hold[0]    = length;
        cycles(length + 200);
        for (int settle = 0; settle < 40 && sb.fec_mode[0] != 0; settle++)
          cycles(1);
        lost = sb.fec_restarts[0] != restarts;
      end
      if (lost)
        failed_at = length;
      else
        longest = length;
    end
    sb.note($sformatf("codec ready-low: %0d cycles absorbed, %0d cycles lose words", longest, failed_at));
    $display("FIGURE codec_stall_cycles %0d", longest);
    if (longest < STALL_ABSORBED)
      sb.fail($sformatf("a codec ready-low of %0d cycles loses words; %0d cycles are stated as absorbed", longest + 1,
                        STALL_ABSORBED));

    // far longer: overflow, and a restart at the next marker
    restarts         = sb.fec_restarts[0];
    sb.codec_hold[0] = (failed_at > 0 ? failed_at : 40) + 20;
    cycles(500);
    if (sb.fec_restarts[0] == restarts)
      sb.fail("a codec ready-low past the deskew margin lost no word; the group should restart at the next marker");
    sb.fec_lenient[0] = 1'b0;
    sb.lenient_group(1, 1'b0);
    cycles(200);

    // Equal skew in both groups, then ready-low lengths across the deskew
    // margin in both directions. Near the margin the codec takes words again
    // just as the FIFOs overflow, so advances read beside the dropped word,
    // and every FEC word up to the cancel must still hold one word index.
    sb.note("equal skew, codec ready-low across the deskew margin");
    for (int d = 0; d < 2; d++) begin
      sb.fec_lenient[d] = 1'b1;
      sb.lenient_group(1 - d, 1'b1);
      sb.restart_group(d, -1, 0);
      sb.level_skew(d);
    end
    cycles(400);
    for (int length = 26; length <= 40; length++) begin
      sb.codec_hold[0] = length;
      sb.codec_hold[1] = length;
      cycles(length + 180);
    end
    for (int d = 0; d < 2; d++) begin
      sb.fec_lenient[d] = 1'b0;
      sb.lenient_group(1 - d, 1'b0);
    end
    cycles(200);
    final_flow();
  endtask

  // Largest stated skew in the transparent path, then beyond it
  task automatic run_skew_transparent();
    logic [7:0] tag;
    int skew;
    int held;
    int placed [4];
    int earliest;
    int extra;
    bit steady;
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 30, 0);
    bring_up();
    activate(1);
    cycles(9300);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0, 32'h0, "at the largest stated skew");
    sb.traffic(1, 1, 30, 0);

    // lane 3 one word later per step; a step holds when ERRORS can be read
    // and shows no deskew error on the host lanes
    sb.lenient_group(1, 1'b1);
    held   = DESKEW_DEPTH;
    steady = 1'b1;
    skew   = DESKEW_DEPTH;
    while (steady && skew < DESKEW_ENTRIES + 2) begin
      skew++;
      sb.pause_words[3] = 1;
      cycles(500);
      tag = sb.issue(OP_READ, REG_ERRORS, 32'h0, 8'h0, 8'h0, 1'b1);
      collect(tag, 1, 1500, 1'b0);
      steady = sb.got_q.size() > 0 && (sb.got_q[0][43:40] == 4'h0);
      sb.note($sformatf("skew %0d words: %s (ERRORS %s)", skew, steady ? "held" : "not held",
                        sb.got_q.size() > 0 ? $sformatf("%h", sb.got_q[0][63:32]) : "not answered"));
      if (steady) begin
        held = skew;
        tag  = sb.issue(OP_WRITE, REG_ERRORS, 32'hFFFF_FFFF, 8'h0, 8'h0, 1'b1);
        collect(tag, 1, 1500);
      end
    end
    $display("FIGURE deskew_skew_words %0d", held);
    if (held >= DESKEW_DEPTH + 2)
      sb.fail($sformatf("a skew of %0d words was released; DESKEW_DEPTH + 2 words is to be reported and the release cancelled",
                        held));

    sb.skip_words[3] = skew - DESKEW_DEPTH;
    cycles(500);
    sb.lenient_group(1, 1'b0);
    wait_flow(CABLE, 4000);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0100_0000, 32'h0000_0F00, "after the skew beyond DESKEW_DEPTH");
    sb.traffic(1, 1, 30, 0);

    // Each cable lane in turn DESKEW_DEPTH + 3 words behind the earliest.
    // Its clock phase may take up to one word off that, which leaves at
    // least DESKEW_DEPTH + 2, and that is always reported. The group must
    // stay unreleased, so no cable word reaches the host lanes until the
    // skew returns.
    sb.lenient_group(0, 1'b1);
    for (int late = 4; late < 8; late++) begin
      earliest = DESKEW_ENTRIES;
      for (int n = 4; n < 8; n++)
        if (n != late && sb.skew_words[n] < earliest)
          earliest = sb.skew_words[n];
      extra = earliest + DESKEW_DEPTH + 3 - sb.skew_words[late];
      sb.note($sformatf("lane %0d %0d words behind the earliest cable lane", late, DESKEW_DEPTH + 3));
      sb.restart_group(1, -1, 0);
      sb.pause_words[late] = extra;
      cycles(250);
      for (int m = 0; m < 4; m++)
        placed[m] = sb.tx_matched[m];
      cycles(300);
      for (int m = 0; m < 4; m++)
        if (sb.tx_matched[m] != placed[m])
          sb.fail($sformatf("lane %0d transmit: %0d words of lane %0d sent while lane %0d stood %0d words behind",
                            m, sb.tx_matched[m] - placed[m], m + 4, late, DESKEW_DEPTH + 3));
      sb.skip_words[late] = extra;
      cycles(200);
    end
    sb.lenient_group(0, 1'b0);
    wait_flow(HOST, 4000);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0200_0000, 32'h0000_F000, "after the cable skew beyond DESKEW_DEPTH");
    sb.traffic(1, 1, 30, 0);
    final_flow();
  endtask

  // ==========================================================================
  // Directed cases from the outcomes in the interface specification
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Request while a host lane is not ready
  // --------------------------------------------------------------------------
  // Request index in lane 0's stream
  function automatic int request_index(input logic [7:0] tag);
    for (int j = sb.src[0].size() - 1; j >= 0 && j >= sb.src[0].size() - 4 * AM_EVERY; j--)
      if (is_cfg(sb.src[0][j]) && sb.src[0][j][31:24] == tag)
        return j;
    return -1;
  endfunction

  // Read of LANE_STATUS on lane 0 sent 2 ns after rx_rst_nN falls, about 35
  // ns behind one of lane 0's markers, so that it reaches the relay well
  // before the next one. The read must be answered on lane 0 while lane N is
  // held, and not counted as dropped.
  task automatic request_behind_reset(input int n);
    logic [7:0]  tag;
    logic [31:0] status;
    longint      held_from;
    int          index;
    status = 32'h3_FFFF & ~(32'h1 << n) & ~(32'h1 << 16);
    sb.note($sformatf("rx_rst_n%0d held %0d cycles, LANE_STATUS read on lane 0 right behind it", n, LANE_DOWN_CYCLES));

    // reset 35 ns behind a marker of lane 0
    do
      @(posedge rx_free[0]);
    while (sb.lane_index[0] % AM_EVERY != 1);
    #(35.0);
    sb.logs[n].set_state(TRAIN_DOWN, -1);
    sb.restart_group(0, -1, 80);
    rx_rst_n[n] = 1'b0;
    held_from   = sb.cycle;

    // read 2 ns later
    #(2.0);
    sb.req_sent = -1;
    tag         = sb.issue(OP_READ, REG_LANE_STATUS, 32'h0, 8'h0, 8'h0, 1'b1);
    wait_request_sent(200);
    index = request_index(tag);
    if (sb.req_sent < 0 || index < 0)
      sb.fail($sformatf("LANE_STATUS read with rx_rst_n%0d held: the request did not leave the host PHY", n));
    else if (AM_EVERY - index % AM_EVERY <= MARKER_MARGIN)
      sb.fail($sformatf("LANE_STATUS read with rx_rst_n%0d held: word %0d is only %0d words ahead of lane 0's next marker",
                        n, index, AM_EVERY - index % AM_EVERY));
    else
      sb.note($sformatf("request is word %0d of lane 0, %0d words ahead of its next marker", index,
                        AM_EVERY - index % AM_EVERY));

    // answer while lane n is down
    collect(tag, 1, int'(held_from + LANE_DOWN_CYCLES - 100 - sb.cycle), 1'b0);
    if (sb.got_q.size() == 0)
      sb.fail($sformatf("LANE_STATUS read on lane 0 with rx_rst_n%0d held: no response while the lane was down", n));
    else if (sb.got_q[0] != cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status))
      sb.fail($sformatf("LANE_STATUS read on lane 0 with rx_rst_n%0d held: response %h, expected %h", n, sb.got_q[0],
                        cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status)));
    while (sb.cycle < held_from + LANE_DOWN_CYCLES)
      cycles(1);

    // recovery and retraining of the host group
    rx_rst_n[n] = 1'b1;
    wait_flow(CABLE, 4000);
    sb.logs[n].set_state(TRAIN_LOCKED, -1);
    activate(HOST);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0, 32'h0100_0F00, $sformatf("after rx_rst_n%0d with a request behind it", n));
    sb.expect_read(REG_CFG_DROPS, sb.regs.read_static(REG_CFG_DROPS), '1, "CFG_DROPS after the request");
    sb.expect_read(REG_LANE_STATUS, 32'h3_FFFF, '1, "LANE_STATUS after the recovery");
    sb.expect_read(REG_LANE_BASE + 8'(n), sb.logs[n].lane_register(), '1, $sformatf("LANE_%0d", n));
    drain();
    sb.traffic(1, 1, 30, 0);
    wait_flow(ALL, 4000);
  endtask

  // Read of LANE_STATUS on lane 0 about "offset" words from the first marker
  // of lane n after a short receive reset, as both reach the pins (interface
  // specification, section 8; design specification, section 4). The reads
  // land on both sides of the point at which every host lane is ready again
  // and lane 0 starts to look for the marker at which it rejoins, and each
  // must be answered. At least 3 of the sweep's reads must come no later
  // than the marker, within half a word for the lanes' clock phases.
  task automatic request_at_recovery(input int n, input int offset, inout int required);
    logic [7:0]  tag;
    logic [31:0] status;
    realtime     marker_time;
    realtime     request_time;
    real         words;
    status = 32'h3_FFFF & ~(32'h1 << 16);

    // short receive reset, released 20 words ahead of lane n's marker
    do
      @(negedge rx_free[n]);
    while (sb.lane_index[n] % AM_EVERY != AM_EVERY - 40);
    sb.logs[n].set_state(TRAIN_DOWN, -1);
    sb.restart_group(0, -1, 80);
    rx_rst_n[n] = 1'b0;
    do
      @(negedge rx_free[n]);
    while (sb.lane_index[n] % AM_EVERY != AM_EVERY - 20);
    rx_rst_n[n] = 1'b1;
    marker_time = $realtime + lane_low + (AM_EVERY - sb.lane_index[n] % AM_EVERY) * lane_ns;

    // request on the lane 0 word nearest the target, never on its marker
    do
      @(negedge rx_free[0]);
    while ($realtime + lane_low < marker_time + (offset - 0.5) * lane_ns);
    if (sb.lane_index[0] % AM_EVERY == 0)
      @(negedge rx_free[0]);
    request_time = $realtime + lane_low;
    words        = (request_time - marker_time) / lane_ns;
    tag          = sb.next_tag;
    sb.outstanding[tag] = 1'b1;
    sb.request_now(OP_READ, REG_LANE_STATUS);

    // answered
    collect(tag, 1, 300, 1'b0);
    if (sb.got_q.size() > 0 && ((sb.got_q[0] ^ cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status)) &
                                ~(128'h1 << (32 + n))) != '0)
      sb.fail($sformatf("LANE_STATUS read on lane 0 %0.2f words from lane %0d's marker: response %h, expected %h", words,
                        n, sb.got_q[0], cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status)));
    if (words <= 0.5)
      required++;
    if (sb.got_q.size() == 0)
      sb.fail($sformatf("LANE_STATUS read on lane 0 %0.2f words from lane %0d's first marker after rx_rst_n%0d: no response",
                        words, n, n));
    if (sb.got_q.size() > 0)
      sb.note($sformatf("request %0.2f words from lane %0d's marker: answered", words, n));
    else
      sb.note($sformatf("request %0.2f words from lane %0d's marker: lost", words, n));

    wait_flow(CABLE, 4000);
    sb.logs[n].set_state(TRAIN_LOCKED, -1);
  endtask

  task automatic requests_across_recovery();
    int required;
    sb.note("LANE_STATUS reads on lane 0 across the recovery of a host lane");
    required = 0;
    for (int i = 0; i < RECOVERY_STEPS; i++)
      request_at_recovery(1 + i % 3, RECOVERY_SWEEP[i], required);
    if (required < 3)
      sb.fail($sformatf("LANE_STATUS reads across a host lane's recovery: %0d no later than the marker, expected 3 or more",
                        required));
    host_lanes_back("the reads across a host lane's recovery");
  endtask

  // Host group retrained after reads on lane 0: no error beyond those of a
  // realignment, nothing dropped, every host lane ready with its own status
  task automatic host_lanes_back(input string what);
    activate(HOST);
    sb.traffic(1, 1, 60, 0);
    check_errors(32'h0, 32'h0100_0F00, {"after ", what});
    sb.expect_read(REG_CFG_DROPS, sb.regs.read_static(REG_CFG_DROPS), '1, {"CFG_DROPS after ", what});
    sb.expect_read(REG_LANE_STATUS, 32'h3_FFFF, '1, {"LANE_STATUS after ", what});
    for (int n = 1; n < 4; n++)
      sb.expect_read(REG_LANE_BASE + 8'(n), sb.logs[n].lane_register(), '1, $sformatf("LANE_%0d", n));
    drain();
    sb.traffic(1, 1, 30, 0);
    wait_flow(ALL, 4000);
  endtask

  // --------------------------------------------------------------------------
  // Reads through a host lane's rejoin
  // --------------------------------------------------------------------------
  // Reads of LANE_STATUS on lane 0, one at a time, from the release of
  // rx_rst_nN until REJOIN_AFTER reads past the first that shows the host
  // group released. Each read leaves once the one before is answered, or
  // REJOIN_WAIT cycles after that one left if it is not. Every read must be
  // answered: before the group's release lane 0 is released alone, and at
  // the rejoin it must keep its requests.
  task automatic reads_after_reset(input int n, input real width_ns, input int delay);
    logic [7:0]  tag;
    logic [31:0] status;
    logic [31:0] value;
    longint      rise_cycle;
    longint      sent;
    real         after_ns;
    int          reads;
    int          lost;
    int          release_read;
    bit          released;
    sb.note($sformatf("rx_rst_n%0d held %0.0f ns, then LANE_STATUS reads on lane 0 one at a time from %0d cycles on", n,
                      width_ns, delay));

    // reset from just behind one of lane n's markers
    do
      @(negedge rx_free[n]);
    while (sb.lane_index[n] % AM_EVERY != 1);
    sb.logs[n].set_state(TRAIN_DOWN, -1);
    sb.restart_group(0, -1, 80);
    rx_rst_n[n] = 1'b0;
    #(width_ns);
    rx_rst_n[n] = 1'b1;
    rise_cycle  = sb.cycle;
    cycles(delay);

    // reads until REJOIN_AFTER past the group's release
    reads        = 0;
    lost         = 0;
    release_read = 0;
    released     = 1'b0;
    while ((!released || reads < release_read + REJOIN_AFTER) && sb.cycle < rise_cycle + REJOIN_CYCLES) begin
      reads++;
      sb.req_sent = -1;
      tag         = sb.issue(OP_READ, REG_LANE_STATUS, 32'h0, 8'h0, 8'h0, 1'b1);
      wait_request_sent(200);
      if (sb.req_sent < 0) begin
        sb.fail($sformatf("lane %0d: LANE_STATUS read %0d after rx_rst_n%0d did not leave the host PHY", n, reads, n));
        break;
      end
      sent     = sb.req_sent;
      after_ns = (sent - rise_cycle) * core_ns;
      collect(tag, 1, int'(sent + REJOIN_WAIT - sb.cycle), 1'b0);
      if (sb.got_q.size() == 0) begin
        lost++;
        sb.fail($sformatf("lane %0d: LANE_STATUS read %0d on lane 0, sent %0.1f ns after rx_rst_n%0d rose, has no response within %0d cycles",
                          n, reads, after_ns, n, REJOIN_WAIT));
        continue;
      end

      // status as served, lane n's bit free until the release
      value = sb.got_q[0][63:32];
      if (!released && value[16]) begin
        released     = 1'b1;
        release_read = reads;
      end
      status = 32'h3_FFFF;
      if (!released) begin
        status[16] = 1'b0;
        status[n]  = value[n];
      end
      if (sb.got_q[0] != cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status))
        sb.fail($sformatf("lane %0d: LANE_STATUS read %0d on lane 0, sent %0.1f ns after rx_rst_n%0d rose: response %h, expected %h",
                          n, reads, after_ns, n, sb.got_q[0],
                          cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status)));
    end
    if (!released)
      sb.fail($sformatf("lane %0d: no LANE_STATUS read showed the host group released within %0d cycles of rx_rst_n%0d rising",
                        n, REJOIN_CYCLES, n));
    sb.note($sformatf("rx_rst_n%0d: %0d reads, %0d lost, the host group released by read %0d", n, reads, lost,
                      release_read));

    // recovery, nothing dropped
    wait_flow(CABLE, 4000);
    sb.logs[n].set_state(TRAIN_LOCKED, -1);
    sb.expect_read(REG_CFG_DROPS, sb.regs.read_static(REG_CFG_DROPS), '1,
                   $sformatf("CFG_DROPS after the reads behind rx_rst_n%0d", n));
    drain();
  endtask

  task automatic reads_across_rejoin();
    sb.note("LANE_STATUS reads on lane 0 through the rejoin of each host lane");
    sb.traffic(0, 1, 20, 0);
    for (int r = 0; r < REJOIN_ROUNDS; r++)
      reads_after_reset(1 + r % 3, REJOIN_PERIODS[r] * AM_EVERY * lane_ns, REJOIN_DELAYS[r]);
    sb.traffic(0, 1, 0, 0);
    host_lanes_back("the reads through a host lane's rejoin");
  endtask

  // --------------------------------------------------------------------------
  // Receive reset released behind a marker
  // --------------------------------------------------------------------------
  // The PHY keeps sending while rx_rst_nN is low. The release follows the
  // edge that captures the word where one of lane n's markers begins, by
  // "after" rx_clk cycles and a fraction of one more. That marker reached the
  // port during the reset, so the lane may lock only on the next one: a read
  // of LANE_STATUS on lane 0 just behind the release must show lane n not
  // ready, and a read once the group is back shows it ready.
  task automatic release_behind_marker(input int n, input int after, input real fraction);
    logic [7:0]  tag;
    logic [31:0] status;
    longint      release_cycle;
    string       what;
    status = 32'h3_FFFF & ~(32'h1 << n) & ~(32'h1 << 16);
    what   = $sformatf("rx_rst_n%0d released %0.2f rx_clk cycles after the capture of a marker", n, after + fraction);
    sb.note(what);

    sb.logs[n].set_state(TRAIN_DOWN, -1);
    sb.restart_group(0, -1, 80);
    rx_rst_n[n] = 1'b0;
    #(STALE_HOLD_NS);

    // The marker's first bit leaves the PHY in the word of its own index,
    // unless the lane's bit offset is 0, when it leaves one word later. That
    // word is captured on the next edge.
    do
      @(negedge rx_free[n]);
    while (sb.lane_index[n] % AM_EVERY != 1);
    repeat (sb.bit_offset[n] == 0 ? 2 : 1)
      @(posedge rx_free[n]);
    repeat (after)
      @(posedge rx_free[n]);
    #(fraction * lane_ns);
    rx_rst_n[n]   = 1'b1;
    release_cycle = sb.cycle;

    // read on the lane 0 word nearest STALE_READ_NS later, never on its marker
    #(STALE_READ_NS);
    @(negedge rx_free[0]);
    if (sb.lane_index[0] % AM_EVERY == 0)
      @(negedge rx_free[0]);
    tag                 = sb.next_tag;
    sb.outstanding[tag] = 1'b1;
    sb.request_now(OP_READ, REG_LANE_STATUS);
    collect(tag, 1, 300, 1'b0);
    if (sb.got_q.size() == 0)
      sb.fail($sformatf("LANE_STATUS read on lane 0 after %s: no response", what));
    else begin
      sb.note($sformatf("LANE_STATUS %h, answered %0d cycles after the release", sb.got_q[0][63:32],
                        sb.cycle - release_cycle));
      if (sb.got_q[0] != cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status))
        sb.fail($sformatf("LANE_STATUS read on lane 0, sent %0.1f ns after %s: response %h, expected %h",
                          STALE_READ_NS, what, sb.got_q[0],
                          cfg_response(OP_READ | OP_RESPONSE, REG_LANE_STATUS, tag, status)));
    end

    // back at the next marker
    wait_flow(CABLE, 4000);
    sb.logs[n].set_state(TRAIN_LOCKED, -1);
    sb.expect_read(REG_LANE_STATUS, 32'h3_FFFF, '1, $sformatf("LANE_STATUS once the host group is back after %s", what));
    drain();
  endtask

  task automatic releases_behind_marker();
    sb.note("receive resets of lane 1 released behind a marker, LANE_STATUS reads on lane 0");
    for (int r = 0; r < STALE_ROUNDS; r++)
      release_behind_marker(1, STALE_CYCLES[r], STALE_FRACTION[r]);
    host_lanes_back("the releases behind a marker");
  endtask


  // --------------------------------------------------------------------------
  // Codec ready-low past the deskew margin
  // --------------------------------------------------------------------------
  // Latest marker sent on all four lanes
  function automatic int common_marker(input int g);
    int  lowest;
    bit  everywhere;
    lowest = sb.tx_pos[4 * g];
    for (int k = 1; k < 4; k++)
      if (sb.tx_pos[4 * g + k] < lowest)
        lowest = sb.tx_pos[4 * g + k];
    for (int j = lowest - lowest % AM_EVERY; j >= 0 && j > lowest - 8 * AM_EVERY; j -= AM_EVERY) begin
      everywhere = 1'b1;
      for (int k = 0; k < 4; k++)
        if (sb.ring_index[4 * g + k][j % scoreboard::RING] != j)
          everywhere = 1'b0;
      if (everywhere)
        return j;
    end
    return -1;
  endfunction

  // The far end deskews on markers sent at the same word index on every lane
  // of a group, so the four lanes must take the same number of slots from
  // one marker to a later one
  function automatic void check_in_step(input int g, input int first, input int last, input string what);
    longint distance [4];
    int     differ;
    if (first < 0 || last <= first) begin
      sb.fail($sformatf("transmit group %0d %s: no pair of markers sent on all four lanes (%0d, %0d)", g, what, first,
                        last));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (sb.ring_index[4 * g + k][first % scoreboard::RING] != first
          || sb.ring_index[4 * g + k][last % scoreboard::RING] != last) begin
        sb.fail($sformatf("transmit group %0d %s: markers %0d and %0d are no longer on record for lane %0d", g, what,
                          first, last, 4 * g + k));
        return;
      end
      distance[k] = sb.ring_slot[4 * g + k][last % scoreboard::RING] - sb.ring_slot[4 * g + k][first % scoreboard::RING];
    end
    differ = 0;
    for (int k = 1; k < 4; k++)
      if (distance[k] != distance[0])
        differ++;
    if (differ > 0)
      sb.fail($sformatf("transmit group %0d %s: markers %0d and %0d are %0d, %0d, %0d and %0d slots apart on lanes %0d to %0d",
                        g, what, first, last, distance[0], distance[1], distance[2], distance[3], 4 * g, 4 * g + 3));
  endfunction

  // Source word in every tx_clk cycle
  task automatic check_full_rate(input int length, input string what);
    watch_window(length);
    for (int m = 0; m < LANES; m++)
      if (sb.window_left[m] > 0 || sb.window_words[m] < length)
        sb.fail($sformatf("lane %0d transmit %s: %0d source words in a window of %0d tx_clk cycles%s", m, what,
                          sb.window_words[m], length, sb.window_left[m] > 0 ? string'(" that did not close") : string'("")));
  endtask

  // Ready-low on codec output d. Past the deskew margin the source group
  // realigns at the next marker and loses its words; the transmit group that
  // direction d feeds must stay in step through the gap in the codec's stream.
  task automatic realign_round(input int d, input int length, input bit overflow);
    int    g;
    int    first;
    int    restarts;
    string what;
    g    = 1 - d;
    what = $sformatf("across a fec_%s_out ready-low of %0d cycles", sb.fec_name(d), length);

    first    = common_marker(g);
    restarts = sb.fec_restarts[d];
    sb.restart_group(d, -1, 0);
    sb.codec_hold[d] = length;
    cycles(length + 400);

    // An absorbed ready-low moves no stream, so the checks held back for a
    // restart apply again
    if (sb.fec_restarts[d] == restarts) begin
      if (overflow)
        sb.fail($sformatf("fec_%s_out: a ready-low of %0d cycles lost no word; the group should realign at the next marker",
                          sb.fec_name(d), length));
      sb.fec_jump_due[d] = 1'b0;
      for (int k = 0; k < 4; k++)
        sb.tx_jump_due[4 * g + k] = 1'b0;
      sb.slot_restart(g);
      sb.slot_on[g] = 1'b1;
    end else
      sb.note($sformatf("fec_%s_out: realigned after a ready-low of %0d cycles", sb.fec_name(d), length));
    check_in_step(g, first, common_marker(g), what);
  endtask

  // Either group is a source in turn, so deskew errors and group faults are
  // allowed on both, and transmit FIFO errors on neither
  task automatic realign_period(input int length, input bit overflow, input int rounds);
    bit    answered;
    string what;
    what = $sformatf("after codec ready-lows of %0d cycles", length);
    sb.note($sformatf("codec latency %0d cycles, ready-lows of %0d cycles in alternating directions", CODEC_DELAY,
                      length));
    sb.traffic(1, 1, 30, 0);
    switch_to_fec(2'b11);
    sb.traffic(1, 1, 0, 0);
    cycles(400);
    for (int round = 0; round < rounds; round++)
      for (int d = 0; d < 2; d++)
        realign_round(d, length, overflow);
    check_full_rate(1200, what);
    leave_fec(what, answered);
    if (!answered) begin
      recover();
      return;
    end
    check_errors(32'h0, 32'h0300_FF00, what);
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 0, 0);
  endtask

  // Both links up and idle, the codec at its fixed latency
  task automatic codec_fault_start();
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 0, 0);
    sb.codec_setup(CODEC_DELAY, 0);
    bring_up();
    activate(1);
    check_errors(32'h0, 32'h0300_FF00, "after start-up");
  endtask

  task automatic run_fec_realign();
    codec_fault_start();
    realign_period(REALIGN_STALL, 1'b1, REALIGN_ROUNDS);

    // one cycle beyond the absorbed ready-low, at the largest stated skew
    realign_period(STALL_ABSORBED + 1, 1'b0, 2 * REALIGN_ROUNDS);
    final_flow();
  endtask

  // --------------------------------------------------------------------------
  // Change to the transparent path after a short codec ready-low
  // --------------------------------------------------------------------------
  // Words advanced from the apply edge on take the transparent path. The
  // credit holds the words in the output buffer and on their way to it to
  // FEC_OUT_ENTRIES, so every word more than that past the last one the codec
  // took must be sent. A word lost in the buffer is lost on all four lanes of
  // its group.
  function automatic void check_kept(input string what);
    int  last;
    int  m;
    int  n;
    bit  counted [4];
    bit  sent    [4];
    bit  some;
    for (int g = 0; g < 2; g++) begin
      last = sb.fec_until[g] - 1;
      for (int k = 0; k < 4; k++)
        if (sb.tx_pos[scoreboard::partner(4 * g + k)] <= last + FEC_OUT_ENTRIES + KEPT_WORDS) begin
          sb.fail($sformatf("lane %0d transmit %s: word %0d of lane %0d not reached, the words kept cannot be judged",
                            scoreboard::partner(4 * g + k), what, last + FEC_OUT_ENTRIES + KEPT_WORDS, 4 * g + k));
          return;
        end

      // idle words, and requests on lane 0, may leave no trace
      for (int j = last + 1; j <= last + FEC_OUT_ENTRIES + KEPT_WORDS; j++) begin
        some = 1'b0;
        for (int k = 0; k < 4; k++) begin
          n          = 4 * g + k;
          m          = scoreboard::partner(n);
          counted[k] = sb.expect_word(n, j) != IDLE_WORD;
          sent[k]    = sb.ring_index[m][j % scoreboard::RING] == j;
          some       = some || (counted[k] && sent[k]);
        end
        for (int k = 0; k < 4; k++)
          if (counted[k] && !sent[k] && (j > last + FEC_OUT_ENTRIES || some))
            sb.fail($sformatf("lane %0d transmit %s: word %0d of lane %0d (%0d past the last word to fec_%s_out) is lost%s",
                              scoreboard::partner(4 * g + k), what, j, 4 * g + k, j - last, sb.fec_name(g),
                              j <= last + FEC_OUT_ENTRIES ? string'(" while other lanes of the group sent it") : string'("")));
      end
    end
  endfunction

  // Idle words that lane m sent between its words placed after from and up
  // to upto, fewer than its source lane sent between the same words
  function automatic int idles_dropped(input int m, input int from, input int upto);
    int n;
    int j;
    int next;
    int dropped;
    n       = scoreboard::partner(m);
    dropped = 0;
    j       = from;
    while (j < upto) begin
      next = sb.next_expected(n, j);
      if (next > upto)
        break;
      if (sb.ring_index[m][j % scoreboard::RING] == j && sb.ring_index[m][next % scoreboard::RING] == next
          && sb.ring_slot[m][next % scoreboard::RING] - sb.ring_slot[m][j % scoreboard::RING] < next - j)
        dropped += int'(next - j - (sb.ring_slot[m][next % scoreboard::RING] - sb.ring_slot[m][j % scoreboard::RING]));
      j = next;
    end
    return dropped;
  endfunction

  // Both sources send idle columns, which ends each group's backlog and
  // deletes down to TX_HIGH_MARK. The transmit phases of all lanes then move
  // WANDER_WORDS early and back with no idle column, so insertion leaves
  // every group's levels between TX_LOW_MARK and TX_READY_MARK, and the
  // return raises them by WANDER_WORDS at most. Idle columns that follow may
  // then not be deleted, so every lane sends as many idle words between two
  // words as its source.
  task automatic settled_idles();
    int leg;
    int from    [LANES];
    int dropped;
    sb.traffic(0, 1, DRAIN_IDLE_PCT, 0);
    sb.traffic(1, 1, DRAIN_IDLE_PCT, 0);
    cycles(DRAIN_CYCLES);
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 0, 0);

    // early and back
    leg = $rtoi(WANDER_WORDS * lane_ns / WANDER_STEP_NS + 0.5);
    set_drift(8'h00, 8'hFF, WANDER_STEP_NS);
    repeat (leg) @(posedge tx_clk[WANDER_LANE]);
    set_drift(8'h00, 8'hFF, -WANDER_STEP_NS);
    repeat (leg) @(posedge tx_clk[WANDER_LANE]);
    set_drift(8'h00, 8'h00, 0.0);
    cycles(100);

    // idle columns at settled levels
    sb.traffic(0, 1, DRAIN_IDLE_PCT, 0);
    sb.traffic(1, 1, DRAIN_IDLE_PCT, 0);
    for (int m = 0; m < LANES; m++)
      from[m] = sb.tx_pos[m];
    cycles(SETTLED_CYCLES);
    for (int m = 0; m < LANES; m++) begin
      dropped = idles_dropped(m, from[m], sb.tx_pos[m]);
      if (sb.tx_pos[m] <= from[m])
        sb.fail($sformatf("lane %0d transmit: no word placed in %0d cycles after the backlogs ended", m,
                          SETTLED_CYCLES));
      else if (dropped > 0)
        sb.fail($sformatf("lane %0d transmit: %0d idle words of lane %0d deleted between words %0d and %0d, after the backlogs ended",
                          m, dropped, scoreboard::partner(m), from[m], sb.tx_pos[m]));
    end
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 0, 0);
  endtask

  // Change to FEC and back at the speed given, NDR when ndr is set: the
  // SWITCH write back in the FEC path is 0x1 or 0x0. With stall set, both
  // codec outputs hold ready low for STALL_ABSORBED cycles from lead cycles
  // after the request would reach fec_h2c_out at the latency just measured.
  // Gap is how many cycles before the apply edge ready rose again.
  task automatic leave_after_stall(input bit ndr, input bit stall, input int lead, input string what, output int gap,
                                   output bit spanned);
    logic [7:0]  tag;
    logic [31:0] value;
    string       write;
    longint      stall_from;
    longint      rise;
    longint      last_valid;
    gap     = -1;
    spanned = 1'b0;
    value   = {31'd0, ndr};
    write   = $sformatf("SWITCH write of 0x%0h", value);
    sb.note($sformatf("%s %s", write, what));
    sb.traffic(1, 1, 30, 0);
    switch_to_fec({1'b1, ndr});
    sb.traffic(1, 1, 0, 0);
    cycles(400);

    sb.fec_return();
    void'(sb.regs.write(REG_SWITCH, value));
    sb.req_sent = -1;
    tag         = sb.issue(OP_WRITE, REG_SWITCH, value, 8'h0, 8'h0, 1'b1);
    wait_request_sent(2000);
    if (sb.req_sent < 0 || sb.fec_latency <= 0) begin
      sb.fail($sformatf("%s %s: request not sent, or no h2c latency measured (%0d cycles)", write, what,
                        sb.fec_latency));
      return;
    end

    // ready-low against the request's place in the h2c stream
    stall_from = -1;
    if (stall) begin
      if (sb.cycle > sb.req_sent + sb.fec_latency + lead)
        sb.fail($sformatf("%s %s: the ready-low could not start in time", write, what));
      while (sb.cycle < sb.req_sent + sb.fec_latency + lead)
        cycles(1);
      sb.codec_hold[0] = STALL_ABSORBED;
      sb.codec_hold[1] = STALL_ABSORBED;
      stall_from       = sb.cycle + 1;
    end

    // Both sources stay at line rate past the apply edge, so that no idle
    // word can be deleted there; the response then takes an idle word
    while (sb.cycle < sb.req_sent + sb.fec_latency + 120)
      cycles(1);
    collect(tag, 1, 3000, 1'b0);
    if (sb.got_q.size() == 0) begin
      sb.fail($sformatf("%s %s: no response within 3000 cycles", write, what));
      recover();
      return;
    end
    if (sb.got_q[0] != cfg_response(OP_WRITE | OP_RESPONSE, REG_SWITCH, tag, value))
      sb.fail($sformatf("%s %s: response %h", write, what, sb.got_q[0]));

    // The buffer is full after the ready-low, so a word follows ready's rise
    // unless the path is transparent by then
    last_valid = out_valid_cycle[0] > out_valid_cycle[1] ? out_valid_cycle[0] : out_valid_cycle[1];
    if (stall) begin
      rise = stall_from + STALL_ABSORBED;
      if (last_valid > rise) begin
        gap = int'(last_valid + 1 - rise);
        sb.note($sformatf("ready-low of cycles %0d to %0d ended %0d cycles before the apply edge", stall_from, rise - 1,
                          gap));
      end else if (last_valid >= stall_from - 1) begin
        spanned = 1'b1;
        sb.note($sformatf("ready-low of cycles %0d to %0d spans the apply edge, which follows cycle %0d", stall_from,
                          rise - 1, last_valid));
      end else
        sb.note($sformatf("ready-low of cycles %0d to %0d follows the apply edge", stall_from, rise - 1));
    end
    sb.fec_close();
    wait_flow(ALL, 4000);
    cycles(100);
    check_kept(what);
    check_errors(32'h0, 32'h0, what);
    sb.traffic(0, 1, 0, 0);
    sb.traffic(1, 1, 0, 0);
  endtask

  // The ready-low stops the advances, and with them the request, unless it
  // starts once the request has left its deskew FIFO. It therefore moves one
  // cycle later in each round until it has spanned the apply edge twice; the
  // rounds before end 15 to 12 cycles ahead of the apply edge.
  task automatic run_leave_fec_backlog();
    int gap;
    int closest;
    int spans;
    bit spanned;
    codec_fault_start();
    leave_after_stall(1'b1, 1'b0, 0, "with codec ready high", gap, spanned);

    closest = -1;
    spans   = 0;
    for (int lead = -STALL_LEAD; lead < 0 && spans < 2; lead++) begin
      leave_after_stall(1'b1, 1'b1, lead, $sformatf("with codec ready low from %0d cycles ahead of the request at fec_h2c_out",
                                                    -lead), gap, spanned);
      if (gap > 0 && (closest < 0 || gap < closest))
        closest = gap;
      if (spanned)
        spans++;
    end
    if (closest < 0 || closest > STALL_CLOSE)
      sb.fail($sformatf("no codec ready-low ended within %0d cycles before the apply edge (closest %0d)", STALL_CLOSE,
                        closest));
    if (spans == 0)
      sb.fail("no codec ready-low spanned the apply edge");
    fec_return_at_hdr(0, HDR_LEAD);
    fec_return_at_hdr(2, HDR_LEAD);
    settled_idles();
    final_flow();
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin : main
    sb         = new();
    core_stop  = 1'b0;
    core_quiet = 1'b0;
    core_rst_n = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    for (int n = 0; n < LANES; n++) begin
      rx_rst_n[n] = 1'b0;
      tx_rst_n[n] = 1'b0;
      rx_stop[n]  = 1'b0;
      tx_stop[n]  = 1'b0;
      tx_fast[n]  = 1'b0;
      tx_drift[n] = 0.0;
    end
    for (int d = 0; d < 2; d++) begin
      fec_in_valid[d]  = 1'b0;
      fec_in_data[d]   = '0;
      fec_out_ready[d] = 1'b1;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("trace=%h", sb.trace))
      sb.trace = 0;
    if (!$value$plusargs("period_ns=%f", core_ns))
      core_ns = 0.8888;
    lane_ns     = test == "switch_hdr" ? HDR_NS : NDR_NS;
    watchdog_ns = 60000.0;
    core_high   = high_part(core_ns);
    core_low    = low_part(core_ns);
    lane_high   = high_part(lane_ns);
    lane_low    = low_part(lane_ns);
    core_phase  = $urandom_range(999) * core_ns / 1000.0;
    sb.note($sformatf("%s: core_clk %0.4f ns, lane clocks %0.4f ns", test, core_ns, lane_ns));

    // Each run draws its own lane offsets, phases and skews, so the runs
    // together lock the aligners at many bit offsets
    repeat (7 * test.len() + test.getc(0))
      void'($urandom);
    sb.setup_lanes(test == "skew_fec" || test == "skew_transparent" || test == "fec_realign", lane_ns);
    #(0.05);
    -> clocks_go;

    case (test)
      "workload":          run_workload(1'b0);
      "workload_fec":      run_workload(1'b1);
      "training":          run_training();
      "config":            run_config();
      "switch_ndr":        run_switch(1'b0);
      "switch_hdr":        run_switch(1'b1);
      "resets":            run_resets();
      "errors":            run_errors();
      "skew_fec":          run_skew_fec();
      "skew_transparent":  run_skew_transparent();
      "fec_realign":       run_fec_realign();
      "leave_fec_backlog": run_leave_fec_backlog();
      default:             sb.fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
