// ============================================================================
// deskew_fifo.sv : words held from the marker, read on advance
// ============================================================================

module deskew_fifo
  import relay_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 rx_up,
  input  logic                 rx_ready,
  input  logic                 released,
  input  logic                 advance,

  // Words from the parser
  input  logic [WORD_BITS-1:0] word_data,
  input  logic [1:0]           word_type,
  input  logic                 word_valid,
  input  logic                 word_marker,

  // Deskewed words, port registers
  output logic [WORD_BITS-1:0] rx_word_data,
  output logic [1:0]           rx_word_type,
  output logic                 rx_word_valid,

  output logic [4:0]           held,
  output logic                 marker,
  output logic                 error
);

  localparam int ENTRIES    = DESKEW_ENTRIES;
  localparam int COUNT_BITS = 5;
  localparam int ENTRY_BITS = WORD_BITS + 2;

  typedef logic [COUNT_BITS-1:0] count_t;
  typedef logic [ENTRIES-1:0]    select_t;

  // Pointers are one-hot, so an entry select is a single flop and the read
  // mux is an AND-OR with no wide decode behind it.
  function automatic select_t step(input select_t pointer);
    return {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
  endfunction

  logic [ENTRY_BITS-1:0] storage [ENTRIES];
  select_t               write_select;
  select_t               read_select;
  logic                  released_last;

  // --------------------------------------------------------------------------
  // Flush and the state it leaves
  // --------------------------------------------------------------------------
  logic    flush;
  logic    base_marker;
  count_t  base_held;
  select_t base_write;
  select_t base_read;

  // A falling release, or a receive side that is not ready, empties the FIFO
  // in the same cycle, so that an AM arriving then is taken as the first entry.
  assign flush       = !rx_ready || (released_last && !released);
  assign base_marker = marker && !flush;
  assign base_held   = flush ? '0 : held;
  assign base_write  = flush ? select_t'(1) : write_select;
  assign base_read   = flush ? select_t'(1) : read_select;

  // --------------------------------------------------------------------------
  // Write and read decisions
  // --------------------------------------------------------------------------
  logic read_now;
  logic read_word;
  logic underflow;
  logic take;
  logic full;
  logic write_now;
  logic overflow;
  logic restart;

  // A receive side in reset answers no advance at all
  assign read_now  = advance && released && rx_up;
  assign read_word = read_now && base_held != '0;
  assign underflow = read_now && base_held == '0;
  assign take      = word_valid && rx_ready && (base_marker || word_marker);
  assign full      = base_held == count_t'(ENTRIES);
  assign write_now = take && (!full || read_word);
  assign overflow  = take && full && !read_word;

  // An overflow before the release leaves a broken run behind the marker,
  // so the FIFO starts again at the next AM.
  assign restart   = overflow && !released;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      marker       <= 1'b0;
      held         <= '0;
      write_select <= select_t'(1);
      read_select  <= select_t'(1);
    end
    else begin
      marker       <= base_marker || write_now;
      held         <= base_held + count_t'(write_now) - count_t'(read_word);
      write_select <= write_now ? step(base_write) : base_write;
      read_select  <= read_word ? step(base_read) : base_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      released_last <= 1'b0;
    else
      released_last <= released;
  end

  assign error = overflow || underflow;

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_now && base_write[entry]),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_word <= {word_type, word_data};

    assign storage[entry] = entry_word;
  end

  // --------------------------------------------------------------------------
  // Read register, then the port register
  // --------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] read_entry;
  logic [WORD_BITS-1:0]  read_data;
  logic [1:0]            read_type;
  logic                  read_valid;

  always_comb begin
    read_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      read_entry = read_entry | (storage[entry] & {ENTRY_BITS{read_select[entry]}});
  end

  always_ff @(posedge clk) begin
    if (read_word)
      {read_type, read_data} <= read_entry;
    else if (underflow)
      {read_type, read_data} <= {TYPE_IDLE, IDLE_WORD};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      rx_word_valid <= 1'b0;
    end
    else begin
      read_valid    <= read_now;
      rx_word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_word_data <= read_data;
    rx_word_type <= read_type;
  end

endmodule
