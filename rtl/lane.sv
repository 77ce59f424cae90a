// ============================================================================
// lane.sv : one PHY lane partition
// ============================================================================

module lane
  import relay_pkg::*;
(
  input  logic                        rx_clk,
  input  logic                        tx_clk,
  input  logic                        core_clk,
  input  logic                        scan_clk,
  input  logic                        rx_rst_n,
  input  logic                        tx_rst_n,
  input  logic                        core_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  input  logic [WORD_BITS-1:0]        phy_rx_data,
  output logic [WORD_BITS-1:0]        phy_tx_data,

  output logic [WORD_BITS-1:0]        rx_word_data,
  output logic [1:0]                  rx_word_type,
  output logic                        rx_word_valid,
  input  logic [WORD_BITS-1:0]        tx_word_data,
  input  logic                        tx_word_valid,

  input  logic                        ctl_speed,
  input  logic                        ctl_path,
  input  logic                        ctl_release,
  input  logic                        ctl_advance,
  input  logic [7:0]                  ctl_sup_speed,
  input  logic [7:0]                  ctl_sup_width,
  input  logic [2:0]                  ctl_lane_id,

  output logic                        sts_marker,
  output logic [4:0]                  sts_held,
  output logic [4:0]                  sts_tx_level,
  output logic                        sts_rx_ready,
  output logic                        sts_tx_ready,
  output logic [2:0]                  sts_state,
  output logic                        sts_speed,
  output logic                        sts_path,
  output logic [3:0]                  sts_errors,
  output logic                        log_valid,
  output logic [39:0]                 log_entry
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  logic rx_clk_root;
  logic tx_clk_root;
  logic core_clk_root;

  clock_mux u_rx_clock_mux (
    .func_clk (rx_clk),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk      (rx_clk_root)
  );

  clock_mux u_tx_clock_mux (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk      (tx_clk_root)
  );

  clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk      (core_clk_root)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each domain's own reset is used as its reset_sync releases it. A reset
  // from another domain enters the buffers' running halves through two more
  // flops, so that it also asserts on the clock.
  logic rx_rst_sync_n;
  logic rx_core_rst_sync_n;
  logic rx_core_rst_late_n;
  logic rx_core_rst_n;
  logic tx_rst_sync_n;
  logic tx_core_rst_sync_n;
  logic tx_core_rst_late_n;
  logic tx_core_rst_n;
  logic core_rst_sync_n;
  logic core_rx_rst_sync_n;
  logic core_rx_rst_late_n;
  logic core_rx_rst_n;
  logic core_tx_rst_sync_n;
  logic core_tx_rst_late_n;
  logic core_tx_rst_n;

  // rx_clk
  reset_sync u_rx_reset (
    .clk       (rx_clk_root),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n)
  );

  reset_sync u_rx_core_reset (
    .clk       (rx_clk_root),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_core_rst_sync_n)
  );

  sync_bit u_rx_core_reset_late (
    .clk (rx_clk_root),
    .d   (rx_core_rst_sync_n),
    .q   (rx_core_rst_late_n)
  );

  assign rx_core_rst_n = rx_core_rst_late_n || test_mode;

  // tx_clk
  reset_sync u_tx_reset (
    .clk       (tx_clk_root),
    .rst_n     (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_sync_n)
  );

  reset_sync u_tx_core_reset (
    .clk       (tx_clk_root),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_core_rst_sync_n)
  );

  sync_bit u_tx_core_reset_late (
    .clk (tx_clk_root),
    .d   (tx_core_rst_sync_n),
    .q   (tx_core_rst_late_n)
  );

  assign tx_core_rst_n = tx_core_rst_late_n || test_mode;

  // core_clk
  reset_sync u_core_reset (
    .clk       (core_clk_root),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_core_rx_reset (
    .clk       (core_clk_root),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rx_rst_sync_n)
  );

  sync_bit u_core_rx_reset_late (
    .clk (core_clk_root),
    .d   (core_rx_rst_sync_n),
    .q   (core_rx_rst_late_n)
  );

  assign core_rx_rst_n = core_rx_rst_late_n || test_mode;

  reset_sync u_core_tx_reset (
    .clk       (core_clk_root),
    .rst_n     (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_tx_rst_sync_n)
  );

  sync_bit u_core_tx_reset_late (
    .clk (core_clk_root),
    .d   (core_tx_rst_sync_n),
    .q   (core_tx_rst_late_n)
  );

  assign core_tx_rst_n = core_tx_rst_late_n || test_mode;

  // ==========================================================================
  // Receive path
  // ==========================================================================
  logic [WORD_BITS-1:0] captured;
  logic [WORD_BITS-1:0] aligned_data;
  logic [1:0]           aligned_type;
  logic                 aligned_valid;
  logic                 aligner_locked;
  logic                 aligner_loss;
  logic [WORD_BITS-1:0] buffered_data;
  logic [1:0]           buffered_type;
  logic                 buffered_valid;
  logic                 rx_up;
  logic                 rx_ready;
  logic                 lock_loss;
  logic [WORD_BITS-1:0] parsed_data;
  logic [1:0]           parsed_type;
  logic                 parsed_valid;
  logic                 parsed_marker;
  logic [2:0]           train_state;
  logic                 check_error;
  logic [4:0]           held;
  logic                 marker;
  logic                 deskew_error;

  rx_capture u_rx_capture (
    .clk      (rx_clk_root),
    .phy_data (phy_rx_data),
    .data     (captured)
  );

  os_aligner u_os_aligner (
    .clk           (rx_clk_root),
    .rst_n         (rx_rst_sync_n),
    .word          (captured),
    .aligned_data  (aligned_data),
    .aligned_type  (aligned_type),
    .aligned_valid (aligned_valid),
    .locked        (aligner_locked),
    .loss          (aligner_loss)
  );

  rx_fifo u_rx_fifo (
    .scan_en          (scan_en),
    .write_clk        (rx_clk_root),
    .write_rst_n      (rx_rst_sync_n),
    .write_core_rst_n (rx_core_rst_n),
    .write_data       (aligned_data),
    .write_type       (aligned_type),
    .write_valid      (aligned_valid),
    .write_locked     (aligner_locked),
    .write_loss       (aligner_loss),
    .read_clk         (core_clk_root),
    .read_rst_n       (core_rst_sync_n),
    .read_rx_rst_n    (core_rx_rst_n),
    .read_data        (buffered_data),
    .read_type        (buffered_type),
    .read_valid       (buffered_valid),
    .read_up          (rx_up),
    .read_ready       (rx_ready),
    .read_loss        (lock_loss)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================
  logic       speed_ndr;
  logic       path_fec;
  logic       released;
  logic       advance;
  logic [7:0] sup_speed;
  logic [7:0] sup_width;
  logic [2:0] lane_id;
  logic [4:0] tx_level;
  logic       tx_up;
  logic       tx_error;

  lane_ctl u_lane_ctl (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .ctl_speed     (ctl_speed),
    .ctl_path      (ctl_path),
    .ctl_release   (ctl_release),
    .ctl_advance   (ctl_advance),
    .ctl_sup_speed (ctl_sup_speed),
    .ctl_sup_width (ctl_sup_width),
    .ctl_lane_id   (ctl_lane_id),
    .speed_ndr     (speed_ndr),
    .path_fec      (path_fec),
    .released      (released),
    .advance       (advance),
    .sup_speed     (sup_speed),
    .sup_width     (sup_width),
    .lane_id       (lane_id),
    .marker        (marker),
    .held          (held),
    .tx_level      (tx_level),
    .rx_ready      (rx_ready),
    .tx_ready      (tx_up),
    .train_state   (train_state),
    .lock_loss     (lock_loss),
    .deskew_error  (deskew_error),
    .tx_error      (tx_error),
    .check_error   (check_error),
    .sts_marker    (sts_marker),
    .sts_held      (sts_held),
    .sts_tx_level  (sts_tx_level),
    .sts_rx_ready  (sts_rx_ready),
    .sts_tx_ready  (sts_tx_ready),
    .sts_state     (sts_state),
    .sts_speed     (sts_speed),
    .sts_path      (sts_path),
    .sts_errors    (sts_errors)
  );

  ts_parser u_ts_parser (
    .clk         (core_clk_root),
    .rst_n       (core_rst_sync_n),
    .rx_ready    (rx_ready),
    .speed_ndr   (speed_ndr),
    .path_fec    (path_fec),
    .sup_speed   (sup_speed),
    .sup_width   (sup_width),
    .lane_id     (lane_id),
    .in_data     (buffered_data),
    .in_type     (buffered_type),
    .in_valid    (buffered_valid),
    .out_data    (parsed_data),
    .out_type    (parsed_type),
    .out_valid   (parsed_valid),
    .out_marker  (parsed_marker),
    .train_state (train_state),
    .check_error (check_error),
    .log_valid   (log_valid),
    .log_entry   (log_entry)
  );

  deskew_fifo u_deskew_fifo (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .rx_up         (rx_up),
    .rx_ready      (rx_ready),
    .released      (released),
    .advance       (advance),
    .word_data     (parsed_data),
    .word_type     (parsed_type),
    .word_valid    (parsed_valid),
    .word_marker   (parsed_marker),
    .rx_word_data  (rx_word_data),
    .rx_word_type  (rx_word_type),
    .rx_word_valid (rx_word_valid),
    .held          (held),
    .marker        (marker),
    .error         (deskew_error)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================
  logic [WORD_BITS-1:0] tx_read_data;
  logic                 tx_read_valid;

  tx_fifo u_tx_fifo (
    .scan_en         (scan_en),
    .write_clk       (core_clk_root),
    .write_rst_n     (core_rst_sync_n),
    .write_tx_rst_n  (core_tx_rst_n),
    .word_data       (tx_word_data),
    .word_valid      (tx_word_valid),
    .write_level     (tx_level),
    .write_up        (tx_up),
    .write_error     (tx_error),
    .read_clk        (tx_clk_root),
    .read_rst_n      (tx_rst_sync_n),
    .read_core_rst_n (tx_core_rst_n),
    .read_data       (tx_read_data),
    .read_valid      (tx_read_valid)
  );

  tx_drive u_tx_drive (
    .clk        (tx_clk_root),
    .word_data  (tx_read_data),
    .word_valid (tx_read_valid),
    .phy_data   (phy_tx_data)
  );

endmodule
