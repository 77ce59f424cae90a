// ============================================================================
// tx_fifo.sv : transmit elastic buffer, core_clk to tx_clk
// ============================================================================

module tx_fifo
  import relay_pkg::*;
(
  input  logic                 scan_en,

  // Write half, core_clk
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_tx_rst_n,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 word_valid,
  output logic [4:0]           write_level,
  output logic                 write_up,
  output logic                 write_error,

  // Read half, tx_clk
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_core_rst_n,
  output logic [WORD_BITS-1:0] read_data,
  output logic                 read_valid
);

  localparam int ENTRIES      = TX_FIFO_ENTRIES;
  localparam int INDEX_BITS   = 4;
  localparam int POINTER_BITS = INDEX_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  logic [WORD_BITS-1:0] storage [ENTRIES];
  pointer_t             write_pointer;
  pointer_t             write_gray;
  pointer_t             read_pointer;
  pointer_t             read_gray;
  pointer_t             write_gray_seen;
  pointer_t             read_gray_seen;

  // --------------------------------------------------------------------------
  // Write half
  // --------------------------------------------------------------------------
  logic                 read_alive_seen;
  logic                 read_alive;
  logic                 write_running;
  logic [WORD_BITS-1:0] data_in;
  logic                 valid_in;
  pointer_t             read_pointer_seen;
  pointer_t             level;
  logic                 full;
  logic                 write_enable;
  logic                 overflow;
  pointer_t             write_pointer_next;

  sync_bit u_read_alive_sync (
    .clk (write_clk),
    .d   (read_rst_n),
    .q   (read_alive_seen)
  );

  // After a core reset the read half is used only once it has been seen in
  // that reset and out of it again. This holds with tx_clk stopped during
  // the core reset, when the read pointer is stale until tx_clk runs.
  logic read_core_seen;
  logic read_core_done;

  sync_bit u_read_core_sync (
    .clk (write_clk),
    .d   (read_core_rst_n),
    .q   (read_core_seen)
  );

  always_ff @(posedge write_clk) begin
    if (!write_rst_n)
      read_core_done <= 1'b0;
    else if (!read_core_seen)
      read_core_done <= 1'b1;
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || !write_tx_rst_n)
      read_alive <= 1'b0;
    else
      read_alive <= read_alive_seen && read_core_seen && read_core_done;
  end

  // read_alive is registered, so that no reset gate sits in front of the
  // core-side logic. The synchronizer output also stops the half, because
  // the read pointer's reset arrives through only the two synchronizer
  // flops, one edge before read_alive falls.
  assign write_running = read_alive && read_alive_seen;

  // Port registers
  always_ff @(posedge write_clk)
    data_in <= word_data;

  always_ff @(posedge write_clk) begin
    if (!write_running)
      valid_in <= 1'b0;
    else
      valid_in <= word_valid;
  end

  assign read_pointer_seen  = from_gray(read_gray_seen);
  assign level              = write_pointer - read_pointer_seen;
  assign full               = (write_pointer ^ read_pointer_seen) == pointer_t'(ENTRIES);
  assign write_enable       = write_running && valid_in && !full;
  assign overflow           = write_running && valid_in && full;
  assign write_pointer_next = write_pointer + pointer_t'(1);

  always_ff @(posedge write_clk) begin
    if (!write_running) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end
    else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  assign write_level = write_running ? level : '0;
  assign write_up    = write_running;

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry_word;

    clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_enable && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_word <= data_in;

    assign storage[entry] = entry_word;
  end

  // --------------------------------------------------------------------------
  // Pointer crossings
  // --------------------------------------------------------------------------
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_gray_sync
    sync_bit u_write_gray_sync (
      .clk (read_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_seen[bit_index])
    );

    sync_bit u_read_gray_sync (
      .clk (write_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_seen[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Read half: prefill, then one word every cycle
  // --------------------------------------------------------------------------
  logic     write_alive_seen;
  logic     write_alive;
  logic     read_running;
  pointer_t write_pointer_seen;
  pointer_t fill;
  logic     started;
  logic     read_enable;
  logic     underrun;
  pointer_t read_pointer_next;

  sync_bit u_write_alive_sync (
    .clk (read_clk),
    .d   (write_rst_n),
    .q   (write_alive_seen)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || !read_core_rst_n)
      write_alive <= 1'b0;
    else
      write_alive <= write_alive_seen;
  end

  // The transmit reset is used as it comes, so that the read pointer is at 0
  // before the write half can see the transmit reset released.
  assign read_running      = read_rst_n && read_core_rst_n && write_alive;
  assign fill              = write_pointer_seen - read_pointer;
  assign read_enable       = read_running && started && fill != '0;
  assign underrun          = read_running && started && fill == '0;
  assign read_pointer_next = read_pointer + pointer_t'(1);

  always_ff @(posedge read_clk)
    write_pointer_seen <= from_gray(write_gray_seen);

  always_ff @(posedge read_clk) begin
    if (!read_running)
      started <= 1'b0;
    else if (!started)
      started <= fill >= pointer_t'(TX_PREFILL);
    else if (underrun)
      started <= 1'b0;
  end

  always_ff @(posedge read_clk) begin
    if (!read_running) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end
    else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  // One-hot copy of the read index for the entry select
  logic [ENTRIES-1:0] read_select;

  always_ff @(posedge read_clk) begin
    if (!read_running)
      read_select <= ENTRIES'(1);
    else if (read_enable)
      read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
  end

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      read_data = read_data | (storage[entry] & {WORD_BITS{read_select[entry]}});
  end

  assign read_valid = read_enable;

  // Underrun leaves as a toggle. Only the core reset clears it, so that a
  // transmit reset alone sends no false pulse to the core side.
  logic underrun_toggle;

  always_ff @(posedge read_clk) begin
    if (!read_core_rst_n)
      underrun_toggle <= 1'b0;
    else if (underrun)
      underrun_toggle <= !underrun_toggle;
  end

  // --------------------------------------------------------------------------
  // Errors, on core_clk
  // --------------------------------------------------------------------------
  logic underrun_seen;
  logic underrun_last;

  sync_bit u_underrun_sync (
    .clk (write_clk),
    .d   (underrun_toggle),
    .q   (underrun_seen)
  );

  always_ff @(posedge write_clk)
    underrun_last <= underrun_seen;

  assign write_error = overflow || (write_running && (underrun_seen ^ underrun_last));

endmodule
