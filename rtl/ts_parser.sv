// ============================================================================
// ts_parser.sv : TS1/TS2 check, capability rewrite, training log
// ============================================================================

module ts_parser
  import relay_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rx_ready,
  input  logic                 speed_ndr,
  input  logic                 path_fec,
  input  logic [7:0]           sup_speed,
  input  logic [7:0]           sup_width,
  input  logic [2:0]           lane_id,

  input  logic [WORD_BITS-1:0] in_data,
  input  logic [1:0]           in_type,
  input  logic                 in_valid,

  output logic [WORD_BITS-1:0] out_data,
  output logic [1:0]           out_type,
  output logic                 out_valid,
  output logic                 out_marker,

  output logic [2:0]           train_state,
  output logic                 check_error,
  output logic                 log_valid,
  output logic [39:0]          log_entry
);

  // Taps of one check field bit, taken from ts_crc one data bit at a time.
  // Each bit then becomes a balanced XOR tree, not the serial chain of the
  // bit-by-bit form, which is about 30 gates deep.
  function automatic logic [WORD_BITS-1:0] crc_taps(input logic [2:0] crc_bit);
    logic [WORD_BITS-1:0] taps;
    logic [7:0]           column;
    for (int data_bit = 0; data_bit < WORD_BITS; data_bit++) begin
      column         = ts_crc(WORD_BITS'(1) << data_bit);
      taps[data_bit] = column[crc_bit];
    end
    return taps;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: classify, rewrite the capability fields, compare the check field
  // --------------------------------------------------------------------------
  logic                 is_os;
  logic [7:0]           speed_mask;
  logic [7:0]           new_speed;
  logic [7:0]           new_width;
  logic [WORD_BITS-1:0] delta;
  logic [7:0]           crc_received;
  logic [7:0]           crc_delta;

  logic [WORD_BITS-1:0] word_1;
  logic [1:0]           type_1;
  logic                 valid_1;
  logic                 ts_1;
  logic                 marker_1;
  logic                 rewrite_1;
  logic [7:0]           new_speed_1;
  logic [7:0]           new_width_1;
  logic [7:0]           crc_1;
  logic [7:0]           crc_delta_1;
  logic                 check_ok_1;

  assign is_os      = in_type == TYPE_OS;
  assign speed_mask = speed_ndr ? sup_speed : sup_speed & ~SPEED_NDR;
  assign new_speed  = in_data[55:48] & speed_mask;
  assign new_width  = in_data[63:56] & sup_width;

  // The check field is linear, so the rewritten word's field is the received
  // word's CRC plus the CRC of the bits that the rewrite clears.
  assign delta = {64'd0, in_data[63:56] ^ new_width, in_data[55:48] ^ new_speed, 48'd0};

  for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_crc
    localparam logic [WORD_BITS-1:0] TAPS = crc_taps(3'(crc_bit));

    assign crc_received[crc_bit] = ^(in_data & TAPS);
    assign crc_delta[crc_bit]    = ^(delta & TAPS);
  end

  always_ff @(posedge clk) begin
    word_1      <= in_data;
    type_1      <= in_type;
    ts_1        <= is_os && (in_data[39:32] == OS_TS1 || in_data[39:32] == OS_TS2);
    marker_1    <= is_os && in_data[39:32] == OS_AM;
    rewrite_1   <= !path_fec;
    new_speed_1 <= new_speed;
    new_width_1 <= new_width;
    crc_1       <= crc_received;
    crc_delta_1 <= crc_delta;
    check_ok_1  <= crc_received == in_data[127:120];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= in_valid;
  end

  // --------------------------------------------------------------------------
  // Stage 2: forward, rewritten where the check field is correct
  // --------------------------------------------------------------------------
  logic good_ts;

  assign good_ts = ts_1 && check_ok_1;

  always_ff @(posedge clk) begin
    if (good_ts && rewrite_1)
      out_data <= {crc_1 ^ crc_delta_1, word_1[119:64], new_width_1, new_speed_1, word_1[47:0]};
    else
      out_data <= word_1;
    out_type   <= type_1;
    out_marker <= marker_1;
  end

  // Training events, with the fields of the TS as received
  logic        ts1_2;
  logic        ts2_2;
  logic        other_2;
  logic [31:0] fields_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      check_error <= 1'b0;
      ts1_2       <= 1'b0;
      ts2_2       <= 1'b0;
      other_2     <= 1'b0;
    end
    else begin
      out_valid   <= valid_1;
      check_error <= valid_1 && ts_1 && !check_ok_1;
      ts1_2       <= valid_1 && good_ts && word_1[39:32] == OS_TS1;
      ts2_2       <= valid_1 && good_ts && word_1[39:32] == OS_TS2;
      other_2     <= valid_1 && type_1 != TYPE_OS;
    end
  end

  always_ff @(posedge clk)
    fields_2 <= {word_1[47:40], word_1[71:64], word_1[63:56], word_1[55:48]};

  // --------------------------------------------------------------------------
  // Stage 3: training state and log events
  // --------------------------------------------------------------------------
  logic [2:0]  state_next;
  logic [31:0] last_fields;
  logic        ts_2;
  logic        state_changed;
  logic        fields_changed;
  logic [31:0] entry_fields;

  assign ts_2 = ts1_2 || ts2_2;

  always_comb begin
    state_next = train_state;
    if (!rx_ready)
      state_next = TRAIN_DOWN;
    else if (train_state == TRAIN_DOWN)
      state_next = TRAIN_LOCKED;
    else if (ts1_2)
      state_next = TRAIN_TS1;
    else if (ts2_2)
      state_next = TRAIN_TS2;
    else if (other_2 && train_state == TRAIN_TS2)
      state_next = TRAIN_ACTIVE;
  end

  assign state_changed  = state_next != train_state;
  assign fields_changed = ts_2 && fields_2 != last_fields;
  assign entry_fields   = ts_2 ? fields_2 : last_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_state <= TRAIN_DOWN;
      last_fields <= '0;
      log_valid   <= 1'b0;
    end
    else begin
      train_state <= state_next;
      log_valid   <= state_changed || fields_changed;
      if (ts_2)
        last_fields <= fields_2;
    end
  end

  // Entry: lane number, eq request, width, speed, lane identity, event, state
  always_ff @(posedge clk)
    log_entry <= {entry_fields, lane_id, fields_changed, state_changed, state_next};

endmodule
