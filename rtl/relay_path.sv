// ============================================================================
// relay_path.sv : lane routes, idle insertion and deletion, substitution
// ============================================================================

module relay_path
  import relay_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Switch register broadcast
  input  logic                                switch_speed,
  input  logic                                switch_path,
  output logic                                applied_speed,
  output logic                                applied_path,
  output logic                                next_path,

  // Deskewed words from the lanes
  input  logic [LANES-1:0][WORD_BITS-1:0]     rx_word_data,
  input  logic [LANES-1:0][1:0]               rx_word_type,
  input  logic [LANES-1:0]                    rx_word_valid,

  // Words to the transmitters
  output logic [LANES-1:0][WORD_BITS-1:0]     tx_word_data,
  output logic [LANES-1:0]                    tx_word_valid,

  // Registered transmit status of the lanes
  input  logic [LANES-1:0][4:0]               tx_level,
  input  logic [LANES-1:0]                    tx_ready,

  // FEC ports, index 0 h2c and 1 c2h
  output logic [1:0]                          fec_write_valid,
  output logic [1:0][FEC_BITS-1:0]            fec_write_data,
  input  logic [1:0]                          fec_word_valid,
  input  logic [1:0][FEC_BITS-1:0]            fec_word_data,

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

  logic [1:0]                         switch_in;
  logic [1:0]                         applied;
  logic [LANES-1:0][WORD_BITS-1:0]    rx_data;
  logic [LANES-1:0][1:0]              rx_type;
  logic [LANES-1:0]                   rx_valid;
  logic [LANES-1:0]                   rx_idle;
  logic [LANES-1:0]                   rx_marker;
  logic [LANES-1:0]                   deletable;
  logic [1:0]                         group_high;
  logic [1:0]                         group_ready;
  logic [1:0]                         forward;
  logic [1:0]                         from_codec;
  logic [1:0]                         insert;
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
      switch_in <= SWITCH_RESET;
      applied   <= SWITCH_RESET;
    end else begin
      switch_in <= {switch_path, switch_speed};
      applied   <= switch_in;
    end
  end

  assign applied_speed = applied[0];
  assign applied_path  = applied[1];
  assign next_path     = switch_in[1];

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rx_data <= rx_word_data;
    rx_type <= rx_word_type;
    if (!rst_n)
      rx_valid <= '0;
    else
      rx_valid <= rx_word_valid;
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

  // Requests on lane 0 are served in both paths. Only the transparent path
  // takes them out of the stream; the codec's stream must reach it unaltered.
  assign cfg_request_valid = rx_valid[0] && (rx_type[0] == TYPE_CFG);
  assign cfg_request_taken = !applied_path && cfg_request_valid;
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

    assign source_valid = |rx_valid[4 * g +: 4];
    assign delete       = !applied_path && (&deletable[4 * g +: 4]) && group_high[1 - g];
    assign forward[g]   = !applied_path && source_valid && !delete;

    assign fec_write_valid[g] = applied_path && source_valid;
    assign fec_write_data[g]  = rx_data[4 * g +: 4];

    assign misaligned_next[g] = (|rx_marker[4 * g +: 4]) && !(&rx_marker[4 * g +: 4]);
  end

  // Destination group h takes codec words from FEC port 1 - h, and gets idle
  // words in a cycle with nothing from its source.
  // A write shows in sts_tx_level only WRITE_LAG edges after the transmit
  // register takes it (lane tx_word_ register, FIFO write, sts_ register, top
  // status register). Insertion counts the writes not yet shown, because
  // without them it overshoots past TX_READY_MARK and holds off the codec.
  for (genvar h = 0; h < 2; h++) begin : g_destination
    logic [WRITE_LAG-1:0] recent;
    logic [2:0]           unseen;
    logic                 low;
    logic                 room;

    always_ff @(posedge clk) begin
      if (!rst_n)
        recent <= '0;
      else
        recent <= {recent[WRITE_LAG-2:0], next_valid[4 * h]};
    end

    always_comb begin
      unseen = '0;
      for (int i = 0; i < WRITE_LAG; i++)
        unseen = unseen + 3'(recent[i]);
      low  = 1'b0;
      room = 1'b1;
      for (int k = 0; k < 4; k++) begin
        low  = low || (tx_level[4 * h + k] + 5'(unseen) < 5'(TX_LOW_MARK));
        room = room && (tx_level[4 * h + k] + 5'(unseen) < 5'(TX_READY_MARK));
      end
    end

    assign from_codec[h] = applied_path && fec_word_valid[1 - h];
    // A lane that lags its group, after its own reset, must not overfill the
    // other three: insertion also needs room below the ready mark in all four.
    assign insert[h]     = !(forward[1 - h] || from_codec[h]) && low && room && group_ready[h];
  end

  // The response takes the place of an idle word from lane 4 to lane 0. The
  // take goes to cfg_decoder from a register, so the decoder still shows the
  // response for one cycle after it, and that cycle is skipped.
  assign substitute = forward[1] && rx_idle[4] && cfg_response_valid && !cfg_response_taken;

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
      next_valid[l] = forward[1 - l / 4] || from_codec[l / 4] || insert[l / 4];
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
