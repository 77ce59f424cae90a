// ============================================================================
// relay_path.sv : lane routes, idle insertion and deletion, substitution
// ============================================================================

module relay_path
  import relay_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Switch register broadcast
  input  logic                                switch_path,
  output logic                                applied_path,
  output logic                                next_path,

  // Deskewed words from the lanes
  input  logic [LANES-1:0][WORD_BITS-1:0]     rx_word_data,
  input  logic [LANES-1:0][1:0]               rx_word_type,
  input  logic [LANES-1:0]                    rx_word_valid,
  input  logic                                lone_advance,
  input  logic                                replay_advance,
  output logic                                lone_marker,
  input  logic [1:0]                          backlog,
  output logic [1:0]                          tx_fast,

  // Words to the transmitters
  output logic [LANES-1:0][WORD_BITS-1:0]     tx_word_data,
  output logic [LANES-1:0]                    tx_word_valid,

  // Registered transmit status of the lanes
  input  logic [LANES-1:0][4:0]               tx_level,
  input  logic [LANES-1:0]                    tx_ready,
  input  logic [LANES-1:0]                    tx_errors,
  output logic [LANES-1:0][4:0]               tx_depth,

  // FEC ports, index 0 h2c and 1 c2h
  output logic [1:0]                          fec_write_valid,
  output logic [1:0][FEC_BITS-1:0]            fec_write_data,
  input  logic [1:0]                          fec_word_valid,
  input  logic [1:0][FEC_BITS-1:0]            fec_word_data,
  input  logic [1:0]                          fec_word_offered,
  output logic [1:0]                          fec_accept,

  // Configuration requests and responses
  output logic                                cfg_request_valid,
  output logic [79:8]                         cfg_request_data,
  input  logic                                cfg_response_valid,
  input  logic [WORD_BITS-1:0]                cfg_response_data,
  output logic                                cfg_response_taken,

  // Marker check, index 0 host group and 1 cable group
  output logic [1:0]                          misaligned
);

  // Edges from the transmit register until a write shows in the registered
  // sts_tx_level. Correct it, and fec_port's, if the lane's transmit latency
  // changes.
  localparam int WRITE_LAG = 4;

  // Levels this far apart mean a lane out of step with its group. Lanes in
  // step differ by up to 2, from their clock phases. The rejoin window covers
  // a restarted lane's prefill and the words that meet it.
  localparam int UNEVEN_SPREAD = 3;
  localparam int REJOIN_BITS   = 7;

  // Cycles for which a codec's first words are held in the codec at the
  // start of the FEC path, while insertion keeps the FIFOs full. The codec
  // then holds about 12 words at NDR beyond its latency.
  localparam int CODEC_HOLD = 16;

  // Lane 0's words from lone advances kept for a replay: its marker and the
  // reads in flight behind it
  localparam int LONE_KEPT = 5;

  // Reads of a transmit lane in one block of 16 cycles that show the NDR
  // lane rate: 11.8 at NDR and 5.9 at HDR, each seen one read early or late
  // through the level's clock crossing
  localparam int BLOCK_BITS = 4;
  localparam int FAST_READS = 9;

  logic                               switch_in;
  logic [LANES-1:0][WORD_BITS-1:0]    rx_data;
  logic [LANES-1:0][1:0]              rx_type;
  logic [LANES-1:0]                   rx_valid;
  logic [LANES-1:0]                   rx_idle;
  logic [LANES-1:0]                   rx_marker;
  logic [3:0]                         lone_delay;
  logic                               lone_word;
  logic [LONE_KEPT-1:0][WORD_BITS+1:0] lone_kept;
  logic [2:0]                         marker_place;
  logic [2:0]                         replay_delay;
  logic                               replay_word;
  logic                               request_word;
  logic [LANES-1:0]                   deletable;
  logic [1:0]                         group_high;
  logic [1:0]                         group_under;
  logic [BLOCK_BITS-1:0]              block_count;
  logic [1:0]                         group_ready;
  logic [1:0]                         forward;
  logic [1:0]                         from_codec;
  logic [LANES-1:0]                   insert;
  logic [LANES-1:0]                   pass;
  logic                               cfg_request_taken;
  logic                               substitute;
  logic [LANES-1:0][WORD_BITS-1:0]    next_data;
  logic [LANES-1:0]                   next_valid;
  logic [1:0]                         misaligned_next;

  // --------------------------------------------------------------------------
  // Switch input and apply registers
  // --------------------------------------------------------------------------
  // Same two stages as the lanes' ctl_ input and apply registers, so the route
  // changes on the edge at which every lane applies the new setting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_in    <= SWITCH_RESET[1];
      applied_path <= SWITCH_RESET[1];
    end else begin
      switch_in    <= switch_path;
      applied_path <= switch_in;
    end
  end

  assign next_path = switch_in;

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------
  // A host advance that skips lane 0 takes lane 0's word from the words kept,
  // oldest first, in the cycle in which the other three arrive
  always_ff @(posedge clk) begin
    rx_data <= rx_word_data;
    rx_type <= rx_word_type;
    if (replay_delay[2])
      {rx_type[0], rx_data[0]} <= lone_kept[marker_place - 3'd1];
    if (!rst_n) begin
      rx_valid    <= '0;
      replay_word <= 1'b0;
    end else begin
      rx_valid    <= rx_word_valid;
      rx_valid[0] <= rx_word_valid[0] || replay_delay[2];
      replay_word <= replay_delay[2];
    end
  end

  // Lane 0's words from a lone advance reach the entry register four edges
  // after it: lane ctl_ input register, FIFO read register, rx_word_
  // register, entry register. They carry only configuration requests.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lone_delay   <= '0;
      replay_delay <= '0;
    end else begin
      lone_delay   <= {lone_delay[2:0], lone_advance};
      replay_delay <= {replay_delay[1:0], replay_advance};
    end
  end

  assign lone_word   = lone_delay[3];
  assign lone_marker = lone_word && rx_marker[0];

  // Last lone words, newest first, and the place of the newest marker among
  // them (0 for none)
  always_ff @(posedge clk) begin
    if (lone_word)
      lone_kept <= {lone_kept[LONE_KEPT-2:0], {rx_type[0], rx_data[0]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      marker_place <= '0;
    else if (lone_word)
      marker_place <= rx_marker[0] ? 3'd1 : (marker_place == '0 || marker_place == 3'(LONE_KEPT)) ? '0 : marker_place + 3'd1;
    else if (replay_delay[2])
      marker_place <= marker_place - 3'd1;
  end

  // --------------------------------------------------------------------------
  // Word classes and group status
  // --------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rx_idle[l]   = rx_valid[l] && (rx_type[l] == TYPE_IDLE);
      rx_marker[l] = rx_valid[l] && (rx_type[l] == TYPE_OS) && (rx_data[l][39:32] == OS_AM);
    end
  end

  // Requests on lane 0 are served in both paths and while lane 0 is advanced
  // alone. Only the transparent path takes them out of the stream, because
  // the codec's stream must reach it unaltered. A replayed word was served
  // as a lone word already.
  assign request_word      = rx_valid[0] && (rx_type[0] == TYPE_CFG);
  assign cfg_request_valid = request_word && !replay_word;
  assign cfg_request_taken = !applied_path && request_word;
  assign cfg_request_data  = rx_data[0][79:8];

  always_comb begin
    deletable    = rx_idle;
    deletable[0] = rx_idle[0] || cfg_request_taken;
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_high[g]  = 1'b0;
      group_ready[g] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        group_high[g]  = group_high[g] || (tx_level[4 * g + k] > 5'(TX_HIGH_MARK));
        group_ready[g] = group_ready[g] && tx_ready[4 * g + k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Route decision per source group
  // --------------------------------------------------------------------------
  // Group g sends to group 1 - g through FEC port g. A group's words are
  // handled together, so its four lanes stay aligned and its partner's
  // transmit FIFOs are written on the same cycles.
  for (genvar g = 0; g < 2; g++) begin : g_source
    logic source_valid;
    logic delete;

    assign source_valid = |rx_valid[4 * g +: 4] && !(g == 0 && lone_word);
    assign delete       = !applied_path && (&deletable[4 * g +: 4])
                          && (group_high[1 - g] || (backlog[g] && !group_under[1 - g]));
    assign forward[g]   = !applied_path && source_valid && !delete;

    assign fec_write_valid[g] = applied_path && source_valid;
    assign fec_write_data[g]  = rx_data[4 * g +: 4];

    assign misaligned_next[g] = source_valid && (|rx_marker[4 * g +: 4]) && !(&rx_marker[4 * g +: 4]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_count <= '0;
    else
      block_count <= block_count + 1'b1;
  end

  // Destination group h takes codec words from FEC port 1 - h, and gets idle
  // words in a cycle with nothing from its source.
  // A write shows in sts_tx_level only WRITE_LAG edges after the transmit
  // register takes it (lane tx_word_ register, FIFO write, sts_ register, top
  // status register). Each lane's level counts its own writes not yet shown,
  // because without them insertion overshoots its mark.
  for (genvar h = 0; h < 2; h++) begin : g_destination
    logic [3:0][WRITE_LAG-1:0] recent;
    logic [3:0][4:0]           level;
    logic [3:0]                room;
    logic [3:0]                low;
    logic [3:0]                below_start;
    logic [3:0]                behind;
    logic                      spread;
    logic [3:0]                ready_last;
    logic [3:0]                restarted;
    logic [REJOIN_BITS-1:0]    rejoin_count;
    logic                      rejoin;
    logic                      uneven;
    logic [4:0]                start_count;
    logic                      started;
    logic                      dry;
    logic                      fill;
    logic                      gap;
    logic [3:0][4:0]           block_level;
    logic [3:0][4:0]           block_writes;
    logic                      block_steady;
    logic [3:0]                read_fast;

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if (!rst_n)
          recent[k] <= '0;
        else
          recent[k] <= {recent[k][WRITE_LAG-2:0], next_valid[4 * h + k]};
      end
    end

    // The lanes are compared pairwise rather than through a maximum and a
    // minimum, which kept the insertion decision too deep for one cycle
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        level[k] = tx_level[4 * h + k];
        for (int i = 0; i < WRITE_LAG; i++)
          level[k] = level[k] + 5'(recent[k][i]);
        room[k]        = level[k] < 5'(TX_READY_MARK);
        low[k]         = level[k] < 5'(TX_LOW_MARK);
        below_start[k] = level[k] < 5'(TX_START_MARK);
      end
      spread = 1'b0;
      behind = '0;
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 4; j++) begin
          if (level[j] >= level[k] + 5'(UNEVEN_SPREAD - 1))
            behind[k] = 1'b1;
          if (level[j] >= level[k] + 5'(UNEVEN_SPREAD))
            spread = 1'b1;
        end
      uneven = rejoin && spread;
    end

    // Rejoin window, opened when a lane's transmit side comes up or its FIFO
    // reports an error, so that only a lane that has just restarted is met
    // by the others and no passing spread of the levels moves a lane in step.
    // The restarted lane itself gets no extra word, which would only deepen
    // its prefill.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_last   <= '0;
        restarted    <= '0;
        rejoin_count <= '0;
      end else begin
        ready_last <= tx_ready[4 * h +: 4];
        if (|((tx_ready[4 * h +: 4] & ~ready_last) | tx_errors[4 * h +: 4])) begin
          restarted    <= restarted | (tx_ready[4 * h +: 4] & ~ready_last) | tx_errors[4 * h +: 4];
          rejoin_count <= '1;
        end else if (rejoin_count != '0) begin
          rejoin_count <= rejoin_count - 1'b1;
        end else begin
          restarted    <= '0;
        end
      end
    end

    assign rejoin = rejoin_count != '0;

    // In the FEC path the FIFOs are filled above the ready mark until
    // CODEC_HOLD cycles after the codec first offers a word, and the codec's
    // words wait in the codec until then. The words held in both absorb a
    // codec ready-low. A word inserted later would stay in the stream and
    // hold one more word back in the codec for good, so insertion stops
    // there. While the codec holds words it offers one in every cycle, so a
    // cycle without an offer means that its stream has a gap beyond the words
    // held, as after the source group loses words. The group then starts
    // over in the same way, long before its FIFOs run empty.
    assign dry = started && group_ready[h] && !fec_word_offered[1 - h];

    always_ff @(posedge clk) begin
      if (!rst_n || !applied_path || dry)
        start_count <= '0;
      else if (!started && (start_count != '0 || fec_word_offered[1 - h]))
        start_count <= start_count + 5'd1;
    end

    assign started       = start_count == 5'(CODEC_HOLD);
    assign fec_accept[h] = started && (&room);
    assign from_codec[h] = applied_path && fec_word_valid[1 - h];
    // While the source group holds a backlog, its pacing keys on the deepest
    // lane, so insertion does too. Keyed on the shallowest, it would refill
    // every gap that the pacing leaves in a group whose levels differ.
    assign fill           = applied_path ? !started && (&below_start)
                                         : (backlog[1 - h] ? (&low) : (|low)) && (&room);
    assign gap            = !(forward[1 - h] || from_codec[h]) && group_ready[h];
    assign group_under[h] = &low;

    // Levels for the source group's advance while it holds a backlog
    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++)
        tx_depth[4 * h + k] <= level[k];
    end

    // Read rate of the group. A block's reads are its first level plus its
    // writes less its last level. A block in which a lane was not ready or
    // reported an error counts as slow, since a reset empties the level.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tx_fast[h]   <= 1'b0;
        block_steady <= 1'b0;
      end else if (block_count == '0) begin
        tx_fast[h]   <= block_steady && group_ready[h] && (&read_fast);
        block_steady <= group_ready[h] && !(|tx_errors[4 * h +: 4]);
      end else begin
        block_steady <= block_steady && group_ready[h] && !(|tx_errors[4 * h +: 4]);
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if (block_count == '0) begin
          block_level[k]  <= level[k];
          block_writes[k] <= '0;
        end else begin
          block_writes[k] <= block_writes[k] + 5'(recent[k][0]);
        end
      end
    end

    always_comb begin
      for (int k = 0; k < 4; k++)
        read_fast[k] = 6'(block_level[k]) + 6'(block_writes[k]) + 6'(recent[k][0])
                       >= 6'(level[k]) + 6'(FAST_READS);
    end

    // A lane that comes back from its own reset is deeper than the other
    // three. Those then get idle words alone, up to the start mark, until
    // they meet it; otherwise all four lanes get the same.
    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign insert[4 * h + k] = gap && (uneven ? !restarted[k] && below_start[k] && behind[k] : fill);
    end
  end

  // The response takes the place of an idle word to lane 0, from lane 4 or
  // inserted. The take goes to cfg_decoder from a register, so the decoder
  // still shows the response for one cycle after it, and that cycle is
  // skipped.
  assign substitute = !applied_path && cfg_response_valid && !cfg_response_taken
                      && ((forward[1] && rx_idle[4]) || insert[0]);

  // --------------------------------------------------------------------------
  // Transmit words
  // --------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < LANES; l++)
      pass[l] = forward[1 - l / 4] && rx_valid[(l + 4) % LANES];
    pass[4] = pass[4] && !cfg_request_taken;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_valid[l] = forward[1 - l / 4] || from_codec[l / 4] || insert[l];
      if (from_codec[l / 4])
        next_data[l] = fec_word_data[1 - l / 4][WORD_BITS * (l % 4) +: WORD_BITS];
      else if (pass[l])
        next_data[l] = rx_data[(l + 4) % LANES];
      else
        next_data[l] = IDLE_WORD;
    end
    if (substitute)
      next_data[0] = cfg_response_data;
  end

  always_ff @(posedge clk) begin
    tx_word_data <= next_data;
    if (!rst_n) begin
      tx_word_valid      <= '0;
      misaligned         <= '0;
      cfg_response_taken <= 1'b0;
    end else begin
      tx_word_valid      <= next_valid;
      misaligned         <= misaligned_next;
      cfg_response_taken <= substitute;
    end
  end

endmodule
