// ============================================================================
// relay.sv : top level, eight lanes and the cross-lane units
// ============================================================================

module relay
  import relay_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rx_clk0,
  input  logic                   rx_clk1,
  input  logic                   rx_clk2,
  input  logic                   rx_clk3,
  input  logic                   rx_clk4,
  input  logic                   rx_clk5,
  input  logic                   rx_clk6,
  input  logic                   rx_clk7,
  input  logic                   tx_clk0,
  input  logic                   tx_clk1,
  input  logic                   tx_clk2,
  input  logic                   tx_clk3,
  input  logic                   tx_clk4,
  input  logic                   tx_clk5,
  input  logic                   tx_clk6,
  input  logic                   tx_clk7,
  input  logic                   scan_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_rst_n0,
  input  logic                   rx_rst_n1,
  input  logic                   rx_rst_n2,
  input  logic                   rx_rst_n3,
  input  logic                   rx_rst_n4,
  input  logic                   rx_rst_n5,
  input  logic                   rx_rst_n6,
  input  logic                   rx_rst_n7,
  input  logic                   tx_rst_n0,
  input  logic                   tx_rst_n1,
  input  logic                   tx_rst_n2,
  input  logic                   tx_rst_n3,
  input  logic                   tx_rst_n4,
  input  logic                   tx_rst_n5,
  input  logic                   tx_rst_n6,
  input  logic                   tx_rst_n7,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [WORD_BITS-1:0]   phy_rx_data0,
  input  logic [WORD_BITS-1:0]   phy_rx_data1,
  input  logic [WORD_BITS-1:0]   phy_rx_data2,
  input  logic [WORD_BITS-1:0]   phy_rx_data3,
  input  logic [WORD_BITS-1:0]   phy_rx_data4,
  input  logic [WORD_BITS-1:0]   phy_rx_data5,
  input  logic [WORD_BITS-1:0]   phy_rx_data6,
  input  logic [WORD_BITS-1:0]   phy_rx_data7,
  output logic [WORD_BITS-1:0]   phy_tx_data0,
  output logic [WORD_BITS-1:0]   phy_tx_data1,
  output logic [WORD_BITS-1:0]   phy_tx_data2,
  output logic [WORD_BITS-1:0]   phy_tx_data3,
  output logic [WORD_BITS-1:0]   phy_tx_data4,
  output logic [WORD_BITS-1:0]   phy_tx_data5,
  output logic [WORD_BITS-1:0]   phy_tx_data6,
  output logic [WORD_BITS-1:0]   phy_tx_data7,
  output logic [FEC_BITS-1:0]    fec_h2c_out_data,
  output logic                   fec_h2c_out_valid,
  input  logic                   fec_h2c_out_ready,
  input  logic [FEC_BITS-1:0]    fec_h2c_in_data,
  input  logic                   fec_h2c_in_valid,
  output logic                   fec_h2c_in_ready,
  output logic [FEC_BITS-1:0]    fec_c2h_out_data,
  output logic                   fec_c2h_out_valid,
  input  logic                   fec_c2h_out_ready,
  input  logic [FEC_BITS-1:0]    fec_c2h_in_data,
  input  logic                   fec_c2h_in_valid,
  output logic                   fec_c2h_in_ready
);

  logic                                clk;
  logic                                core_reset_sync_n;
  logic                                rst_n;
  logic [23:0]                         timestamp;

  // Lane ports
  logic [LANES-1:0][WORD_BITS-1:0]     rx_word_data;
  logic [LANES-1:0][1:0]               rx_word_type;
  logic [LANES-1:0]                    rx_word_valid;
  logic [LANES-1:0][WORD_BITS-1:0]     tx_word_data;
  logic [LANES-1:0]                    tx_word_valid;
  logic [LANES-1:0]                    sts_marker;
  logic [LANES-1:0][4:0]               sts_held;
  logic [LANES-1:0][4:0]               sts_tx_level;
  logic [LANES-1:0]                    sts_rx_ready;
  logic [LANES-1:0]                    sts_tx_ready;
  logic [LANES-1:0][2:0]               sts_state;
  logic [LANES-1:0]                    sts_speed;
  logic [LANES-1:0]                    sts_path;
  logic [LANES-1:0][3:0]               sts_errors;
  logic [LANES-1:0]                    log_valid;
  logic [LANES-1:0][39:0]              log_entry;

  // Registered lane status
  logic [LANES-1:0]                    marker_q;
  logic [LANES-1:0][4:0]               held_q;
  logic [LANES-1:0][4:0]               tx_level_q;
  logic [LANES-1:0]                    rx_ready_q;
  logic [LANES-1:0]                    tx_ready_q;
  logic [LANES-1:0][2:0]               state_q;
  logic [LANES-1:0][2:0]               errors_q;
  logic [LANES-1:0][1:0]               deskew_errors;
  logic [LANES-1:0]                    tx_errors;

  // Central registers
  logic                                switch_speed;
  logic                                switch_path;
  logic                                switch_settled;
  logic [1:0]                          group_release;
  logic [1:0]                          group_advance;
  logic                                lone_release;
  logic                                lone_advance;
  logic                                lone_marker;
  logic                                replay_advance;
  logic [1:0]                          backlog;
  logic [LANES-1:0][4:0]               tx_depth;
  logic [1:0]                          tx_fast;
  logic                                decoder_idle;
  logic [7:0]                          sup_speed;
  logic [7:0]                          sup_width;

  // Path and FEC ports
  logic                                applied_path;
  logic                                next_path;
  logic [1:0]                          fec_write_valid;
  logic [1:0][FEC_BITS-1:0]            fec_write_data;
  logic [1:0]                          fec_word_valid;
  logic [1:0]                          fec_word_offered;
  logic [1:0]                          fec_accept;
  logic [1:0][FEC_BITS-1:0]            fec_word_data;
  logic [1:0][2:0]                     fec_free;
  logic [1:0][CODEC_COUNT_BITS-1:0]    codec_words;
  logic [1:0]                          misaligned;
  logic [1:0]                          skew_error;
  logic [1:0]                          group_fault;

  // Configuration
  logic                                cfg_request_valid;
  logic [79:8]                         cfg_request_data;
  logic                                cfg_response_valid;
  logic [WORD_BITS-1:0]                cfg_response_data;
  logic                                cfg_response_taken;
  logic                                switch_write;
  logic [1:0]                          switch_value;
  logic [LANES-1:0]                    log_read;
  logic [7:0]                          log_address;
  logic [LANES-1:0]                    log_read_valid;
  logic [LANES-1:0][63:0]              log_read_data;
  logic [LANES-1:0][7:0]               log_pointer;
  logic [LANES-1:0]                    log_wrapped;

  // --------------------------------------------------------------------------
  // Core clock and reset
  // --------------------------------------------------------------------------
  clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk      (clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  // Two more stages, so the reset is synchronous at every register it reaches
  sync_bit u_core_reset_stage (
    .clk (clk),
    .d   (core_reset_sync_n),
    .q   (rst_n)
  );

  // Log timestamp
  always_ff @(posedge clk) begin
    if (!rst_n)
      timestamp <= '0;
    else
      timestamp <= timestamp + 24'd1;
  end

  // --------------------------------------------------------------------------
  // Lane status registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    held_q     <= sts_held;
    tx_level_q <= sts_tx_level;
    state_q    <= sts_state;
    if (!rst_n) begin
      marker_q   <= '0;
      rx_ready_q <= '0;
      tx_ready_q <= '0;
      errors_q   <= '0;
    end else begin
      marker_q   <= sts_marker;
      rx_ready_q <= sts_rx_ready;
      tx_ready_q <= sts_tx_ready;
      for (int n = 0; n < LANES; n++)
        errors_q[n] <= sts_errors[n][2:0];
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      deskew_errors[n] = errors_q[n][1:0];
      tx_errors[n]     = errors_q[n][2];
    end
  end

  // --------------------------------------------------------------------------
  // Switchover and deskew
  // --------------------------------------------------------------------------
  // Both units drive the lanes' ctl_ ports and relay_path straight from their
  // registers, with no register on the way, so that all of them take a
  // change on the same edge.
  switch_seq u_switch_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (switch_write),
    .write_value   (switch_value),
    .response_sent (cfg_response_taken),
    .decoder_idle  (decoder_idle),
    .codec_words   (codec_words),
    .speed         (switch_speed),
    .path          (switch_path),
    .settled       (switch_settled)
  );

  deskew_ctl u_deskew_ctl (
    .clk            (clk),
    .rst_n          (rst_n),
    .marker         (marker_q),
    .rx_ready       (rx_ready_q),
    .lane_errors    (deskew_errors),
    .held           (held_q),
    .misaligned     (misaligned),
    .lone_marker    (lone_marker),
    .free_entries   (fec_free),
    .tx_depth       (tx_depth),
    .tx_fast        (tx_fast),
    .path_fec       (next_path),
    .group_release  (group_release),
    .group_advance  (group_advance),
    .lone_release   (lone_release),
    .lone_advance   (lone_advance),
    .replay_advance (replay_advance),
    .skew_error     (skew_error),
    .backlog        (backlog)
  );

  assign group_fault = misaligned | skew_error;

  // --------------------------------------------------------------------------
  // Routes and FEC ports
  // --------------------------------------------------------------------------
  relay_path u_relay_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .switch_path        (switch_path),
    .applied_path       (applied_path),
    .next_path          (next_path),
    .rx_word_data       (rx_word_data),
    .rx_word_type       (rx_word_type),
    .rx_word_valid      (rx_word_valid),
    .lone_advance       (lone_advance),
    .replay_advance     (replay_advance),
    .lone_marker        (lone_marker),
    .backlog            (backlog),
    .tx_fast            (tx_fast),
    .tx_word_data       (tx_word_data),
    .tx_word_valid      (tx_word_valid),
    .tx_level           (tx_level_q),
    .tx_ready           (tx_ready_q),
    .tx_errors          (tx_errors),
    .tx_depth           (tx_depth),
    .fec_write_valid    (fec_write_valid),
    .fec_write_data     (fec_write_data),
    .fec_word_valid     (fec_word_valid),
    .fec_word_data      (fec_word_data),
    .fec_word_offered   (fec_word_offered),
    .fec_accept         (fec_accept),
    .cfg_request_valid  (cfg_request_valid),
    .cfg_request_data   (cfg_request_data),
    .cfg_response_valid (cfg_response_valid),
    .cfg_response_data  (cfg_response_data),
    .cfg_response_taken (cfg_response_taken),
    .misaligned         (misaligned)
  );

  // North port: host group to the codec, codec to the cable group
  fec_port u_fec_north (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .path_fec      (applied_path),
    .next_path_fec (next_path),
    .write_valid   (fec_write_valid[0]),
    .write_data    (fec_write_data[0]),
    .free_entries  (fec_free[0]),
    .out_data      (fec_h2c_out_data),
    .out_valid     (fec_h2c_out_valid),
    .out_ready     (fec_h2c_out_ready),
    .in_data       (fec_h2c_in_data),
    .in_valid      (fec_h2c_in_valid),
    .in_ready      (fec_h2c_in_ready),
    .word_valid    (fec_word_valid[0]),
    .word_data     (fec_word_data[0]),
    .word_offered  (fec_word_offered[0]),
    .accept        (fec_accept[1]),
    .tx_ready      (tx_ready_q[7:4]),
    .codec_words   (codec_words[0])
  );

  // South port: cable group to the codec, codec to the host group
  fec_port u_fec_south (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .path_fec      (applied_path),
    .next_path_fec (next_path),
    .write_valid   (fec_write_valid[1]),
    .write_data    (fec_write_data[1]),
    .free_entries  (fec_free[1]),
    .out_data      (fec_c2h_out_data),
    .out_valid     (fec_c2h_out_valid),
    .out_ready     (fec_c2h_out_ready),
    .in_data       (fec_c2h_in_data),
    .in_valid      (fec_c2h_in_valid),
    .in_ready      (fec_c2h_in_ready),
    .word_valid    (fec_word_valid[1]),
    .word_data     (fec_word_data[1]),
    .word_offered  (fec_word_offered[1]),
    .accept        (fec_accept[0]),
    .tx_ready      (tx_ready_q[3:0]),
    .codec_words   (codec_words[1])
  );

  // --------------------------------------------------------------------------
  // Configuration and exchange logs
  // --------------------------------------------------------------------------
  cfg_decoder u_cfg_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_valid  (cfg_request_valid),
    .request_data   (cfg_request_data),
    .response_valid (cfg_response_valid),
    .response_data  (cfg_response_data),
    .response_taken (cfg_response_taken),
    .idle           (decoder_idle),
    .switch_write   (switch_write),
    .switch_value   (switch_value),
    .switch_setting ({switch_path, switch_speed}),
    .switch_settled (switch_settled),
    .sup_speed      (sup_speed),
    .sup_width      (sup_width),
    .rx_ready       (rx_ready_q),
    .tx_ready       (tx_ready_q),
    .released       (group_release),
    .lane_errors    (errors_q),
    .misaligned     (group_fault),
    .lane_state     (state_q),
    .codec_words    (codec_words),
    .log_pointer    (log_pointer),
    .log_wrapped    (log_wrapped),
    .log_read       (log_read),
    .log_address    (log_address),
    .log_read_valid (log_read_valid),
    .log_read_data  (log_read_data)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_log
    exch_log u_exch_log (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .timestamp     (timestamp),
      .log_valid     (log_valid[n]),
      .log_entry     (log_entry[n]),
      .read_request  (log_read[n]),
      .read_address  (log_address),
      .read_valid    (log_read_valid[n]),
      .read_data     (log_read_data[n]),
      .write_pointer (log_pointer[n]),
      .wrapped       (log_wrapped[n])
    );
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // Both clock pins of a lane take the top's muxed core clock, so that scan_clk
  // reaches the lanes through the core_clk trunk as it reaches the top's
  // registers. The lane's own muxes then pass that clock in either mode. A
  // lane's scan_clk pin feeds only the scan inputs of its clock muxes, so it
  // takes the muxed core clock through a clock mux of its own, which passes
  // it in test mode and holds the pin low in func mode. The lane clocks,
  // resets and test controls come straight from the ports.
  logic [LANES-1:0] lane_scan_clk;
  logic [LANES*LANE_SCAN_CHAINS-1:0] lane_scan_out;

  for (genvar n = 0; n < LANES; n++) begin : g_lane_scan
    clock_mux u_scan_mux (
      .func_clk (1'b0),
      .scan_clk (clk),
      .select   (test_mode),
      .clk      (lane_scan_clk[n])
    );
  end

  lane u_lane0 (
    .rx_clk        (rx_clk0),
    .tx_clk        (tx_clk0),
    .core_clk      (clk),
    .scan_clk      (lane_scan_clk[0]),
    .rx_rst_n      (rx_rst_n0),
    .tx_rst_n      (tx_rst_n0),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:0]),
    .scan_out      (lane_scan_out[15:0]),
    .phy_rx_data   (phy_rx_data0),
    .phy_tx_data   (phy_tx_data0),
    .rx_word_data  (rx_word_data[0]),
    .rx_word_type  (rx_word_type[0]),
    .rx_word_valid (rx_word_valid[0]),
    .tx_word_data  (tx_word_data[0]),
    .tx_word_valid (tx_word_valid[0]),
    .ctl_speed     (switch_speed),
    .ctl_path      (switch_path),
    .ctl_release   (group_release[0] || lone_release),
    .ctl_advance   ((group_advance[0] && !replay_advance) || lone_advance),
    .ctl_sup_speed (sup_speed),
    .ctl_sup_width (sup_width),
    .ctl_lane_id   (3'd0),
    .sts_marker    (sts_marker[0]),
    .sts_held      (sts_held[0]),
    .sts_tx_level  (sts_tx_level[0]),
    .sts_rx_ready  (sts_rx_ready[0]),
    .sts_tx_ready  (sts_tx_ready[0]),
    .sts_state     (sts_state[0]),
    .sts_speed     (sts_speed[0]),
    .sts_path      (sts_path[0]),
    .sts_errors    (sts_errors[0]),
    .log_valid     (log_valid[0]),
    .log_entry     (log_entry[0])
  );

  lane u_lane1 (
    .rx_clk        (rx_clk1),
    .tx_clk        (tx_clk1),
    .core_clk      (clk),
    .scan_clk      (lane_scan_clk[1]),
    .rx_rst_n      (rx_rst_n1),
    .tx_rst_n      (tx_rst_n1),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:16]),
    .scan_out      (lane_scan_out[31:16]),
    .phy_rx_data   (phy_rx_data1),
    .phy_tx_data   (phy_tx_data1),
    .rx_word_data  (rx_word_data[1]),
    .rx_word_type  (rx_word_type[1]),
    .rx_word_valid (rx_word_valid[1]),
    .tx_word_data  (tx_word_data[1]),
    .tx_word_valid (tx_word_valid[1]),
    .ctl_speed     (switch_speed),
    .ctl_path      (switch_path),
    .ctl_release   (group_release[0]),
    .ctl_advance   (group_advance[0]),
    .ctl_sup_speed (sup_speed),
    .ctl_sup_width (sup_width),
    .ctl_lane_id   (3'd1),
    .sts_marker    (sts_marker[1]),
    .sts_held      (sts_held[1]),
    .sts_tx_level  (sts_tx_level[1]),
    .sts_rx_ready  (sts_rx_ready[1]),
    .sts_tx_ready  (sts_tx_ready[1]),
    .sts_state     (sts_state[1]),
    .sts_speed     (sts_speed[1]),
    .sts_path      (sts_path[1]),
    .sts_errors    (sts_errors[1]),
    .log_valid     (log_valid[1]),
    .log_entry     (log_entry[1])
  );

  lane u_lane2 (
    .rx_clk        (rx_clk2),
    .tx_clk        (tx_clk2),
    .core_clk      (clk),
    .scan_clk      (lane_scan_clk[2]),
    .rx_rst_n      (rx_rst_n2),
    .tx_rst_n      (tx_rst_n2),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:32]),
    .scan_out      (lane_scan_out[47:32]),
    .phy_rx_data   (phy_rx_data2),
    .phy_tx_data   (phy_tx_data2),
    .rx_word_data  (rx_word_data[2]),
    .rx_word_type  (rx_word_type[2]),
    .rx_word_valid (rx_word_valid[2]),
    .tx_word_data  (tx_word_data[2]),
    .tx_word_valid (tx_word_valid[2]),
    .ctl_speed     (switch_speed),
    .ctl_path      (switch_path),
    .ctl_release   (group_release[0]),
    .ctl_advance   (group_advance[0]),
    .ctl_sup_speed (sup_speed),
    .ctl_sup_width (sup_width),
    .ctl_lane_id   (3'd2),
    .sts_marker    (sts_marker[2]),
    .sts_held      (sts_held[2]),
    .sts_tx_level  (sts_tx_level[2]),
    .sts_rx_ready  (sts_rx_ready[2]),
    .sts_tx_ready  (sts_tx_ready[2]),
    .sts_state     (sts_state[2]),
    .sts_speed     (sts_speed[2]),
    .sts_path      (sts_path[2]),
    .sts_errors    (sts_errors[2]),
    .log_valid     (log_valid[2]),
    .log_entry     (log_entry[2])
  );

  lane u_lane3 (
    .rx_clk        (rx_clk3),
    .tx_clk        (tx_clk3),
    .core_clk      (clk),
    .scan_clk      (lane_scan_clk[3]),
    .rx_rst_n      (rx_rst_n3),
    .tx_rst_n      (tx_rst_n3),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:48]),
    .scan_out      (lane_scan_out[63:48]),
    .phy_rx_data   (phy_rx_data3),
    .phy_tx_data   (phy_tx_data3),
    .rx_word_data  (rx_word_data[3]),
    .rx_word_type  (rx_word_type[3]),
    .rx_word_valid (rx_word_valid[3]),
    .tx_word_data  (tx_word_data[3]),
    .tx_word_valid (tx_word_valid[3]),
    .ctl_speed     (switch_speed),
    .ctl_path      (switch_path),
    .ctl_release   (group_release[0]),
    .ctl_advance   (group_advance[0]),
    .ctl_sup_speed (sup_speed),
    .ctl_sup_width (sup_width),
    .ctl_lane_id   (3'd3),
    .sts_marker    (sts_marker[3]),
    .sts_held      (sts_held[3]),
    .sts_tx_level  (sts_tx_level[3]),
    .sts_rx_ready  (sts_rx_ready[3]),
    .sts_tx_ready  (sts_tx_ready[3]),
    .sts_state     (sts_state[3]),
    .sts_speed     (sts_speed[3]),
    .sts_path      (sts_path[3]),
    .sts_errors    (sts_errors[3]),
    .log_valid     (log_valid[3]),
    .log_entry     (log_entry[3])
  );

  lane u_lane4 (
    .rx_clk        (rx_clk4),
    .tx_clk        (tx_clk4),
    .core_clk      (clk),
    .scan_clk      (lane_scan_clk[4]),
    .rx_rst_n      (rx_rst_n4),
    .tx_rst_n      (tx_rst_n4),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[79:64]),
    .scan_out      (lane_scan_out[79:64]),
    .phy_rx_data   (phy_rx_data4),
    .phy_tx_data   (phy_tx_data4),
    .rx_word_data  (rx_word_data[4]),
    .rx_word_type  (rx_word_type[4]),
    .rx_word_valid (rx_word_valid[4]),
    .tx_word_data  (tx_word_data[4]),
    .tx_word_valid (tx_word_valid[4]),
    .ctl_speed     (switch_speed),
    .ctl_path      (switch_path),
    .ctl_release   (group_release[1]),
    .ctl_advance   (group_advance[1]),
    .ctl_sup_speed (sup_speed),
    .ctl_sup_width (sup_width),
    .ctl_lane_id   (3'd4),
    .sts_marker    (sts_marker[4]),
    .sts_held      (sts_held[4]),
    .sts_tx_level  (sts_tx_level[4]),
    .sts_rx_ready  (sts_rx_ready[4]),
    .sts_tx_ready  (sts_tx_ready[4]),
    .sts_state     (sts_state[4]),
    .sts_speed     (sts_speed[4]),
    .sts_path      (sts_path[4]),
    .sts_errors    (sts_errors[4]),
    .log_valid     (log_valid[4]),
    .log_entry     (log_entry[4])
  );

  lane u_lane5 (
    .rx_clk        (rx_clk5),
    .tx_clk        (tx_clk5),
    .core_clk      (clk),
    .scan_clk      (lane_scan_clk[5]),
    .rx_rst_n      (rx_rst_n5),
    .tx_rst_n      (tx_rst_n5),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[95:80]),
    .scan_out      (lane_scan_out[95:80]),
    .phy_rx_data   (phy_rx_data5),
    .phy_tx_data   (phy_tx_data5),
    .rx_word_data  (rx_word_data[5]),
    .rx_word_type  (rx_word_type[5]),
    .rx_word_valid (rx_word_valid[5]),
    .tx_word_data  (tx_word_data[5]),
    .tx_word_valid (tx_word_valid[5]),
    .ctl_speed     (switch_speed),
    .ctl_path      (switch_path),
    .ctl_release   (group_release[1]),
    .ctl_advance   (group_advance[1]),
    .ctl_sup_speed (sup_speed),
    .ctl_sup_width (sup_width),
    .ctl_lane_id   (3'd5),
    .sts_marker    (sts_marker[5]),
    .sts_held      (sts_held[5]),
    .sts_tx_level  (sts_tx_level[5]),
    .sts_rx_ready  (sts_rx_ready[5]),
    .sts_tx_ready  (sts_tx_ready[5]),
    .sts_state     (sts_state[5]),
    .sts_speed     (sts_speed[5]),
    .sts_path      (sts_path[5]),
    .sts_errors    (sts_errors[5]),
    .log_valid     (log_valid[5]),
    .log_entry     (log_entry[5])
  );

  lane u_lane6 (
    .rx_clk        (rx_clk6),
    .tx_clk        (tx_clk6),
    .core_clk      (clk),
    .scan_clk      (lane_scan_clk[6]),
    .rx_rst_n      (rx_rst_n6),
    .tx_rst_n      (tx_rst_n6),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[111:96]),
    .scan_out      (lane_scan_out[111:96]),
    .phy_rx_data   (phy_rx_data6),
    .phy_tx_data   (phy_tx_data6),
    .rx_word_data  (rx_word_data[6]),
    .rx_word_type  (rx_word_type[6]),
    .rx_word_valid (rx_word_valid[6]),
    .tx_word_data  (tx_word_data[6]),
    .tx_word_valid (tx_word_valid[6]),
    .ctl_speed     (switch_speed),
    .ctl_path      (switch_path),
    .ctl_release   (group_release[1]),
    .ctl_advance   (group_advance[1]),
    .ctl_sup_speed (sup_speed),
    .ctl_sup_width (sup_width),
    .ctl_lane_id   (3'd6),
    .sts_marker    (sts_marker[6]),
    .sts_held      (sts_held[6]),
    .sts_tx_level  (sts_tx_level[6]),
    .sts_rx_ready  (sts_rx_ready[6]),
    .sts_tx_ready  (sts_tx_ready[6]),
    .sts_state     (sts_state[6]),
    .sts_speed     (sts_speed[6]),
    .sts_path      (sts_path[6]),
    .sts_errors    (sts_errors[6]),
    .log_valid     (log_valid[6]),
    .log_entry     (log_entry[6])
  );

  lane u_lane7 (
    .rx_clk        (rx_clk7),
    .tx_clk        (tx_clk7),
    .core_clk      (clk),
    .scan_clk      (lane_scan_clk[7]),
    .rx_rst_n      (rx_rst_n7),
    .tx_rst_n      (tx_rst_n7),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[127:112]),
    .scan_out      (lane_scan_out[127:112]),
    .phy_rx_data   (phy_rx_data7),
    .phy_tx_data   (phy_tx_data7),
    .rx_word_data  (rx_word_data[7]),
    .rx_word_type  (rx_word_type[7]),
    .rx_word_valid (rx_word_valid[7]),
    .tx_word_data  (tx_word_data[7]),
    .tx_word_valid (tx_word_valid[7]),
    .ctl_speed     (switch_speed),
    .ctl_path      (switch_path),
    .ctl_release   (group_release[1]),
    .ctl_advance   (group_advance[1]),
    .ctl_sup_speed (sup_speed),
    .ctl_sup_width (sup_width),
    .ctl_lane_id   (3'd7),
    .sts_marker    (sts_marker[7]),
    .sts_held      (sts_held[7]),
    .sts_tx_level  (sts_tx_level[7]),
    .sts_rx_ready  (sts_rx_ready[7]),
    .sts_tx_ready  (sts_tx_ready[7]),
    .sts_state     (sts_state[7]),
    .sts_speed     (sts_speed[7]),
    .sts_path      (sts_path[7]),
    .sts_errors    (sts_errors[7]),
    .log_valid     (log_valid[7]),
    .log_entry     (log_entry[7])
  );

  // A lane's chains end at flops inside the partition. test_mode holds
  // their outputs low in func mode, so that the test port is quiet and
  // shows no lane state while the relay runs, and the partition's clock
  // insertion, which its timing view folds into the clock-to-output arcs,
  // bounds no func path. In shift test_mode is 1 and the chains pass.
  assign scan_out[LANES*LANE_SCAN_CHAINS-1:0] = lane_scan_out & {LANES*LANE_SCAN_CHAINS{test_mode}};

  // The top's own scan chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Switchover check
  // --------------------------------------------------------------------------
  // Every lane reports its applied setting one edge after its apply register,
  // and every apply register takes the switch register two edges after it.
  logic [3:0] settle_count;
  logic       scanned;
  logic [1:0] switch_delayed1;
  logic [1:0] switch_delayed2;
  logic [1:0] switch_delayed3;

  always_ff @(posedge clk) begin
    switch_delayed1 <= {switch_path, switch_speed};
    switch_delayed2 <= switch_delayed1;
    switch_delayed3 <= switch_delayed2;
    if (!rst_n)
      settle_count <= '0;
    else if (settle_count != 4'hF)
      settle_count <= settle_count + 4'd1;
    if (!rst_n)
      scanned <= 1'b0;
    else if (test_mode)
      scanned <= 1'b1;
  end

  // The lanes take the core reset two edges before the top, whose own
  // synchronizer has a stage more, so the check stops as soon as the reset
  // pin falls. A scan shift loads the apply and
  // status registers with chain data, so the check waits for the reset
  // that follows test mode.
  always @(posedge clk) begin
    if (settle_count == 4'hF && core_rst_n && !test_mode && !scanned) begin
      for (int n = 0; n < LANES; n++)
        assert ({sts_path[n], sts_speed[n]} == switch_delayed3);
      assert (applied_path == switch_delayed2[1]);
    end
  end

endmodule
