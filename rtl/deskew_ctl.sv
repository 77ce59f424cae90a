// ============================================================================
// deskew_ctl.sv : release and advance of the lane groups
// ============================================================================

module deskew_ctl
  import relay_pkg::*;
#(
  localparam int FREE_BITS = $clog2(FEC_OUT_ENTRIES + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Registered lane status
  input  logic [LANES-1:0]            marker,
  input  logic [LANES-1:0]            rx_ready,
  input  logic [LANES-1:0][1:0]       lane_errors,
  input  logic [LANES-1:0][4:0]       held,

  // AM in some but not all words of one advance
  input  logic [1:0]                  misaligned,

  // Lane 0's marker among its words from lone advances, at relay_path's
  // entry register
  input  logic                        lone_marker,

  // Free entries of the FEC port output buffers, h2c then c2h
  input  logic [1:0][FREE_BITS-1:0]   free_entries,

  // Transmit levels with the writes in flight, one edge old, the groups
  // read at the NDR lane rate, and the path from relay_path's switch input
  // register
  input  logic [LANES-1:0][4:0]       tx_depth,
  input  logic [1:0]                  tx_fast,
  input  logic                        path_fec,

  // Broadcast to the lanes, no register on the way
  output logic [1:0]                  group_release,
  output logic [1:0]                  group_advance,

  // Lane 0 alone while the host group is not released, and host advances
  // that skip lane 0 because relay_path replays its word
  output logic                        lone_release,
  output logic                        lone_advance,
  output logic                        replay_advance,

  // Skew beyond DESKEW_DEPTH words while the group gathers its markers
  output logic [1:0]                  skew_error,

  // A released group holds a backlog of words
  output logic [1:0]                  backlog
);

  // Advances issued and not yet counted downstream, from the edge at which an
  // advance leaves this unit's register. Correct them if a lane or path
  // latency changes.
  //   HELD_LAG  : lane ctl_ input register, FIFO read, sts_held register, top
  //               status register
  //   WRITE_LAG : lane ctl_ input register, FIFO read register, rx_word_
  //               register, relay_path entry register, FEC buffer write
  //   DEPTH_LAG : WRITE_LAG, transmit register, tx_depth register
  localparam int HELD_LAG  = 4;
  localparam int WRITE_LAG = 5;
  localparam int DEPTH_LAG = 6;
  localparam int HOLD_OFF  = 8;

  // Words beyond the next advance in every lane of a group that mark a
  // backlog, as left by a codec ready-low at a change to transparent. The
  // backlog ends once a lane holds no word beyond the next advance.
  localparam int BACKLOG_MARK = 3;

  // Words that relay_path's level loses to reads, at least, between the
  // level in tx_depth and the write of an advance issued now, less a margin
  // of 1: 7 cycles at 0.74 and 0.37 words a cycle. The partner's read rate
  // decides, not the applied speed, which a host applies before it
  // retrains at it.
  localparam int READS_NDR = 4;
  localparam int READS_HDR = 1;

  logic [1:0][HELD_LAG-1:0] group_recent;
  logic [1:0]               group_trouble;

  // Lane 0 alone, declared here because the host group counts it
  logic [HELD_LAG-1:0] lone_recent;
  logic [HELD_LAG-1:0] skip_recent;
  logic [2:0]          lone_since;
  logic [2:0]          replay_left;
  logic [5:0]          lone_avail;
  logic [5:0]          lone_level;
  logic                lone_found;
  logic                lone_hit;
  logic                lone_ahead;
  logic                replay_next;

  // Lane 0's reads in flight, and its words for the host group with those
  // that relay_path replays
  always_comb begin
    lone_since = '0;
    for (int i = 0; i < HELD_LAG; i++)
      lone_since = lone_since + 3'(lone_recent[i] || (group_recent[0][i] && !skip_recent[i]));
  end

  assign lone_avail = 6'(held[0]) + 6'(replay_left);
  assign lone_level = lone_avail - 6'(lone_since);

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [DEPTH_LAG-1:0]  recent;
    logic [2:0]            since_held;
    logic [2:0]            since_write;
    logic [2:0]            since_depth;
    logic [3:0]            hold_count;
    logic                  cancel;
    logic                  trouble;
    logic                  all_marked;
    logic                  some_marked;
    logic                  too_skewed;
    logic                  held_enough;
    logic                  credit;
    logic                  deep;
    logic                  shallow;
    logic                  tx_room;
    logic [5:0]            tx_limit;
    logic                  advance_next;
    logic [3:0][5:0]       avail;
    logic [3:0][2:0]       since;
    logic [3:0][5:0]       level;
    logic [3:0]            marked;
    logic [3:0]            counted;
    logic [3:0]            skipped;

    // recent[0] is the advance on the ports now, recent[i] the one i edges ago
    always_comb begin
      since_held  = '0;
      since_write = '0;
      since_depth = '0;
      for (int i = 0; i < HELD_LAG; i++)
        since_held = since_held + 3'(recent[i]);
      for (int i = 0; i < WRITE_LAG; i++)
        since_write = since_write + 3'(recent[i]);
      for (int i = 0; i < DEPTH_LAG; i++)
        since_depth = since_depth + 3'(recent[i]);
    end

    assign group_recent[g] = recent[HELD_LAG-1:0];

    // Lane status as the group counts it. Lane 0 of the host group, while
    // released alone, counts from the marker that relay_path has seen among
    // its words, and until then not at all.
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        avail[k]   = 6'(held[4 * g + k]);
        since[k]   = since_held;
        level[k]   = 6'(held[4 * g + k]);
        marked[k]  = marker[4 * g + k];
        counted[k] = 1'b1;
        skipped[k] = 1'b0;
      end
      if (g == 0) begin
        avail[0]   = lone_avail;
        since[0]   = lone_since;
        skipped[0] = replay_left != '0;
        if (lone_release) begin
          level[0]   = lone_level;
          marked[0]  = lone_found;
          counted[0] = lone_found;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------------
    // Any error restarts the hold-off, released or not, so that a lane that
    // has just emptied its FIFO is not taken with a stale marker.
    // Until the release, the spread of the words held is the skew: a lane
    // still hunting holds none. A spread of more than DESKEW_DEPTH + 1 words
    // is beyond the stated skew. The extra word is the phase of the lanes'
    // clock crossings: a lane's words reach core_clk up to one cycle apart
    // from its neighbour's, so one word beyond the skew may pass. The check
    // also holds once every marker is in, because a cancel before the release
    // does not empty the FIFOs. The lanes are compared pairwise, which keeps
    // the check short enough for the release's cycle.
    always_comb begin
      all_marked  = 1'b1;
      some_marked = 1'b0;
      too_skewed  = 1'b0;
      for (int k = 0; k < 4; k++) begin
        all_marked  = all_marked && marked[k] && rx_ready[4 * g + k];
        some_marked = some_marked || marked[k];
        for (int j = 0; j < 4; j++)
          if (counted[j] && counted[k] && level[j] > level[k] + 6'(DESKEW_DEPTH + 1))
            too_skewed = 1'b1;
      end
      too_skewed = too_skewed && some_marked && !group_release[g];
    end

    // The skew counts only before the release, so the advance needs only the
    // rest, and its path stays short
    always_comb begin
      cancel = misaligned[g];
      for (int k = 0; k < 4; k++)
        cancel = cancel || (|lane_errors[4 * g + k]) || !rx_ready[4 * g + k];
      trouble = cancel || too_skewed;
    end

    assign group_trouble[g] = trouble;

    always_ff @(posedge clk) begin
      if (!rst_n)
        skew_error[g] <= 1'b0;
      else
        skew_error[g] <= too_skewed;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_release[g] <= 1'b0;
        hold_count       <= '0;
      end else if (trouble) begin
        group_release[g] <= 1'b0;
        hold_count       <= 4'(HOLD_OFF - 1);
      end else if (hold_count != '0) begin
        hold_count       <= hold_count - 4'd1;
      end else if (all_marked) begin
        group_release[g] <= 1'b1;
      end
    end

    // ------------------------------------------------------------------------
    // Advance
    // ------------------------------------------------------------------------
    // Every lane must hold a word beyond the advances that its sts_held does
    // not show yet, and the FEC port must have an entry beyond the words on
    // their way to it. Credit is needed in both paths, because the route of a
    // word is chosen when it reaches relay_path.
    always_comb begin
      held_enough = 1'b1;
      deep        = 1'b1;
      shallow     = 1'b0;
      for (int k = 0; k < 4; k++) begin
        held_enough = held_enough && (skipped[k] || held[4 * g + k] >= 5'(since[k]) + 5'(ADVANCE_THRESHOLD));
        deep        = deep && (avail[k] >= 6'(since[k]) + 6'(ADVANCE_THRESHOLD + BACKLOG_MARK));
        shallow     = shallow || (avail[k] < 6'(since[k]) + 6'(ADVANCE_THRESHOLD + 1));
      end
    end

    // A backlog in the transparent path would reach the partner group's
    // transmit FIFOs faster than they drain. While the group holds one, it
    // advances only into the room that the partner's levels, the advances in
    // flight and the reads meanwhile leave, and relay_path deletes the
    // backlog's idle words.
    assign tx_limit = 6'(TX_FIFO_ENTRIES) + (tx_fast[1 - g] ? 6'(READS_NDR) : 6'(READS_HDR));

    always_comb begin
      tx_room = 1'b1;
      for (int k = 0; k < 4; k++)
        tx_room = tx_room && (6'(tx_depth[4 * (1 - g) + k]) + 6'(since_depth) < tx_limit);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        backlog[g] <= 1'b0;
      else
        backlog[g] <= group_release[g] && !path_fec && (deep || (backlog[g] && !shallow));
    end

    assign credit       = free_entries[g] > FREE_BITS'(since_write);
    assign advance_next = group_release[g] && !cancel && held_enough && credit && (tx_room || !backlog[g]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        recent <= '0;
      else
        recent <= {recent[DEPTH_LAG-2:0], advance_next};
    end

    assign group_advance[g] = recent[0];

    if (g == 0) begin : g_replay
      assign replay_next = advance_next && replay_left != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane 0 alone
  // --------------------------------------------------------------------------
  // Configuration requests arrive on lane 0 whenever it is active, so lane 0
  // is never left to flush while it is ready and reports no error. Whenever
  // the host group is not released, lane 0 is released and advanced alone,
  // whenever it holds a word, and relay_path takes only requests from those
  // words. When the group's release falls, lane 0 is taken over on the same
  // edge, so its FIFO keeps its words. Otherwise it is released alone on its
  // own marker, after the group's hold-off.
  //
  // To rejoin, lane 0 stops at the first marker that relay_path sees among
  // its words once every host lane is ready. The advances then in flight
  // read up to four more words, which relay_path keeps with the marker. The
  // group gathers with lane 0 counted from that marker, and its first
  // advances skip lane 0 while relay_path replays the words kept. A lane 0
  // more than the stated skew ahead of the other three has stopped at the
  // wrong marker and goes on to the next.
  logic [3:0] lone_hold;
  logic       lone_trouble;
  logic       lone_handover;
  logic       lone_drop;
  logic       lone_next;
  logic       host_ready;
  logic [2:0] in_flight;

  always_comb begin
    lone_ahead = 1'b0;
    for (int k = 1; k < 4; k++)
      if (lone_level > 6'(held[k]) + 6'(DESKEW_DEPTH + 1))
        lone_ahead = lone_found;
    in_flight = '0;
    for (int i = 0; i < HELD_LAG; i++)
      in_flight = in_flight + 3'(lone_recent[i]);
  end

  assign host_ready    = &rx_ready[3:0];
  assign lone_trouble  = !rx_ready[0] || (|lane_errors[0]) || group_release[0];
  assign lone_handover = group_release[0] && group_trouble[0] && rx_ready[0] && !(|lane_errors[0]);
  assign lone_hit      = lone_release && !lone_found && !group_release[0] && host_ready && lone_marker;
  assign lone_drop     = lone_found && !group_release[0] && (lone_ahead || !host_ready || (|lane_errors[0]));
  assign lone_next     = lone_release && !lone_trouble && !lone_found && !lone_hit
                         && (held[0] >= 5'(lone_since) + 5'(ADVANCE_THRESHOLD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lone_release <= 1'b0;
      lone_hold    <= '0;
    end else if (lone_handover) begin
      lone_release <= 1'b1;
      lone_hold    <= '0;
    end else if (lone_trouble) begin
      lone_release <= 1'b0;
      lone_hold    <= 4'(HOLD_OFF - 1);
    end else if (lone_hold != '0) begin
      lone_hold    <= lone_hold - 4'd1;
    end else if (marker[0]) begin
      lone_release <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lone_found <= 1'b0;
    else if (lone_hit)
      lone_found <= 1'b1;
    else if (lone_drop || lone_trouble || !lone_release)
      lone_found <= 1'b0;
  end

  // Words kept in relay_path: the marker and the reads in flight behind it
  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_left <= '0;
    else if (lone_hit)
      replay_left <= 3'd1 + in_flight;
    else if (lone_drop || (group_release[0] && group_trouble[0]))
      replay_left <= '0;
    else if (replay_next)
      replay_left <= replay_left - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lone_recent <= '0;
      skip_recent <= '0;
    end else begin
      lone_recent <= {lone_recent[HELD_LAG-2:0], lone_next};
      skip_recent <= {skip_recent[HELD_LAG-2:0], replay_next};
    end
  end

  assign lone_advance   = lone_recent[0];
  assign replay_advance = skip_recent[0];

endmodule
