// ============================================================================
// clock_mux.sv : functional or scan clock select
// ============================================================================

module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk
);

  assign clk = select ? scan_clk : func_clk;

endmodule
