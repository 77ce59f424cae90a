// ============================================================================
// rx_capture.sv : receive PHY input register
// ============================================================================

module rx_capture
  import relay_pkg::*;
(
  input  logic                 clk,
  input  logic [WORD_BITS-1:0] phy_data,
  output logic [WORD_BITS-1:0] data
);

  // No reset, so that nothing sits between the pin and the flop
  always_ff @(posedge clk)
    data <= phy_data;

endmodule
