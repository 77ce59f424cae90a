// ============================================================================
// exch_log.sv : lane exchange log, write queue and read port
// ============================================================================

module exch_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] timestamp,

  // Log events of the lane
  input  logic        log_valid,
  input  logic [39:0] log_entry,

  // Read port of the configuration decoder
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data,

  // Write pointer for LANE_N
  output logic [7:0]  write_pointer,
  output logic        wrapped
);

  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_clk;
  logic        read_pending;
  logic [7:0]  read_address_q;
  logic        read_access;

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  // One entry is enough because a queued write always reaches the SRAM on the
  // next edge. The entry is stamped as it is taken from the lane.
  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (log_valid),
    .test_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= {timestamp, log_entry};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= log_valid;
  end

  // Write pointer and wrap flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      wrapped       <= 1'b0;
    end else if (entry_valid) begin
      write_pointer <= write_pointer + 8'd1;
      wrapped       <= wrapped || (write_pointer == 8'hFF);
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // A read waits while a write is queued, so a read of the entry being
  // written returns the new entry.
  assign read_access = read_pending && !entry_valid;

  always_ff @(posedge clk) begin
    if (read_request)
      read_address_q <= read_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= read_request || (read_pending && !read_access);
      read_valid   <= read_access;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------
  log_ram u_log_ram (
    .clk        (clk),
    .enable     (entry_valid || read_access),
    .write      (entry_valid),
    .address    (entry_valid ? write_pointer : read_address_q),
    .write_data (entry_data),
    .read_data  (read_data)
  );

endmodule
