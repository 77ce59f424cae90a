// ============================================================================
// rx_fifo.sv : receive elastic buffer, rx_clk to core_clk
// ============================================================================

module rx_fifo
  import relay_pkg::*;
(
  input  logic                 scan_en,

  // Write half, rx_clk
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_core_rst_n,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [1:0]           write_type,
  input  logic                 write_valid,
  input  logic                 write_locked,
  input  logic                 write_loss,

  // Read half, core_clk
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_rx_rst_n,
  output logic [WORD_BITS-1:0] read_data,
  output logic [1:0]           read_type,
  output logic                 read_valid,
  output logic                 read_up,
  output logic                 read_ready,
  output logic                 read_loss
);

  localparam int ENTRIES      = RX_FIFO_ENTRIES;
  localparam int INDEX_BITS   = 3;
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int ENTRY_BITS   = WORD_BITS + 2;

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

  logic [ENTRY_BITS-1:0] storage [ENTRIES];
  pointer_t              write_pointer;
  pointer_t              write_gray;
  pointer_t              read_pointer;
  pointer_t              read_gray;
  pointer_t              write_gray_seen;
  pointer_t              read_gray_seen;

  // --------------------------------------------------------------------------
  // Write half
  // --------------------------------------------------------------------------
  logic     read_alive_seen;
  logic     read_alive;
  logic     write_running;
  pointer_t read_pointer_seen;
  logic     full;
  logic     write_enable;
  pointer_t write_pointer_next;

  // The read half's own reset, seen here as a level that clears without a clock
  sync_bit u_read_alive_sync (
    .clk (write_clk),
    .d   (read_rst_n),
    .q   (read_alive_seen)
  );

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || !write_core_rst_n)
      read_alive <= 1'b0;
    else
      read_alive <= read_alive_seen;
  end

  // The receive reset is used as it comes, so that the write pointer is at 0
  // before the read half can see the receive reset released.
  assign write_running      = write_rst_n && write_core_rst_n && read_alive;
  assign full               = (write_pointer ^ read_pointer_seen) == pointer_t'(ENTRIES);
  assign write_enable       = write_running && write_valid && !full;
  assign write_pointer_next = write_pointer + pointer_t'(1);

  always_ff @(posedge write_clk)
    read_pointer_seen <= from_gray(read_gray_seen);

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

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_word;

    clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_enable && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_word <= {write_type, write_data};

    assign storage[entry] = entry_word;
  end

  // Loss of lock leaves as a toggle. Only the core reset clears it, so that a
  // receive reset alone sends no false pulse to the core side.
  logic loss_toggle;

  always_ff @(posedge write_clk) begin
    if (!write_core_rst_n)
      loss_toggle <= 1'b0;
    else if (write_loss)
      loss_toggle <= !loss_toggle;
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
  // Read half
  // --------------------------------------------------------------------------
  logic     write_alive_seen;
  logic     write_alive;
  logic     read_running;
  pointer_t write_pointer_seen;
  logic     empty;
  logic     read_enable;
  pointer_t read_pointer_next;

  sync_bit u_write_alive_sync (
    .clk (read_clk),
    .d   (write_rst_n),
    .q   (write_alive_seen)
  );

  // After a core reset the write half is used only once it has been seen in
  // that reset and out of it again. This holds with rx_clk stopped during
  // the core reset, when the write pointer is stale until rx_clk runs.
  logic write_core_seen;
  logic write_core_done;

  sync_bit u_write_core_sync (
    .clk (read_clk),
    .d   (write_core_rst_n),
    .q   (write_core_seen)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n)
      write_core_done <= 1'b0;
    else if (!write_core_seen)
      write_core_done <= 1'b1;
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || !read_rx_rst_n)
      write_alive <= 1'b0;
    else
      write_alive <= write_alive_seen && write_core_seen && write_core_done;
  end

  // Registered, so that no reset gate sits in front of the core-side logic
  assign read_running      = write_alive;
  assign empty             = read_pointer == write_pointer_seen;
  assign read_enable       = read_running && !empty;
  assign read_pointer_next = read_pointer + pointer_t'(1);

  always_ff @(posedge read_clk)
    write_pointer_seen <= from_gray(write_gray_seen);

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

  // A one-hot copy of the read index selects the entry, so that no pointer
  // bit has to drive a mux select in every bit of every entry. The output
  // register loads every cycle and is qualified by read_valid.
  logic [ENTRIES-1:0]    read_select;
  logic [ENTRY_BITS-1:0] read_entry;

  always_ff @(posedge read_clk) begin
    if (!read_running)
      read_select <= ENTRIES'(1);
    else if (read_enable)
      read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
  end

  always_comb begin
    read_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      read_entry = read_entry | (storage[entry] & {ENTRY_BITS{read_select[entry]}});
  end

  always_ff @(posedge read_clk)
    {read_type, read_data} <= read_entry;

  always_ff @(posedge read_clk) begin
    if (!read_running)
      read_valid <= 1'b0;
    else
      read_valid <= read_enable;
  end

  assign read_up = read_running;

  // Lock state and loss of lock
  logic locked_seen;
  logic loss_seen;
  logic loss_last;

  sync_bit u_locked_sync (
    .clk (read_clk),
    .d   (write_locked),
    .q   (locked_seen)
  );

  sync_bit u_loss_sync (
    .clk (read_clk),
    .d   (loss_toggle),
    .q   (loss_seen)
  );

  always_ff @(posedge read_clk)
    loss_last <= loss_seen;

  assign read_ready = read_running && locked_seen;
  assign read_loss  = read_running && (loss_seen ^ loss_last);

endmodule
