// ============================================================================
// tx_drive.sv : transmit PHY output register
// ============================================================================

module tx_drive
  import relay_pkg::*;
(
  input  logic                 clk,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 word_valid,
  output logic [WORD_BITS-1:0] phy_data
);

  // No reset of its own: the transmit FIFO holds word_valid low in every reset
  always_ff @(posedge clk)
    phy_data <= word_valid ? word_data : IDLE_WORD;

endmodule
