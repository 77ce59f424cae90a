// ============================================================================
// lane_ctl.sv : control input, apply and status registers
// ============================================================================

module lane_ctl
  import relay_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Control ports
  input  logic       ctl_speed,
  input  logic       ctl_path,
  input  logic       ctl_release,
  input  logic       ctl_advance,
  input  logic [7:0] ctl_sup_speed,
  input  logic [7:0] ctl_sup_width,
  input  logic [2:0] ctl_lane_id,

  // Registered controls
  output logic       speed_ndr,
  output logic       path_fec,
  output logic       released,
  output logic       advance,
  output logic [7:0] sup_speed,
  output logic [7:0] sup_width,
  output logic [2:0] lane_id,

  // Unit status
  input  logic       marker,
  input  logic [4:0] held,
  input  logic [4:0] tx_level,
  input  logic       rx_ready,
  input  logic       tx_ready,
  input  logic [2:0] train_state,
  input  logic       lock_loss,
  input  logic       deskew_error,
  input  logic       tx_error,
  input  logic       check_error,

  // Status ports
  output logic       sts_marker,
  output logic [4:0] sts_held,
  output logic [4:0] sts_tx_level,
  output logic       sts_rx_ready,
  output logic       sts_tx_ready,
  output logic [2:0] sts_state,
  output logic       sts_speed,
  output logic       sts_path,
  output logic [3:0] sts_errors
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic speed_in;
  logic path_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speed_in <= SWITCH_RESET[0];
      path_in  <= SWITCH_RESET[1];
      released <= 1'b0;
      advance  <= 1'b0;
    end
    else begin
      speed_in <= ctl_speed;
      path_in  <= ctl_path;
      released <= ctl_release;
      advance  <= ctl_advance;
    end
  end

  always_ff @(posedge clk) begin
    sup_speed <= ctl_sup_speed;
    sup_width <= ctl_sup_width;
    lane_id   <= ctl_lane_id;
  end

  // --------------------------------------------------------------------------
  // Apply registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speed_ndr <= SWITCH_RESET[0];
      path_fec  <= SWITCH_RESET[1];
    end
    else begin
      speed_ndr <= speed_in;
      path_fec  <= path_in;
    end
  end

  // --------------------------------------------------------------------------
  // Status registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_marker   <= 1'b0;
      sts_held     <= '0;
      sts_tx_level <= '0;
      sts_rx_ready <= 1'b0;
      sts_tx_ready <= 1'b0;
      sts_state    <= TRAIN_DOWN;
      sts_speed    <= SWITCH_RESET[0];
      sts_path     <= SWITCH_RESET[1];
      sts_errors   <= '0;
    end
    else begin
      sts_marker   <= marker;
      sts_held     <= held;
      sts_tx_level <= tx_level;
      sts_rx_ready <= rx_ready;
      sts_tx_ready <= tx_ready;
      sts_state    <= train_state;
      sts_speed    <= speed_ndr;
      sts_path     <= path_fec;
      sts_errors   <= {check_error, tx_error, deskew_error, lock_loss};
    end
  end

endmodule
