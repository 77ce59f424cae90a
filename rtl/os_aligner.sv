// ============================================================================
// os_aligner.sv : ordered-set search, lock and barrel shift
// ============================================================================

module os_aligner
  import relay_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] word,
  output logic [WORD_BITS-1:0] aligned_data,
  output logic [1:0]           aligned_type,
  output logic                 aligned_valid,
  output logic                 locked,
  output logic                 loss
);

  localparam int OFFSETS     = WORD_BITS;
  localparam int OFFSET_BITS = 7;
  localparam int WINDOW_BITS = 2 * WORD_BITS - 1;

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    CHECK  = 2'd1,
    LOCKED = 2'd2
  } align_state_t;

  // --------------------------------------------------------------------------
  // Word classes
  // --------------------------------------------------------------------------
  function automatic logic header_known(input logic [7:0] header);
    return header == HDR_DATA || header == HDR_IDLE || header == HDR_CFG;
  endfunction

  function automatic logic [1:0] word_type(input logic [31:0] aligned);
    if (aligned == OS_SYNC)
      return TYPE_OS;
    if (aligned[7:0] == HDR_IDLE)
      return TYPE_IDLE;
    if (aligned[7:0] == HDR_CFG)
      return TYPE_CFG;
    return TYPE_DATA;
  endfunction

  // Pairwise tree, so the depth is OFFSET_BITS muxes and not a 128-long chain
  function automatic logic [OFFSET_BITS:0] lowest_hit(input logic [OFFSETS-1:0] hits);
    logic [OFFSETS-1:0]     any;
    logic [OFFSET_BITS-1:0] index [OFFSETS];
    for (int node = 0; node < OFFSETS; node++) begin
      any[node]   = hits[node];
      index[node] = '0;
    end
    for (int level = 0; level < OFFSET_BITS; level++) begin
      for (int node = 0; node < (OFFSETS >> (level + 1)); node++) begin
        if (any[2 * node])
          index[node] = index[2 * node];
        else
          index[node] = index[2 * node + 1] | OFFSET_BITS'(1 << level);
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return {any[0], index[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: search every offset of the current window
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0]   previous;
  logic [WORD_BITS-1:0]   older;
  logic [WINDOW_BITS-1:0] window;
  logic [OFFSETS-1:0]     hit_next;
  logic [OFFSETS-1:0]     known_next;
  logic [OFFSETS-1:0]     hit;
  logic [OFFSETS-1:0]     known;

  assign window = {word[WORD_BITS-2:0], previous};

  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      hit_next[offset]   = window[offset +: 32] == OS_SYNC;
      known_next[offset] = hit_next[offset] || header_known(window[offset +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    previous <= word;
    older    <= previous;
    hit      <= hit_next;
    known    <= known_next;
  end

  // --------------------------------------------------------------------------
  // Stage 2: hunt, check and lock on the window held in previous and older
  // --------------------------------------------------------------------------
  align_state_t              state;
  align_state_t              state_next;
  logic [OFFSET_BITS-1:0]    offset;
  logic [OFFSET_BITS-1:0]    shift_offset;
  logic [OFFSET_BITS-1:0]    first_offset;
  logic                      any_hit;
  logic                      word_ok;
  logic [2:0]                valid_count;
  logic [1:0]                miss_count;
  logic                      lock_done;
  logic                      lock_lost;

  // The search registers have no reset, so hit holds a window of words
  // captured before the reset ended until the second edge after it. The hunt
  // takes a hit only once fresh is set, one edge after the reset ends, when
  // hit holds only words that reached the port after the release.
  logic                      fresh;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fresh <= 1'b0;
    else
      fresh <= 1'b1;
  end

  assign {any_hit, first_offset} = lowest_hit(hit);
  assign word_ok                 = known[offset];
  assign lock_done               = valid_count == 3'(LOCK_COUNT - 1);
  assign lock_lost               = miss_count == 2'(LOSS_COUNT - 1);

  always_comb begin
    state_next = state;
    case (state)
      HUNT:
        if (any_hit && fresh)
          state_next = CHECK;
      CHECK:
        if (!word_ok)
          state_next = HUNT;
        else if (lock_done)
          state_next = LOCKED;
      LOCKED:
        if (!word_ok && lock_lost)
          state_next = HUNT;
      default:
        state_next = HUNT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= HUNT;
      locked <= 1'b0;
      loss   <= 1'b0;
    end
    else begin
      state  <= state_next;
      locked <= state_next == LOCKED;
      loss   <= state == LOCKED && state_next == HUNT;
    end
  end

  // Two copies of the offset: the shifter's follows the lowest hit all
  // through the hunt, so that the tools keep it apart from the check copy
  // and each drives half the select load.
  always_ff @(posedge clk) begin
    if (state == HUNT && any_hit)
      offset <= first_offset;
  end

  always_ff @(posedge clk) begin
    if (state == HUNT)
      shift_offset <= first_offset;
  end

  // Counters
  always_ff @(posedge clk) begin
    if (state != CHECK)
      valid_count <= '0;
    else
      valid_count <= valid_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (state != LOCKED || word_ok)
      miss_count <= '0;
    else
      miss_count <= miss_count + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Barrel shift to the locked offset, and tag
  // --------------------------------------------------------------------------
  logic [WINDOW_BITS-1:0] held_window;
  logic [WORD_BITS-1:0]   shifted;

  assign held_window = {previous[WORD_BITS-2:0], older};
  assign shifted     = held_window[{1'b0, shift_offset} +: WORD_BITS];

  always_ff @(posedge clk)
    aligned_data <= shifted;

  // Tagged after the register, to keep the compare out of the shift stage
  assign aligned_type = word_type(aligned_data[31:0]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      aligned_valid <= 1'b0;
    else
      aligned_valid <= state == LOCKED;
  end

endmodule
