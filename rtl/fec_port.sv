// ============================================================================
// fec_port.sv : codec port registers, output buffer and input pacing
// ============================================================================

module fec_port
  import relay_pkg::*;
#(
  localparam int FREE_BITS = $clog2(FEC_OUT_ENTRIES + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      path_fec,
  input  logic                      next_path_fec,

  // Output side, from the sending group
  input  logic                      write_valid,
  input  logic [FEC_BITS-1:0]       write_data,
  output logic [FREE_BITS-1:0]      free_entries,
  output logic [FEC_BITS-1:0]       out_data,
  output logic                      out_valid,
  input  logic                      out_ready,

  // Input side, to the receiving group
  input  logic [FEC_BITS-1:0]       in_data,
  input  logic                      in_valid,
  output logic                      in_ready,
  output logic                      word_valid,
  output logic [FEC_BITS-1:0]       word_data,
  output logic                      word_offered,
  input  logic                      accept,
  input  logic [3:0]                tx_ready,

  output logic [CODEC_COUNT_BITS-1:0] codec_words
);

  // The output register is one entry of the buffer, the queue holds the rest
  localparam int QUEUE_ENTRIES = FEC_OUT_ENTRIES - 1;

  logic [QUEUE_ENTRIES-1:0]                write_slot;
  logic [QUEUE_ENTRIES-1:0]                read_slot;
  logic [FREE_BITS-1:0]                    queue_count;
  logic [QUEUE_ENTRIES-1:0][FEC_BITS-1:0]  queue_masked;
  logic [FEC_BITS-1:0]                     queue_head;
  logic                                    out_full;
  logic                                    full_next;
  logic                                    load_out;
  logic                                    transfer;
  logic                                    pop;
  logic                                    bypass;
  logic                                    push;
  logic                                    transfer_last;
  logic [FREE_BITS-1:0]                    count_if_hold;
  logic [FREE_BITS-1:0]                    count_if_load;
  logic [FREE_BITS-1:0]                    free_if_hold;
  logic [FREE_BITS-1:0]                    free_if_move;
  logic                                    out_clk;

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------
  // out_valid is presented only after a cycle with out_ready at 1, and the
  // codec takes every word presented, so out_valid is the transfer itself.
  // The credit keeps a write from ever finding the buffer full, so no write
  // is refused.
  assign transfer  = out_valid;
  assign load_out  = !out_full || out_valid;
  assign pop       = load_out && (queue_count != '0);
  assign bypass    = load_out && (queue_count == '0) && write_valid;
  assign push      = write_valid && !bypass;
  assign full_next = load_out ? (pop || bypass) : out_full;

  // Queue entries
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_queue
    logic                entry_clk;
    logic [FEC_BITS-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_slot[i]),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign queue_masked[i] = entry_data & {FEC_BITS{read_slot[i]}};
  end

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      queue_head = queue_head | queue_masked[i];
  end

  // Counts after a hold or a load
  always_comb begin
    count_if_hold = queue_count + FREE_BITS'(write_valid);
    count_if_load = (queue_count == '0) ? queue_count : count_if_hold - FREE_BITS'(1);
    free_if_hold  = free_entries - FREE_BITS'(write_valid);
    free_if_move  = free_if_hold + FREE_BITS'(1);
  end

  // Slot pointers are one-hot so that the head is an AND-OR. The buffer is
  // emptied from the apply edge of a change to transparent, taken from
  // relay_path's switch input register, so that no word of an earlier FEC
  // period is sent at the next change to FEC and the credit is whole.
  always_ff @(posedge clk) begin
    if (!rst_n || !next_path_fec) begin
      write_slot  <= QUEUE_ENTRIES'(1);
      read_slot   <= QUEUE_ENTRIES'(1);
      queue_count <= '0;
    end else begin
      if (push)
        write_slot <= {write_slot[QUEUE_ENTRIES-2:0], write_slot[QUEUE_ENTRIES-1]};
      if (pop)
        read_slot <= {read_slot[QUEUE_ENTRIES-2:0], read_slot[QUEUE_ENTRIES-1]};
      queue_count <= load_out ? count_if_load : count_if_hold;
    end
  end

  // Output register
  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop || bypass),
    .test_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= (queue_count != '0) ? queue_head : write_data;
  end

  // Port valid. out_ready enters the block only here, through one gate into
  // this register next to the pins, and never reaches a clock gate or the
  // 512-bit path. A word held in the output register waits for a cycle with
  // ready at 1 before it is presented.
  always_ff @(posedge clk) begin
    if (!rst_n || !next_path_fec) begin
      out_full  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_full  <= full_next;
      out_valid <= full_next && out_ready;
    end
  end

  // Free entries, read by the deskew controller as the credit
  always_ff @(posedge clk) begin
    if (!rst_n || !next_path_fec)
      free_entries <= FREE_BITS'(FEC_OUT_ENTRIES);
    else
      free_entries <= transfer ? free_if_move : free_if_hold;
  end

  // --------------------------------------------------------------------------
  // Input side
  // --------------------------------------------------------------------------
  // In the FEC path relay_path decides when the group takes codec words,
  // from levels that count every write, inserted idle words included. In
  // the transparent path every codec word is taken and then dropped by
  // relay_path, so the codec drains. A lane in reset holds ready low in
  // either path.
  always_ff @(posedge clk) begin
    word_data <= in_data;
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_offered <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      word_valid   <= in_valid && in_ready;
      word_offered <= in_valid;
      in_ready     <= (&tx_ready) && (accept || !path_fec);
    end
  end

  // --------------------------------------------------------------------------
  // Words inside the codec
  // --------------------------------------------------------------------------
  // Each transfer is counted one edge after it. A return with nothing counted
  // (codec words from before a core reset) leaves the count at 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_last <= 1'b0;
      codec_words   <= '0;
    end else begin
      transfer_last <= transfer;
      if (transfer_last && !word_valid)
        codec_words <= codec_words + 1'b1;
      else if (word_valid && !transfer_last && codec_words != '0)
        codec_words <= codec_words - 1'b1;
    end
  end

endmodule
