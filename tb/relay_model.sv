// ============================================================================
// relay_model.sv : reference model and word helpers of the relay bench
// ============================================================================

package relay_model;

  import relay_pkg::*;

  // --------------------------------------------------------------------------
  // Word builders
  // --------------------------------------------------------------------------
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Data word: lane in bits 15:8, word index in bits 47:16, hashed payload above
  function automatic logic [127:0] data_word(input int lane, input int index, input logic [31:0] salt);
    logic [63:0] low;
    logic [63:0] high;
    low  = mix64({salt, 8'(lane), 24'(index)} ^ {32'(index), 32'd0});
    high = mix64(low ^ 64'h5A5A_0000_A5A5_0000);
    return {high, low[63:48], 32'(index), 8'(lane), HDR_DATA};
  endfunction

  function automatic bit data_decode(input logic [127:0] word, input logic [31:0] salt,
                                     output int lane, output int index);
    lane  = int'(word[15:8]);
    index = int'(word[47:16]);
    return word[7:0] == HDR_DATA && lane < LANES && index >= 0 && data_word(lane, index, salt) == word;
  endfunction

  function automatic logic [127:0] am_word();
    return {88'd0, OS_AM, OS_SYNC};
  endfunction

  function automatic logic [127:0] ts_word(input logic [7:0] kind, input logic [7:0] lane,
                                           input logic [7:0] speed, input logic [7:0] width,
                                           input logic [7:0] eq_request, input logic [7:0] eq_status,
                                           input logic [7:0] flags, input logic [31:0] reserved);
    logic [127:0] word;
    word = {8'd0, reserved, flags, eq_status, eq_request, width, speed, lane, kind, OS_SYNC};
    word[127:120] = ts_crc(word);
    return word;
  endfunction

  function automatic bit is_os(input logic [127:0] word);
    return word[31:0] == OS_SYNC;
  endfunction

  function automatic bit is_am(input logic [127:0] word);
    return is_os(word) && word[39:32] == OS_AM;
  endfunction

  function automatic bit is_ts(input logic [127:0] word);
    return is_os(word) && (word[39:32] == OS_TS1 || word[39:32] == OS_TS2);
  endfunction

  function automatic bit ts_good(input logic [127:0] word);
    return is_ts(word) && ts_crc(word) == word[127:120];
  endfunction

  function automatic bit is_cfg(input logic [127:0] word);
    return !is_os(word) && word[7:0] == HDR_CFG;
  endfunction

  function automatic bit is_idle(input logic [127:0] word);
    return !is_os(word) && word[7:0] == HDR_IDLE;
  endfunction

  // Any word of a known kind; everything else is an invalid word
  function automatic bit is_valid_kind(input logic [127:0] word);
    return is_os(word) || word[7:0] == HDR_DATA || word[7:0] == HDR_IDLE || word[7:0] == HDR_CFG;
  endfunction

  // --------------------------------------------------------------------------
  // Capability rewrite of the transparent path
  // --------------------------------------------------------------------------
  function automatic logic [127:0] ts_rewrite(input logic [127:0] word, input logic [7:0] sup_speed,
                                              input logic [7:0] sup_width, input bit ndr);
    logic [127:0] result;
    if (!ts_good(word))
      return word;
    result = word;
    result[55:48] = word[55:48] & sup_speed & (ndr ? 8'hFF : ~SPEED_NDR);
    result[63:56] = word[63:56] & sup_width;
    result[127:120] = ts_crc(result);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------
  function automatic logic [127:0] cfg_request(input logic [7:0] opcode, input logic [7:0] address,
                                               input logic [7:0] tag, input logic [31:0] data,
                                               input logic [7:0] log_start, input logic [7:0] log_count);
    return {48'd0, log_count, log_start, data, tag, address, opcode, HDR_CFG};
  endfunction

  function automatic logic [127:0] cfg_response(input logic [7:0] opcode, input logic [7:0] address,
                                                input logic [7:0] tag, input logic [31:0] data);
    return {64'd0, data, tag, address, opcode, HDR_CFG};
  endfunction

  function automatic logic [127:0] log_response(input logic [7:0] address, input logic [7:0] tag,
                                                input logic [63:0] entry, input logic [7:0] index);
    return {24'd0, index, entry, tag, address, OP_LOG_READ | OP_RESPONSE, HDR_CFG};
  endfunction

  // --------------------------------------------------------------------------
  // Training state and exchange log of one lane
  // --------------------------------------------------------------------------
  class lane_log;
    logic [2:0]  lane_id;
    logic [2:0]  state;
    logic [7:0]  ts_lane;
    logic [7:0]  ts_speed;
    logic [7:0]  ts_width;
    logic [7:0]  ts_eq;
    logic [39:0] entry   [256];
    longint      written [256];
    int          order   [256];
    int          epoch_of[256];
    bit          known   [256];
    int          pointer;
    bit          wrapped;
    int          total;
    int          epoch;

    function new(input int lane);
      lane_id = 3'(lane);
      for (int a = 0; a < 256; a++) begin
        entry[a]    = '0;
        written[a]  = -1;
        order[a]    = 0;
        epoch_of[a] = 0;
        known[a]    = 0;
      end
      epoch = 0;
      core_reset();
    endfunction

    // SRAM contents survive a core reset
    function void core_reset();
      state    = TRAIN_DOWN;
      ts_lane  = '0;
      ts_speed = '0;
      ts_width = '0;
      ts_eq    = '0;
      pointer  = 0;
      wrapped  = 0;
      total    = 0;
      epoch++;
    endfunction

    function void put(input logic [1:0] event_code, input longint cycle);
      entry[pointer]    = {ts_lane, ts_eq, ts_width, ts_speed, lane_id, event_code, state};
      written[pointer]  = cycle;
      order[pointer]    = total;
      epoch_of[pointer] = epoch;
      known[pointer]    = 1;
      total++;
      if (pointer == 255)
        wrapped = 1;
      pointer = (pointer + 1) % 256;
    endfunction

    // After scan shift the SRAM holds unknown words
    function void forget();
      for (int a = 0; a < 256; a++)
        known[a] = 0;
    endfunction

    function void set_state(input logic [2:0] next, input longint cycle);
      if (next != state) begin
        state = next;
        put(2'd1, cycle);
      end
    endfunction

    // One word as the parser takes it from the receive buffer
    function void word(input logic [127:0] value, input longint cycle);
      logic [2:0] next;
      bit         moved;
      bit         fields;
      if (ts_good(value)) begin
        next   = value[39:32] == OS_TS1 ? TRAIN_TS1 : TRAIN_TS2;
        fields = {value[47:40], value[55:48], value[63:56], value[71:64]}
                 != {ts_lane, ts_speed, ts_width, ts_eq};
        moved  = next != state;
        ts_lane  = value[47:40];
        ts_speed = value[55:48];
        ts_width = value[63:56];
        ts_eq    = value[71:64];
        state    = next;
        if (moved || fields)
          put({fields, moved}, cycle);
      end else if (!is_os(value) && state == TRAIN_TS2) begin
        set_state(TRAIN_ACTIVE, cycle);
      end
    endfunction

    function logic [31:0] lane_register();
      return {15'd0, wrapped, 8'(pointer), 5'd0, state};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  class register_file;
    logic [1:0]  switch_value;
    logic [7:0]  sup_speed;
    logic [7:0]  sup_width;
    logic [25:0] errors;
    logic [15:0] drops;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      switch_value = SWITCH_RESET;
      sup_speed    = SUP_SPEED_RESET;
      sup_width    = SUP_WIDTH_RESET;
      errors       = '0;
      drops        = '0;
    endfunction

    function void count_drop();
      if (drops != 16'hFFFF)
        drops++;
    endfunction

    // Mapped registers that a write changes; others keep their value
    function logic [31:0] write(input logic [7:0] address, input logic [31:0] data);
      case (address)
        REG_SWITCH:    switch_value = data[1:0];
        REG_SUP_SPEED: sup_speed    = data[7:0];
        REG_SUP_WIDTH: sup_width    = data[7:0];
        REG_ERRORS:    errors       = errors & ~data[25:0];
        default: ;
      endcase
      return read_static(address);
    endfunction

    function logic [31:0] read_static(input logic [7:0] address);
      case (address)
        REG_ID:        return ID_VALUE;
        REG_SWITCH:    return {30'd0, switch_value};
        REG_SUP_SPEED: return {24'd0, sup_speed};
        REG_SUP_WIDTH: return {24'd0, sup_width};
        REG_ERRORS:    return {6'd0, errors};
        REG_CFG_DROPS: return {16'd0, drops};
        default:       return '0;
      endcase
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard: far-end sources, expected transmit streams, FEC port words,
  // codec stand-in, configuration bookkeeping
  // --------------------------------------------------------------------------
  class scoreboard;

    localparam int NEVER    = 32'h7FFF_FFFF;
    localparam int TRACK    = 0;
    localparam int RESYNC   = 1;
    localparam int RING     = 1024;
    localparam int AM_EVERY = 64;

    // Words of one column leave the lanes of a settled transmit group
    // within this many word times of each other
    localparam real COLUMN_SKEW = 3.0;

    // A lane back from its own transmit reset rejoins its group within this
    // many cycles of the reset's start
    localparam int  REJOIN_CYCLES = 400;

    // run state
    int           trace;
    int           fails;
    int           shown;
    longint       cycle;
    longint       reset_cycle;
    bit           checking;
    logic [31:0]  salt;
    register_file regs;
    lane_log      logs [LANES];

    // far-end sources
    logic [WORD_BITS-1:0] src           [LANES][$];
    logic [WORD_BITS-1:0] ts_q          [LANES][$];
    logic [WORD_BITS-1:0] req_q         [$];
    int                   req_next;
    int                   req_gap;
    int                   lane_index    [LANES];
    int                   pause_words   [LANES];
    int                   skew_words    [LANES];
    int                   skip_words    [LANES];
    int                   bit_offset    [LANES];
    logic [WORD_BITS-1:0] last_word     [LANES];
    bit                   override_on   [LANES];
    logic [WORD_BITS-1:0] override_word [LANES];
    int                   group_mode    [2];
    int                   idle_all_pct  [2];
    int                   idle_lane_pct [2];
    int                   quiet_depth;
    int                   quiet_saved;
    real                  rx_phase      [LANES];
    real                  tx_phase      [LANES];
    real                  word_ns;
    int                   sweep_left    [LANES];
    longint               sent_cycle    [RING];
    longint               req_sent;

    // transmit checking
    int                   fec_from      [2];
    int                   fec_until     [2];
    int                   past_from     [2][$];
    int                   past_until    [2][$];
    bit                   fec_closing   [2];
    bit                   tx_codec_jump [LANES];
    int                   tx_pos        [LANES];
    int                   tx_mode       [LANES];
    bit                   tx_lenient    [LANES];
    bit                   tx_garbage    [LANES];
    bit                   tx_marker     [LANES];
    bit                   tx_jump_due   [LANES];
    longint               tx_deadline   [LANES];
    longint               tx_slot       [LANES];
    int                   tx_matched    [LANES];
    int                   tx_restarts   [LANES];
    int                   tx_reset_age  [LANES];
    logic [WORD_BITS-1:0] tx_held       [LANES][$];
    longint               tx_held_slot  [LANES][$];
    longint               tx_held_cycle [LANES][$];
    int                   window_left   [LANES];
    int                   window_words  [LANES];
    bit                   window_now    [LANES];
    int                   ring_index    [LANES][RING];
    longint               ring_slot     [LANES][RING];
    realtime              ring_time     [LANES][RING];
    realtime              slot_time     [LANES][RING];
    longint               slot_ref      [LANES];
    bit                   slot_ref_ok   [2];
    int                   slot_ref_word [2];
    bit                   slot_on       [2];
    int                   slot_fails    [2];
    int                   spread_fails  [2];
    real                  spread_peak   [2];
    bit                   column_watch  [2];
    real                  column_peak   [2];
    int                   column_fails  [2];
    bit                   column_known  [2];
    realtime              column_time   [LANES];
    int                   realigns      [2];
    longint               rejoin_until  [2];
    bit [3:0]             rejoin_lanes  [2];
    int                   tx_idles      [LANES];

    // configuration
    logic [7:0]           next_tag;
    bit                   outstanding   [256];
    logic [WORD_BITS-1:0] resp_q        [$];
    logic [WORD_BITS-1:0] got_q         [$];
    logic [7:0]           pend_tag      [$];
    logic [WORD_BITS-1:0] pend_expect   [$];
    logic [WORD_BITS-1:0] pend_mask     [$];
    string                pend_what     [$];

    // FEC ports and codec stand-in, direction 0 h2c, 1 c2h
    int                   fec_pos       [2];
    int                   fec_mode      [2];
    bit                   fec_first     [2];
    bit                   fec_lenient   [2];
    bit                   fec_moved     [2];
    bit                   fec_allowed   [2];
    bit                   fec_jump_due  [2];
    int                   fec_restarts  [2];
    int                   fec_words     [2];
    longint               fec_deadline  [2];
    logic [FEC_BITS-1:0]  fec_held      [2][$];
    longint               fec_held_cycle[2][$];
    logic [FEC_BITS-1:0]  codec_q       [2][$];
    longint               codec_due     [2][$];
    int                   codec_latency [2];
    int                   stall_pct     [2];
    int                   codec_hold    [2];
    bit                   codec_holdback[2];
    int                   codec_peak    [2];
    int                   codec_index   [2][$];
    int                   codec_returned[2];
    int                   codec_upto    [2];
    int                   fec_latency;
    bit                   load_watch;
    int                   load_backlog  [2];

    function new();
      fails       = 0;
      shown       = 0;
      trace       = 0;
      cycle       = 0;
      reset_cycle = 0;
      checking    = 1;
      salt        = $urandom;
      regs        = new();
      for (int n = 0; n < LANES; n++) begin
        logs[n]          = new(n);
        rx_phase[n]      = 0.0;
        tx_phase[n]      = 0.0;
        lane_index[n]    = 0;
        pause_words[n]   = 0;
        skip_words[n]    = 0;
        bit_offset[n]    = 0;
        last_word[n]     = IDLE_WORD;
        override_on[n]   = 0;
        override_word[n] = IDLE_WORD;
        tx_pos[n]        = -1;
        tx_mode[n]       = RESYNC;
        tx_lenient[n]    = 0;
        tx_garbage[n]    = 0;
        tx_marker[n]     = 1;
        tx_jump_due[n]   = 0;
        tx_codec_jump[n] = 0;
        tx_deadline[n]   = 0;
        tx_slot[n]       = 0;
        tx_matched[n]    = 0;
        tx_restarts[n]   = 0;
        tx_reset_age[n]  = 0;
        window_left[n]   = 0;
        window_words[n]  = 0;
        window_now[n]    = 0;
        slot_ref[n]      = 0;
        sweep_left[n]    = 0;
        for (int r = 0; r < RING; r++) begin
          ring_index[n][r] = -1;
          ring_slot[n][r]  = 0;
          ring_time[n][r]  = 0.0;
          slot_time[n][r]  = 0.0;
        end
      end
      for (int g = 0; g < 2; g++) begin
        group_mode[g]    = 1;
        idle_all_pct[g]  = 0;
        idle_lane_pct[g] = 0;
        slot_on[g]       = 1;
        slot_ref_ok[g]   = 0;
        slot_fails[g]    = 0;
        spread_fails[g]  = 0;
        spread_peak[g]   = 0.0;
        column_watch[g]  = 0;
        column_peak[g]   = 0.0;
        column_fails[g]  = 0;
        column_known[g]  = 0;
        realigns[g]      = 0;
        rejoin_until[g]  = 0;
        rejoin_lanes[g]  = '0;
        fec_from[g]      = NEVER;
        fec_until[g]     = NEVER;
        fec_closing[g]   = 0;
        codec_holdback[g] = 0;
        codec_peak[g]    = 0;
        codec_returned[g] = -1;
        codec_upto[g]     = -1;
        fec_pos[g]       = -1;
        fec_mode[g]      = RESYNC;
        fec_first[g]     = 1;
        fec_lenient[g]   = 0;
        fec_moved[g]     = 0;
        fec_allowed[g]   = 0;
        fec_jump_due[g]  = 0;
        fec_restarts[g]  = 0;
        fec_words[g]     = 0;
        fec_deadline[g]  = 0;
        codec_latency[g] = 12;
        stall_pct[g]     = 0;
        codec_hold[g]    = 0;
      end
      req_next    = 0;
      req_gap     = 8;
      quiet_depth = 0;
      quiet_saved = 0;
      next_tag = 8'h00;
      req_sent    = -1;
      fec_latency = 0;
      load_watch  = 0;
      for (int n = 0; n < LANES; n++) begin
        tx_idles[n]    = 0;
        column_time[n] = 0.0;
      end
      for (int r = 0; r < RING; r++)
        sent_cycle[r] = -1;
      for (int t = 0; t < 256; t++)
        outstanding[t] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    function void summary();
      for (int g = 0; g < 2; g++) begin
        if (slot_fails[g] > 3)
          note($sformatf("transmit group %0d: %0d slot position failures in all", g, slot_fails[g]));
        if (spread_fails[g] > 3)
          note($sformatf("transmit group %0d: %0d lane spread failures in all", g, spread_fails[g]));
        note($sformatf("transmit group %0d: words left the four lanes at most %0.2f words apart", g, spread_peak[g]));
        if (realigns[g] > 0)
          note($sformatf("transmit group %0d: %0d realignments of single lanes", g, realigns[g]));
      end
    endfunction

    // Failures counted without a message do not use up the messages
    function void fail(input string text);
      fails++;
      if (shown < 40) begin
        shown++;
        $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
      end
    endfunction

    function void note(input string text);
      $display("%0.3f ns: %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Far-end sources
    // ------------------------------------------------------------------------
    // One word index serves all four lanes of a group, so an AM lands on the
    // same index everywhere
    function void generate_upto(input int g, input int last);
      int                   index;
      int                   n;
      bit                   all_idle;
      logic [WORD_BITS-1:0] word;
      while (src[4 * g].size() <= last) begin
        index    = src[4 * g].size();
        all_idle = $urandom_range(99) < idle_all_pct[g];
        for (int k = 0; k < 4; k++) begin
          n = 4 * g + k;
          if (index % AM_EVERY == 0)
            word = am_word();
          else if (n == 0 && req_q.size() > 0 && index >= req_next) begin
            word     = req_q.pop_front();
            req_next = index + req_gap;
          end else if (ts_q[n].size() > 0)
            word = ts_q[n].pop_front();
          else if (all_idle || group_mode[g] == 0 || $urandom_range(99) < idle_lane_pct[g])
            word = IDLE_WORD;
          else
            word = data_word(n, index, salt);
          src[n].push_back(word);
        end
      end
    endfunction

    // Next PHY word of lane n: the stream at a bit offset, with lane skew made
    // of leading idle words
    function logic [WORD_BITS-1:0] phy_word(input int n);
      logic [WORD_BITS-1:0]   word;
      logic [2*WORD_BITS-1:0] pair;
      if (pause_words[n] > 0) begin
        word = IDLE_WORD;
        pause_words[n]--;
      end else begin
        if (sweep_left[n] > 0 && lane_index[n] % AM_EVERY == AM_EVERY - 8)
          sweep_slip(n);
        generate_upto(n / 4, lane_index[n]);
        word = src[n][lane_index[n]];
        logs[n].word(word, cycle - reset_cycle);
        if (n == 0) begin
          sent_cycle[lane_index[n] % RING] = cycle;
          if (is_cfg(word))
            req_sent = cycle;
        end
        lane_index[n] += 1 + skip_words[n];
        skip_words[n] = 0;
      end
      if (override_on[n]) begin
        word           = override_word[n];
        override_on[n] = 0;
      end
      pair         = {word, last_word[n]} >> bit_offset[n];
      last_word[n] = word;
      return pair[WORD_BITS-1:0];
    endfunction

    // Every lane of group g as late as the latest one. In the FEC path the
    // group sends words of mixed index until it realigns at the next marker.
    function void level_skew(input int g);
      int latest;
      latest = 0;
      for (int k = 0; k < 4; k++)
        if (skew_words[4 * g + k] > latest)
          latest = skew_words[4 * g + k];
      for (int k = 0; k < 4; k++) begin
        pause_words[4 * g + k] += latest - skew_words[4 * g + k];
        skew_words[4 * g + k]   = latest;
      end
      fec_moved[g] = fec_allowed[g];
    endfunction

    function void traffic(input int g, input int mode, input int idle_all, input int idle_lane);
      group_mode[g]    = mode;
      idle_all_pct[g]  = idle_all;
      idle_lane_pct[g] = idle_lane;
    endfunction

    // ------------------------------------------------------------------------
    // Bit offset sweep
    // ------------------------------------------------------------------------
    // Each source lane moves two bits along eight words ahead of every AM. The
    // aligner loses lock and relocks at that AM, so each step leaves two log
    // entries (down, locked), and a step whose offset the aligner cannot take
    // leaves none.
    function void sweep(input int steps);
      for (int n = 0; n < LANES; n++)
        sweep_left[n] = steps;
    endfunction

    function void sweep_slip(input int n);
      bit_offset[n] = (bit_offset[n] + 2) % WORD_BITS;
      sweep_left[n]--;
      logs[n].set_state(TRAIN_DOWN, -1);
      logs[n].set_state(TRAIN_LOCKED, -1);
    endfunction

    function bit sweeping();
      for (int n = 0; n < LANES; n++)
        if (sweep_left[n] > 0)
          return 1;
      return 0;
    endfunction

    // Responses replace idle words of lane 4's stream, so the cable sources
    // send mostly idle words while requests are answered
    function void cfg_quiet(input bit on);
      if (on) begin
        if (quiet_depth == 0) begin
          quiet_saved     = idle_all_pct[1];
          idle_all_pct[1] = 80;
        end
        quiet_depth++;
      end else begin
        quiet_depth--;
        if (quiet_depth == 0)
          idle_all_pct[1] = quiet_saved;
      end
    endfunction

    function void train(input int n, input logic [7:0] speed, input logic [7:0] width,
                        input logic [7:0] eq, input int ts1, input int ts2);
      for (int i = 0; i < ts1; i++)
        ts_q[n].push_back(ts_word(OS_TS1, 8'(n % 4), speed, width, eq, 8'h00, 8'h11, $urandom));
      for (int i = 0; i < ts2; i++)
        ts_q[n].push_back(ts_word(OS_TS2, 8'(n % 4), speed, width, eq + 8'd1, 8'h80 | eq, 8'h22, $urandom));
    endfunction

    function void bad_ts(input int n, input int count);
      logic [WORD_BITS-1:0] word;
      for (int i = 0; i < count; i++) begin
        word           = ts_word(OS_TS1, 8'(n % 4), 8'hFF, 8'hFF, 8'h77, 8'h00, 8'h33, $urandom);
        word[127:120] ^= 8'h5A;
        ts_q[n].push_back(word);
      end
    endfunction

    function bit sending(input int mask);
      if (req_q.size() > 0)
        return 1;
      for (int n = 0; n < LANES; n++)
        if (mask[n] && ts_q[n].size() > 0)
          return 1;
      return 0;
    endfunction

    function void setup_lanes(input bit widest, input real lane_ns);
      word_ns = lane_ns;
      for (int n = 0; n < LANES; n++) begin
        rx_phase[n]    = $urandom_range(999) * lane_ns / 1000.0;
        tx_phase[n]    = $urandom_range(999) * lane_ns / 1000.0;
        bit_offset[n]  = $urandom_range(126);
        pause_words[n] = $urandom_range(8);
      end
      // Largest stated skew: first and last lane of a group exactly
      // DESKEW_DEPTH words apart, at one phase and bit offset
      if (widest)
        for (int g = 0; g < 2; g++) begin
          pause_words[4 * g]     = 0;
          pause_words[4 * g + 1] = $urandom_range(DESKEW_DEPTH - 1, 1);
          pause_words[4 * g + 2] = $urandom_range(DESKEW_DEPTH - 1, 1);
          pause_words[4 * g + 3] = DESKEW_DEPTH;
          rx_phase[4 * g + 3]    = rx_phase[4 * g];
          bit_offset[4 * g + 3]  = bit_offset[4 * g];
        end
      for (int n = 0; n < LANES; n++)
        skew_words[n] = pause_words[n];
      for (int n = 0; n < LANES; n++)
        note($sformatf("lane %0d: %0d words of skew, bit offset %0d, rx phase %0.3f ns, tx phase %0.3f ns",
                       n, pause_words[n], bit_offset[n], rx_phase[n], tx_phase[n]));
    endfunction

    // ------------------------------------------------------------------------
    // Expected transmit streams
    // ------------------------------------------------------------------------
    static function int partner(input int lane);
      return lane ^ 4;
    endfunction

    // Word j of group g went to the codec
    function bit in_fec(input int g, input int j);
      if (j >= fec_from[g] && j < fec_until[g])
        return 1;
      foreach (past_from[g][i])
        if (j >= past_from[g][i] && j < past_until[g][i])
          return 1;
      return 0;
    endfunction

    // Word j of source lane n as its partner must send it
    function logic [WORD_BITS-1:0] expect_word(input int n, input int j);
      logic [WORD_BITS-1:0] word;
      word = src[n][j];
      if (!in_fec(n / 4, j)) begin
        if (n == 0 && is_cfg(word))
          return IDLE_WORD;
        if (ts_good(word))
          return ts_rewrite(word, regs.sup_speed, regs.sup_width, regs.switch_value[0]);
      end
      return word;
    endfunction

    function int next_expected(input int n, input int after);
      int j;
      j = after + 1;
      while (j < src[n].size() && expect_word(n, j) == IDLE_WORD)
        j++;
      return j;
    endfunction

    function int previous_expected(input int n, input int limit);
      int j;
      j = limit - 1;
      while (j >= 0 && expect_word(n, j) == IDLE_WORD)
        j--;
      return j;
    endfunction

    // Idle words are added or dropped on all four lanes of a group, so a
    // word index leaves every lane of the group at the same slot distance
    // from a common reference word. The one exception is a realignment.
    function void slot_restart(input int g);
      slot_ref_ok[g]  = 0;
      column_known[g] = 0;
    endfunction

    function void slot_report(input int m, input int j, input longint slot);
      int     g;
      int     r;
      longint distance;
      g = m / 4;
      r = j % RING;
      ring_index[m][r] = j;
      ring_slot[m][r]  = slot;
      ring_time[m][r]  = slot_time[m][slot % RING];
      if (!slot_on[g])
        return;
      for (int k = 0; k < 4; k++)
        if (ring_index[4 * g + k][r] != j)
          return;
      spread_check(g, j);
      if (!slot_ref_ok[g]) begin
        slot_reference(g, r, j);
        return;
      end
      distance = ring_slot[4 * g][r] - slot_ref[4 * g];
      for (int k = 1; k < 4; k++)
        if (ring_slot[4 * g + k][r] - slot_ref[4 * g + k] != distance) begin
          if (realigned(g, r)) begin
            realigns[g]++;
            slot_reference(g, r, j);
            return;
          end
          slot_fails[g]++;
          if (slot_fails[g] <= 3)
            fail($sformatf("transmit group %0d: word %0d left lane %0d %0d slots after word %0d, lane %0d %0d slots",
                           g, j, 4 * g, distance, slot_ref_word[g], 4 * g + k, ring_slot[4 * g + k][r] - slot_ref[4 * g + k]));
          else
            fails++;
          slot_ref_ok[g] = 0;
          return;
        end
      for (int k = 0; k < 4; k++)
        column_time[4 * g + k] = ring_time[4 * g + k][r];
      column_known[g] = 1;
    endfunction

    function void slot_reference(input int g, input int r, input int j);
      for (int k = 0; k < 4; k++) begin
        slot_ref[4 * g + k]    = ring_slot[4 * g + k][r];
        column_time[4 * g + k] = ring_time[4 * g + k][r];
      end
      slot_ref_ok[g]   = 1;
      slot_ref_word[g] = j;
      column_known[g]  = 1;
    endfunction

    // A realignment writes idle words only to lanes whose fill is at least
    // two words below the group's deepest lane, and never to a lane that
    // restarted. Each such lane then takes up to a few more slots than the
    // others between two columns. It happens only after a lane's transmit
    // restart, until rejoin_until.
    function bit realigned(input int g, input int r);
      longint  gained [4];
      longint  least;
      if (!column_known[g])
        return 0;
      // Only a lane's restart opens a realignment; in steady operation a
      // passing spread of the fills moves no lane out of step
      if (cycle > rejoin_until[g])
        return 0;
      least = 0;
      for (int k = 0; k < 4; k++) begin
        gained[k] = ring_slot[4 * g + k][r] - slot_ref[4 * g + k];
        if (k == 0 || gained[k] < least)
          least = gained[k];
      end
      for (int k = 0; k < 4; k++)
        if (gained[k] != least && (rejoin_lanes[g][k] || gained[k] - least > 3))
          return 0;
      return 1;
    endfunction

    // The four lanes of a group are written on the same cycles and each
    // starts from the prefill, so their fills differ by at most the span
    // from the low to the high mark plus about 1.5 words of clock crossing
    // each. A lane that skips its prefill sends about 8 words early. While a
    // column watch is open the group must also be settled, its columns
    // within COLUMN_SKEW word times.
    function void spread_check(input int g, input int j);
      int      r;
      realtime earliest;
      realtime latest;
      real     spread;
      r        = j % RING;
      earliest = ring_time[4 * g][r];
      latest   = earliest;
      for (int k = 1; k < 4; k++) begin
        if (ring_time[4 * g + k][r] < earliest)
          earliest = ring_time[4 * g + k][r];
        if (ring_time[4 * g + k][r] > latest)
          latest = ring_time[4 * g + k][r];
      end
      spread = (latest - earliest) / word_ns;
      if (spread > spread_peak[g])
        spread_peak[g] = spread;
      if (spread > TX_HIGH_MARK - TX_LOW_MARK + 3) begin
        spread_fails[g]++;
        if (spread_fails[g] <= 3)
          fail($sformatf("transmit group %0d: word %0d left its four lanes %0.2f words apart, more than %0d",
                         g, j, spread, TX_HIGH_MARK - TX_LOW_MARK + 3));
        else
          fails++;
      end
      if (!column_watch[g])
        return;
      if (spread > column_peak[g])
        column_peak[g] = spread;
      if (spread > COLUMN_SKEW) begin
        column_fails[g]++;
        if (column_fails[g] <= 3)
          fail($sformatf("transmit group %0d: word %0d left its four lanes %0.2f words apart in a settled group, more than %0.1f",
                         g, j, spread, COLUMN_SKEW));
        else
          fails++;
      end
    endfunction

    function void accept(input int m, input int j, input longint slot);
      tx_pos[m] = j;
      tx_matched[m]++;
      if (window_now[m])
        window_words[m]++;
      slot_report(m, j, slot);
    endfunction

    function void clear_held(input int m);
      tx_held[m].delete();
      tx_held_slot[m].delete();
      tx_held_cycle[m].delete();
    endfunction

    function void hold_word(input int m, input logic [WORD_BITS-1:0] word);
      tx_held[m].push_back(word);
      tx_held_slot[m].push_back(tx_slot[m]);
      tx_held_cycle[m].push_back(cycle);
    endfunction

    // Words of lane n lost between words last and first at a change to the
    // transparent path. Every word that went to the codec counts, idle or
    // not, except idle words that the codec had returned by the change: they
    // were sent, unseen among the idle words. Behind it only the other words
    // count, because idle words after the apply edge may be deleted and a
    // request on lane 0 becomes an idle word there.
    function int codec_loss(input int n, input int last, input int first);
      int g;
      int lost;
      g    = n / 4;
      lost = 0;
      for (int j = last + 1; j < first; j++)
        if ((in_fec(g, j) && j <= fec_pos[g] && !(j <= codec_upto[g] && src[n][j] == IDLE_WORD))
            || (src[n][j] != IDLE_WORD && !(n == 0 && is_cfg(src[n][j]))))
          lost++;
      return lost;
    endfunction

    // Place the held words and data word s after a loss or at the start
    function void resync_at(input int m, input int n, input int s);
      int j;
      int k;
      int first;
      int rest;
      int lost;
      bit continued;
      bit placed;
      first = s;
      j     = s;
      k     = tx_held[m].size() - 1;
      while (k >= 0) begin
        j = previous_expected(n, j);
        if (j < 0 || j <= tx_pos[m] || expect_word(n, j) != tx_held[m][k])
          break;
        first = j;
        k--;
      end
      // held words the walk back could not place may continue the old stream
      rest = k + 1;
      if (k >= 0) begin
        placed = 1;
        j      = tx_pos[m];
        for (int i = 0; i <= k && placed; i++) begin
          j = next_expected(n, j);
          if (j >= first || expect_word(n, j) != tx_held[m][i])
            placed = 0;
        end
        if (placed) begin
          j = tx_pos[m];
          for (int i = 0; i <= k; i++) begin
            j = next_expected(n, j);
            went_on(m, n, j, tx_held_cycle[m][i]);
            accept(m, j, tx_held_slot[m][i]);
          end
          k = -1;
        end
      end
      if (k >= 0 && !tx_garbage[m] && !tx_lenient[m])
        fail($sformatf("lane %0d transmit: %0d words ahead of word %0d of lane %0d are not in its stream (last %h)",
                       m, k + 1, s, n, tx_held[m][k]));
      continued = first == next_expected(n, tx_pos[m]);
      if (continued)
        went_on(m, n, first, rest < tx_held[m].size() ? tx_held_cycle[m][rest] : cycle);
      else begin
        if (tx_marker[m] && !tx_lenient[m] && !(first % AM_EVERY == 0 && is_am(src[n][first])))
          fail($sformatf("lane %0d transmit: stream of lane %0d resumed at word %0d (after %0d), not at a marker",
                         m, n, first, tx_pos[m]));
        lost = tx_codec_jump[m] ? codec_loss(n, tx_pos[m], first) : 0;
        if (lost > codec_peak[n / 4] + FEC_OUT_ENTRIES)
          fail($sformatf("lane %0d transmit: %0d words lost at the change to the transparent path, more than CODEC_WORDS + FEC_OUT_ENTRIES (%0d + %0d)",
                         m, lost, codec_peak[n / 4], FEC_OUT_ENTRIES));
        tx_codec_jump[m] = 0;
        tx_restarts[m]++;
        tx_jump_due[m] = 0;
        tx_garbage[m]  = 0;
        tx_deadline[m] = 0;
        slot_restart(m / 4);
        if (!tx_lenient[m] && !tx_jump_due[4 * (m / 4)] && !tx_jump_due[4 * (m / 4) + 1]
            && !tx_jump_due[4 * (m / 4) + 2] && !tx_jump_due[4 * (m / 4) + 3])
          slot_on[m / 4] = 1;
      end
      j = first;
      for (int i = rest; i < tx_held[m].size(); i++) begin
        accept(m, j, tx_held_slot[m][i]);
        j = next_expected(n, j);
      end
      accept(m, s, tx_slot[m]);
      clear_held(m);
      tx_mode[m] = TRACK;
      if (!tx_jump_due[m])
        tx_garbage[m] = 0;
    endfunction

    // Words that continue the stream where a restart at a marker is due
    function void went_on(input int m, input int n, input int j, input longint sent);
      if (tx_jump_due[m] && tx_deadline[m] != 0 && sent > tx_deadline[m]) begin
        fail($sformatf("lane %0d transmit: stream of lane %0d went on at word %0d; the release was due to be cancelled and regained at a marker",
                       m, n, j));
        tx_jump_due[m] = 0;
        tx_deadline[m] = 0;
      end
    endfunction

    function void tx_word(input int m, input logic [WORD_BITS-1:0] word);
      int n;
      int j;
      int lane;
      int index;
      n = partner(m);
      if (tx_mode[m] == TRACK) begin
        // An AM may open a restart as well as continue, so it waits for the
        // data word behind it
        if ((tx_lenient[m] || tx_jump_due[m]) && is_am(word)) begin
          tx_mode[m] = RESYNC;
          clear_held(m);
          hold_word(m, word);
          return;
        end
        j = next_expected(n, tx_pos[m]);
        if (j < src[n].size() && expect_word(n, j) == word) begin
          went_on(m, n, j, cycle);
          accept(m, j, tx_slot[m]);
          return;
        end
        if (!tx_lenient[m] && !tx_jump_due[m]) begin
          fail($sformatf("lane %0d transmit: expected word %0d of lane %0d %h, got %h",
                         m, j, n, j < src[n].size() ? expect_word(n, j) : 128'bx, word));
          tx_garbage[m] = 1;
          tx_marker[m]  = 0;
        end
        tx_mode[m] = RESYNC;
        clear_held(m);
      end

      if (data_decode(word, salt, lane, index) && lane == n && index < src[n].size()
          && src[n][index] == word && index > tx_pos[m])
        resync_at(m, n, index);
      else if (is_os(word) || is_cfg(word)) begin
        hold_word(m, word);
        if (tx_held[m].size() > 400) begin
          fail($sformatf("lane %0d transmit: no data word of lane %0d in 400 words", m, n));
          clear_held(m);
        end
      end else begin
        if (!tx_garbage[m] && !tx_lenient[m])
          fail($sformatf("lane %0d transmit: word %h is not from lane %0d (last placed word %0d)", m, word, n, tx_pos[m]));
        clear_held(m);
      end
    endfunction

    function void take_response(input logic [WORD_BITS-1:0] word);
      if (!outstanding[word[31:24]])
        fail($sformatf("lane 0 transmit: response %h answers no open request", word));
      else if (fec_from[1] != NEVER && fec_until[1] == NEVER && !fec_closing[1] && tx_pos[0] >= fec_from[1])
        fail($sformatf("lane 0 transmit: response %h sent inside the FEC stream", word));
      resp_q.push_back(word);
    endfunction

    // One tx_clk sample of phy_tx_data of lane m
    function void tx_sample(input int m, input logic [WORD_BITS-1:0] word, input bit in_reset);
      if (!checking)
        return;
      if (in_reset) begin
        tx_reset_age[m]++;
        if (tx_reset_age[m] == 6 && word != IDLE_WORD)
          fail($sformatf("lane %0d transmit: %h during the transmit reset, expected IDLE_WORD", m, word));
        return;
      end
      tx_reset_age[m] = 0;
      tx_slot[m]++;
      slot_time[m][tx_slot[m] % RING] = $realtime;
      if (trace[m])
        note($sformatf("trace lane %0d slot %0d: %h mode %0d pos %0d due %0d", m, tx_slot[m], word, tx_mode[m],
                       tx_pos[m], tx_jump_due[m]));
      window_now[m] = window_left[m] > 0;
      if (window_now[m])
        window_left[m]--;
      if (word == IDLE_WORD) begin
        tx_idles[m]++;
        return;
      end
      if (m == 0 && is_cfg(word)) begin
        take_response(word);
        return;
      end
      tx_word(m, word);
    endfunction

    // ------------------------------------------------------------------------
    // Checker states around events
    // ------------------------------------------------------------------------
    // Receive group g disturbed: the partner lanes restart at a marker
    function void restart_group(input int g, input int garbage_lane, input int deadline);
      int m;
      for (int k = 0; k < 4; k++) begin
        m = 4 * (1 - g) + k;
        tx_jump_due[m] = 1;
        tx_marker[m]   = 1;
        tx_garbage[m]  = partner(m) == garbage_lane;
        tx_deadline[m] = deadline > 0 ? cycle + deadline : 0;
      end
      slot_on[1 - g] = 0;
      if (fec_allowed[g] && !fec_first[g]) begin
        fec_jump_due[g] = 1;
        fec_deadline[g] = deadline > 0 ? cycle + deadline : 0;
      end
    endfunction

    // Transmit side of lane m disturbed: words may be lost, no marker needed,
    // and the group realigns
    function void tx_skip(input int m);
      tx_mode[m]          = RESYNC;
      tx_marker[m]        = 0;
      tx_garbage[m]       = 0;
      tx_jump_due[m]      = 0;
      tx_deadline[m]      = 0;
      if (cycle > rejoin_until[m / 4])
        rejoin_lanes[m / 4] = '0;
      rejoin_lanes[m / 4][m % 4] = 1'b1;
      rejoin_until[m / 4] = cycle + REJOIN_CYCLES;
      clear_held(m);
      slot_restart(m / 4);
    endfunction

    // While a group is made to fail on purpose its transmit lanes take any
    // loss or stray word; slot positions go unchecked
    function void lenient_group(input int g, input bit on);
      for (int k = 0; k < 4; k++)
        tx_lenient[4 * g + k] = on;
      slot_restart(g);
      slot_on[g] = !on;
    endfunction

    // Core reset: every stream restarts at a marker in the transparent path
    function void core_reset();
      for (int n = 0; n < LANES; n++)
        logs[n].core_reset();
      regs.core_reset();
      for (int m = 0; m < LANES; m++) begin
        tx_mode[m]       = RESYNC;
        tx_marker[m]     = 1;
        tx_garbage[m]    = 0;
        tx_lenient[m]    = 0;
        tx_jump_due[m]   = 1;
        tx_codec_jump[m] = 0;
        tx_deadline[m]   = cycle + 30;
        clear_held(m);
      end
      for (int g = 0; g < 2; g++) begin
        if (fec_until[g] == NEVER)
          fec_until[g] = src[4 * g].size();
        fec_closing[g]  = 0;
        fec_allowed[g]  = 0;
        fec_first[g]    = 1;
        fec_mode[g]     = RESYNC;
        fec_lenient[g]  = 0;
        fec_moved[g]    = 0;
        fec_jump_due[g] = 0;
        fec_deadline[g] = 0;
        fec_clear(g);
        slot_restart(g);
        slot_on[g] = 0;
      end
    endfunction

    function void forget_requests();
      for (int t = 0; t < 256; t++)
        outstanding[t] = 0;
      resp_q.delete();
    endfunction

    function void lock_all();
      for (int n = 0; n < LANES; n++)
        logs[n].set_state(TRAIN_LOCKED, -1);
    endfunction

    function bit flowing(input int m, input int start);
      return tx_mode[m] == TRACK && !tx_jump_due[m] && tx_matched[m] >= start + 24;
    endfunction

    // ------------------------------------------------------------------------
    // FEC ports
    // ------------------------------------------------------------------------
    // Direction d carries source group d: h2c the host lanes, c2h the cable lanes
    function logic [FEC_BITS-1:0] fec_expect(input int d, input int j);
      return {src[4 * d + 3][j], src[4 * d + 2][j], src[4 * d + 1][j], src[4 * d][j]};
    endfunction

    static function string fec_name(input int d);
      return d == 0 ? "h2c" : "c2h";
    endfunction

    function void fec_clear(input int d);
      fec_held[d].delete();
      fec_held_cycle[d].delete();
    endfunction

    // Change to the transparent path: every transmit lane loses the words
    // inside the codec and its output buffer, once
    function void fec_return();
      for (int m = 0; m < LANES; m++) begin
        tx_jump_due[m]   = 1;
        tx_codec_jump[m] = 1;
        tx_marker[m]     = 0;
        tx_garbage[m]    = 0;
        tx_deadline[m]   = 0;
      end
      for (int g = 0; g < 2; g++) begin
        fec_closing[g] = 1;
        slot_on[g]     = 0;
        codec_peak[g]  = codec_q[g].size();
        codec_upto[g]  = codec_returned[g];
      end
    endfunction

    // After the response: no FEC word may follow
    function void fec_close();
      for (int g = 0; g < 2; g++) begin
        fec_until[g]   = fec_pos[g] + 1;
        fec_allowed[g] = 0;
        fec_closing[g] = 0;
      end
    endfunction

    function void fec_start();
      for (int d = 0; d < 2; d++) begin
        fec_allowed[d] = 1;
        fec_first[d]   = 1;
        fec_mode[d]    = RESYNC;
        fec_clear(d);
      end
    endfunction

    function void fec_word(input int d, input logic [FEC_BITS-1:0] word);
      int j;
      int s;
      int k;
      int first;
      int lane;
      int index;
      bit found;
      bit marker;
      bit placed;
      int rest;
      if (!checking)
        return;
      if (!fec_allowed[d]) begin
        fail($sformatf("fec_%s_out: word %h in the transparent path", fec_name(d), word));
        return;
      end
      if (fec_mode[d] == TRACK) begin
        marker = 1;
        for (k = 0; k < 4; k++)
          marker &= is_am(word[128 * k +: 128]);
        if ((fec_lenient[d] || fec_jump_due[d]) && marker) begin
          fec_mode[d] = RESYNC;
          fec_clear(d);
          fec_held[d].push_back(word);
          fec_held_cycle[d].push_back(cycle);
          return;
        end
        j = fec_pos[d] + 1;
        if (j < src[4 * d].size() && fec_expect(d, j) == word) begin
          if (d == 0 && sent_cycle[j % RING] >= 0)
            fec_latency = int'(cycle - sent_cycle[j % RING]);
          fec_went_on(d, j, cycle);
          fec_pos[d] = j;
          fec_words[d]++;
          return;
        end
        if (!fec_lenient[d] && !fec_jump_due[d])
          for (k = 0; k < 4; k++)
            if (j >= src[4 * d].size() || src[4 * d + k][j] != word[128 * k +: 128])
              fail($sformatf("fec_%s_out lane %0d: expected word %0d %h, got %h", fec_name(d), 4 * d + k, j,
                             j < src[4 * d].size() ? src[4 * d + k][j] : 128'bx, word[128 * k +: 128]));
        fec_mode[d] = RESYNC;
        fec_clear(d);
      end

      found = 0;
      s     = 0;
      for (k = 0; k < 4; k++)
        if (!found && data_decode(word[128 * k +: 128], salt, lane, index) && lane == 4 * d + k
            && index < src[4 * d].size()) begin
          s     = index;
          found = 1;
        end
      if (!found) begin
        fec_held[d].push_back(word);
        fec_held_cycle[d].push_back(cycle);
        if (fec_held[d].size() > 400) begin
          fail($sformatf("fec_%s_out: no data word in 400 transfers", fec_name(d)));
          fec_clear(d);
        end
        return;
      end
      if (fec_expect(d, s) != word) begin
        if (!fec_moved[d])
          fail($sformatf("fec_%s_out: transfer %h does not hold word %0d of all four lanes", fec_name(d), word, s));
        fec_clear(d);
        return;
      end
      first = s;
      k     = fec_held[d].size() - 1;
      while (k >= 0 && first > 0 && (fec_first[d] || first - 1 > fec_pos[d])
             && fec_expect(d, first - 1) == fec_held[d][k]) begin
        first--;
        k--;
      end
      rest = k + 1;
      if (k >= 0 && !fec_first[d]) begin
        placed = 1;
        for (int i = 0; i <= k; i++)
          if (fec_pos[d] + 1 + i >= first || fec_expect(d, fec_pos[d] + 1 + i) != fec_held[d][i])
            placed = 0;
        if (placed) begin
          for (int i = 0; i <= k; i++)
            fec_went_on(d, fec_pos[d] + 1 + i, fec_held_cycle[d][i]);
          fec_pos[d]   += k + 1;
          fec_words[d] += k + 1;
          k = -1;
        end
      end
      if (k >= 0 && !fec_lenient[d])
        fail($sformatf("fec_%s_out: %0d transfers ahead of word %0d are not in the stream", fec_name(d), k + 1, s));
      if (fec_first[d]) begin
        if (fec_from[d] != NEVER) begin
          past_from[d].push_back(fec_from[d]);
          past_until[d].push_back(fec_until[d]);
        end
        fec_first[d] = 0;
        fec_from[d]  = first;
        fec_until[d] = NEVER;
        note($sformatf("fec_%s_out starts at word %0d", fec_name(d), first));
      end else if (first == fec_pos[d] + 1)
        fec_went_on(d, first, rest < fec_held_cycle[d].size() ? fec_held_cycle[d][rest] : cycle);
      else begin
        marker = first % AM_EVERY == 0;
        for (k = 0; k < 4; k++)
          marker &= is_am(src[4 * d + k][first]);
        if (first <= fec_pos[d])
          fail($sformatf("fec_%s_out: stream went back from word %0d to %0d", fec_name(d), fec_pos[d], first));
        else if (!marker)
          fail($sformatf("fec_%s_out: stream resumed at word %0d (after %0d), not at a marker",
                         fec_name(d), first, fec_pos[d]));
        fec_restarts[d]++;
        fec_moved[d]    = 0;
        fec_jump_due[d] = 0;
        fec_deadline[d] = 0;
      end
      fec_words[d] += s - first + 1;
      fec_pos[d]    = s;
      fec_mode[d]   = TRACK;
      fec_clear(d);
    endfunction

    function void fec_went_on(input int d, input int j, input longint sent);
      if (fec_jump_due[d] && fec_deadline[d] != 0 && sent > fec_deadline[d]) begin
        fail($sformatf("fec_%s_out: stream went on at word %0d; the release was due to be cancelled", fec_name(d), j));
        fec_jump_due[d] = 0;
        fec_deadline[d] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Codec stand-in: every word returns after a latency, in bursts and gaps
    // ------------------------------------------------------------------------
    function void codec_setup(input int latency, input int stall);
      for (int d = 0; d < 2; d++) begin
        codec_latency[d] = latency;
        stall_pct[d]     = stall;
      end
    endfunction

    function void codec_flush(input int d);
      codec_q[d].delete();
      codec_due[d].delete();
      codec_index[d].delete();
    endfunction

    // The first word taken after load_watch is set shows what the codec held
    // when the change to FEC was loaded
    function void codec_take(input int d, input logic [FEC_BITS-1:0] word);
      if (load_watch) begin
        load_backlog[0] = codec_q[0].size();
        load_backlog[1] = codec_q[1].size();
        load_watch      = 0;
      end
      fec_word(d, word);
      codec_index[d].push_back(fec_mode[d] == TRACK ? fec_pos[d] : -1);
      codec_q[d].push_back(word);
      codec_due[d].push_back(cycle + codec_latency[d]);
      if (codec_q[d].size() > codec_peak[d])
        codec_peak[d] = codec_q[d].size();
    endfunction

    // Valid for the next cycle; a word once offered stays until taken
    function bit codec_offer(input int d, input bit valid, input bit ready, output logic [FEC_BITS-1:0] word);
      bit taken;
      word  = '0;
      taken = valid && ready;
      if (taken) begin
        void'(codec_q[d].pop_front());
        void'(codec_due[d].pop_front());
        if (codec_index[d].size() > 0 && codec_index[d][0] > codec_returned[d])
          codec_returned[d] = codec_index[d][0];
        void'(codec_index[d].pop_front());
      end
      if (valid && !taken) begin
        word = codec_q[d][0];
        return 1;
      end
      if (codec_holdback[d])
        return 0;
      // Each word is offered a fixed latency after it was taken, as the
      // integration notes require of the codec
      if (codec_q[d].size() == 0 || codec_due[d][0] > cycle)
        return 0;
      word = codec_q[d][0];
      return 1;
    endfunction

    function bit codec_ready(input int d);
      if (codec_hold[d] > 0) begin
        codec_hold[d]--;
        return 0;
      end
      return $urandom_range(99) >= stall_pct[d];
    endfunction

    // ------------------------------------------------------------------------
    // Configuration bookkeeping
    // ------------------------------------------------------------------------
    function logic [7:0] issue(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] data,
                               input logic [7:0] start, input logic [7:0] count, input bit answered);
      logic [7:0] tag;
      tag = next_tag;
      next_tag++;
      outstanding[tag] = answered;
      req_q.push_back(cfg_request(opcode, address, tag, data, start, count));
      return tag;
    endfunction

    // Request on lane 0's next PHY word, ahead of the stream
    function void request_now(input logic [7:0] opcode, input logic [7:0] address);
      override_word[0] = cfg_request(opcode, address, next_tag, 32'h0, 8'h0, 8'h0);
      override_on[0]   = 1;
      next_tag++;
    endfunction

    function int count_tagged(input logic [7:0] tag);
      int seen;
      seen = 0;
      foreach (resp_q[i])
        if (resp_q[i][31:24] == tag)
          seen++;
      return seen;
    endfunction

    function void take_tagged(input logic [7:0] tag);
      for (int i = 0; i < resp_q.size(); i++)
        if (resp_q[i][31:24] == tag) begin
          got_q.push_back(resp_q[i]);
          resp_q.delete(i);
          i--;
        end
    endfunction

    function void pend(input logic [7:0] tag, input logic [WORD_BITS-1:0] expect_value,
                       input logic [31:0] care, input string what);
      pend_tag.push_back(tag);
      pend_expect.push_back(expect_value);
      pend_mask.push_back({64'hFFFF_FFFF_FFFF_FFFF, care, 32'hFFFF_FFFF});
      pend_what.push_back(what);
    endfunction

    function void expect_read(input logic [7:0] address, input logic [31:0] value,
                              input logic [31:0] care, input string what);
      logic [7:0] tag;
      tag = issue(OP_READ, address, 32'h0, 8'h0, 8'h0, 1);
      pend(tag, cfg_response(OP_READ | OP_RESPONSE, address, tag, value), care, what);
    endfunction

    function void expect_write_value(input logic [7:0] address, input logic [31:0] data,
                                     input logic [31:0] value, input string what);
      logic [7:0] tag;
      tag = issue(OP_WRITE, address, data, 8'h0, 8'h0, 1);
      pend(tag, cfg_response(OP_WRITE | OP_RESPONSE, address, tag, value), 32'hFFFF_FFFF, what);
    endfunction

    function void expect_write(input logic [7:0] address, input logic [31:0] data, input string what);
      expect_write_value(address, data, regs.write(address, data), what);
    endfunction

    function void expect_error(input logic [7:0] opcode, input logic [7:0] address,
                               input logic [31:0] data, input string what);
      logic [7:0] tag;
      tag = issue(opcode, address, data, 8'h0, 8'h0, 1);
      pend(tag, cfg_response(OP_ERROR, address, tag, 32'h0), 32'hFFFF_FFFF, what);
    endfunction

    // Every register at the model's value; LANE_STATUS as given, ERRORS bits
    // outside the mask may be set
    function void expect_registers(input logic [31:0] status, input logic [31:0] error_care);
      expect_read(REG_ID, ID_VALUE, '1, "ID");
      expect_read(REG_SWITCH, regs.read_static(REG_SWITCH), '1, "SWITCH");
      expect_read(REG_SUP_SPEED, regs.read_static(REG_SUP_SPEED), '1, "SUP_SPEED");
      expect_read(REG_SUP_WIDTH, regs.read_static(REG_SUP_WIDTH), '1, "SUP_WIDTH");
      expect_read(REG_LANE_STATUS, status, '1, "LANE_STATUS");
      expect_read(REG_ERRORS, regs.read_static(REG_ERRORS), error_care, "ERRORS");
      expect_read(REG_CFG_DROPS, regs.read_static(REG_CFG_DROPS), '1, "CFG_DROPS");
      expect_read(REG_CODEC_WORDS, 32'h0, '1, "CODEC_WORDS");
      for (int n = 0; n < LANES; n++)
        expect_read(REG_LANE_BASE + 8'(n), logs[n].lane_register(), '1, $sformatf("LANE_%0d", n));
    endfunction

    // Head of the pending list against got_q
    function void judge_pending();
      if (got_q.size() > 0 && ((got_q[0] ^ pend_expect[0]) & pend_mask[0]) != '0)
        fail($sformatf("%s: response %h, expected %h", pend_what[0], got_q[0], pend_expect[0]));
      void'(pend_tag.pop_front());
      void'(pend_expect.pop_front());
      void'(pend_mask.pop_front());
      void'(pend_what.pop_front());
    endfunction

    // Sticky errors: required bits set, nothing outside allowed
    function void judge_errors(input logic [7:0] tag, input logic [31:0] required, input logic [31:0] allowed,
                               input string what);
      logic [31:0] value;
      if (got_q.size() == 0)
        return;
      value = got_q[0][63:32];
      if (got_q[0][31:0] != {tag, REG_ERRORS, OP_READ | OP_RESPONSE, HDR_CFG} || got_q[0][127:64] != '0)
        fail($sformatf("%s: response %h to the ERRORS read", what, got_q[0]));
      if ((value & required) != required)
        fail($sformatf("%s: ERRORS reads %h, bits %h are missing", what, value, required & ~value));
      if ((value & ~(required | allowed)) != '0)
        fail($sformatf("%s: ERRORS reads %h, bits %h are not expected", what, value, value & ~(required | allowed)));
      note($sformatf("%s: ERRORS %h", what, value));
    endfunction

    // Log responses in got_q: entry fields, index, and timestamps rising in
    // the order of writing
    function void verify_log(input int lane, input int start, input logic [7:0] tag);
      longint               stamp_of [int];
      longint               stamp;
      longint               previous;
      int                   address;
      int                   wrong;
      string                first_wrong;
      logic [WORD_BITS-1:0] word;
      wrong = 0;
      for (int i = 0; i < got_q.size(); i++) begin
        address = (start + i) % 256;
        word    = got_q[i];
        if (word[31:0] != {tag, 8'(lane), OP_LOG_READ | OP_RESPONSE, HDR_CFG} || word[127:104] != '0
            || word[103:96] != 8'(address))
          fail($sformatf("log read of lane %0d: response %0d is %h, expected index %02h", lane, i, word, address));
        if (logs[lane].known[address]) begin
          stamp = longint'(word[95:72]);
          if (word[71:32] != logs[lane].entry[address]) begin
            if (wrong == 0)
              first_wrong = $sformatf("entry %02h is %h, expected %h", address, word[71:32], logs[lane].entry[address]);
            wrong++;
          end
          if (logs[lane].epoch_of[address] == logs[lane].epoch) begin
            stamp_of[logs[lane].order[address]] = stamp;
            if (stamp > cycle - reset_cycle)
              fail($sformatf("log of lane %0d, entry %02h: timestamp %0d is ahead of the core cycle count %0d",
                             lane, address, stamp, cycle - reset_cycle));
            if (logs[lane].written[address] >= 0
                && (stamp + 16 < logs[lane].written[address] || stamp > logs[lane].written[address] + 600))
              fail($sformatf("log of lane %0d, entry %02h: timestamp %0d, the word left the PHY at cycle %0d",
                             lane, address, stamp, logs[lane].written[address]));
          end
        end
      end
      if (wrong > 0)
        fail($sformatf("log read of lane %0d: %0d of %0d entries differ from the model; %s", lane, wrong,
                       got_q.size(), first_wrong));
      previous = -1;
      foreach (stamp_of[order]) begin
        if (stamp_of[order] <= previous)
          fail($sformatf("log of lane %0d: timestamp %0d of entry %0d does not follow %0d",
                         lane, stamp_of[order], order, previous));
        previous = stamp_of[order];
      end
    endfunction

  endclass
endpackage
