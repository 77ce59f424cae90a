// ============================================================================
// cfg_decoder.sv : configuration requests, register file and responses
// ============================================================================

module cfg_decoder
  import relay_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Requests from lane 0, responses to lane 0's transmitter
  input  logic                         request_valid,
  input  logic [79:8]                  request_data,
  output logic                         response_valid,
  output logic [WORD_BITS-1:0]         response_data,
  input  logic                         response_taken,
  output logic                         idle,

  // Switch register
  output logic                         switch_write,
  output logic [1:0]                   switch_value,
  input  logic [1:0]                   switch_setting,
  input  logic                         switch_settled,

  // Lane settings
  output logic [7:0]                   sup_speed,
  output logic [7:0]                   sup_width,

  // Status
  input  logic [LANES-1:0]             rx_ready,
  input  logic [LANES-1:0]             tx_ready,
  input  logic [1:0]                   released,
  input  logic [LANES-1:0][2:0]        lane_errors,
  input  logic [1:0]                   misaligned,
  input  logic [LANES-1:0][2:0]        lane_state,
  input  logic [1:0][CODEC_COUNT_BITS-1:0] codec_words,

  // Exchange logs
  input  logic [LANES-1:0][7:0]        log_pointer,
  input  logic [LANES-1:0]             log_wrapped,
  output logic [LANES-1:0]             log_read,
  output logic [7:0]                   log_address,
  input  logic [LANES-1:0]             log_read_valid,
  input  logic [LANES-1:0][63:0]       log_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    LOG_WAIT,
    PENDING
  } state_t;

  state_t       state;
  logic [7:0]   opcode;
  logic [7:0]   address;
  logic [7:0]   tag;
  logic [31:0]  write_data;
  logic [7:0]   log_remaining;
  logic         reply_error;
  logic [63:0]  payload;
  logic [25:0]  errors;
  logic [15:0]  cfg_drops;

  logic         returning;
  logic         accepted;
  logic         is_log_read;
  logic         known;
  logic         register_write;
  logic         more_entries;
  logic         issue_read;
  logic [7:0]   sup_speed_next;
  logic [7:0]   sup_width_next;
  logic [25:0]  errors_next;
  logic [25:0]  errors_clear;
  logic [31:0]  read_value;
  logic [63:0]  log_entry;
  logic [2:0]   lane;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  assign is_log_read    = opcode == OP_LOG_READ;
  assign known          = (opcode == OP_READ || opcode == OP_WRITE) && (address[7:4] == 4'd0);
  assign register_write = state == EXECUTE && opcode == OP_WRITE;
  assign more_entries   = is_log_read && log_remaining != '0;
  assign issue_read     = (state == EXECUTE && is_log_read) || (state == PENDING && response_taken && more_entries);
  assign lane           = address[2:0];

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // One request at a time. Anything that arrives before the last response
  // has been sent is dropped and counted. While the switch register selects
  // FEC, no response can leave until the path is transparent again, so only
  // a write of SWITCH that returns to the transparent path is carried out.
  // Any other request then is dropped and counted, and the decoder stays
  // free for that write.
  assign returning = request_data[15:8] == OP_WRITE && request_data[23:16] == REG_SWITCH && !request_data[33];
  assign accepted  = request_valid && state == IDLE && (!switch_setting[1] || returning);
  assign idle      = state == IDLE && !request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (accepted)
            state <= EXECUTE;
        EXECUTE:
          state <= is_log_read ? LOG_WAIT : PENDING;
        LOG_WAIT:
          if (|log_read_valid)
            state <= PENDING;
        PENDING:
          if (response_taken)
            state <= more_entries ? LOG_WAIT : IDLE;
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (accepted) begin
      opcode        <= request_data[15:8];
      address       <= request_data[23:16];
      tag           <= request_data[31:24];
      write_data    <= request_data[63:32];
      log_address   <= request_data[71:64];
      log_remaining <= request_data[79:72];
    end else if (state == PENDING && response_taken) begin
      log_address   <= log_address + 8'd1;
      log_remaining <= log_remaining - 8'd1;
    end
  end

  // Log reads, one entry per response
  always_ff @(posedge clk) begin
    if (!rst_n)
      log_read <= '0;
    else
      log_read <= issue_read ? LANES'(1) << lane : '0;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // A write's response carries the register's new value, so the read below
  // looks at the value being written.
  assign sup_speed_next = (register_write && address == REG_SUP_SPEED) ? write_data[7:0] : sup_speed;
  assign sup_width_next = (register_write && address == REG_SUP_WIDTH) ? write_data[7:0] : sup_width;
  assign errors_clear   = (register_write && address == REG_ERRORS) ? write_data[25:0] : '0;

  always_comb begin
    errors_next = errors & ~errors_clear;
    for (int n = 0; n < LANES; n++) begin
      errors_next[n]      = errors_next[n] || lane_errors[n][0];
      errors_next[8 + n]  = errors_next[8 + n] || lane_errors[n][1];
      errors_next[16 + n] = errors_next[16 + n] || lane_errors[n][2];
    end
    errors_next[25:24] = errors_next[25:24] | misaligned;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sup_speed <= SUP_SPEED_RESET;
      sup_width <= SUP_WIDTH_RESET;
      errors    <= '0;
      cfg_drops <= '0;
    end else begin
      sup_speed <= sup_speed_next;
      sup_width <= sup_width_next;
      errors    <= errors_next;
      if (request_valid && !accepted && cfg_drops != 16'hFFFF)
        cfg_drops <= cfg_drops + 16'd1;
    end
  end

  // A change to FEC is held in switch_seq until its response has left, so
  // SWITCH answers a write with the value written rather than the register.
  assign switch_write = register_write && address == REG_SWITCH;
  assign switch_value = write_data[1:0];

  always_comb begin
    read_value = '0;
    case (address[3:0])
      REG_ID[3:0]:
        read_value = ID_VALUE;
      REG_SWITCH[3:0]:
        read_value[1:0] = (opcode == OP_WRITE) ? write_data[1:0] : switch_setting;
      REG_SUP_SPEED[3:0]:
        read_value[7:0] = sup_speed_next;
      REG_SUP_WIDTH[3:0]:
        read_value[7:0] = sup_width_next;
      REG_LANE_STATUS[3:0]:
        read_value[17:0] = {released, tx_ready, rx_ready};
      REG_ERRORS[3:0]:
        read_value[25:0] = errors_next;
      REG_CFG_DROPS[3:0]:
        read_value[15:0] = cfg_drops;
      REG_CODEC_WORDS[3:0]: begin
        read_value[CODEC_COUNT_BITS-1:0] = codec_words[0];
        read_value[16 +: CODEC_COUNT_BITS] = codec_words[1];
      end
      default:
        read_value[16:0] = {log_wrapped[lane], log_pointer[lane], 5'd0, lane_state[lane]};
    endcase
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  assign log_entry = log_read_data[lane];

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      reply_error <= !known && !is_log_read;
      payload     <= {32'd0, known ? read_value : 32'd0};
    end else if (state == LOG_WAIT) begin
      payload     <= log_entry;
    end
  end

  // A response waits while a switch change is on its way to the apply
  // registers, so that the host never retrains ahead of the relay.
  assign response_valid = state == PENDING && switch_settled;

  always_comb begin
    response_data         = '0;
    response_data[7:0]    = HDR_CFG;
    response_data[15:8]   = reply_error ? OP_ERROR : (opcode | OP_RESPONSE);
    response_data[23:16]  = address;
    response_data[31:24]  = tag;
    response_data[95:32]  = payload;
    response_data[103:96] = is_log_read ? log_address : 8'd0;
  end

endmodule
