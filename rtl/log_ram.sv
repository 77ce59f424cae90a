// ============================================================================
// log_ram.sv : exchange log SRAM, 256 entries of 64 bits
// ============================================================================

module log_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Read data is registered in the macro and valid for one cycle after the
  // access edge only, so the reader must take it in that cycle.
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
