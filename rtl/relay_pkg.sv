// ============================================================================
// relay_pkg.sv : shared constants of the link-training relay
// ============================================================================

package relay_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WORD_BITS        = 128;
  localparam int FEC_BITS         = 4 * WORD_BITS;
  localparam int LANES            = 8;

  // Deskew: DESKEW_DEPTH words of skew, plus the release and advance loop
  // (threshold, arrivals during the loop, pointer jitter) and a codec pause.
  localparam int DESKEW_DEPTH     = 14;
  localparam int DESKEW_LOOP      = 9;
  localparam int DESKEW_PAUSE     = 3;
  localparam int DESKEW_ENTRIES   = DESKEW_DEPTH + DESKEW_LOOP + DESKEW_PAUSE;
  localparam int ADVANCE_THRESHOLD = 1;

  localparam int RX_FIFO_ENTRIES  = 8;
  localparam int TX_FIFO_ENTRIES  = 16;
  localparam int TX_PREFILL       = 8;
  localparam int TX_LOW_MARK      = 11;
  localparam int TX_HIGH_MARK     = 14;
  localparam int TX_READY_MARK    = 13;
  localparam int TX_START_MARK    = 16;

  localparam int FEC_OUT_ENTRIES  = 6;
  localparam int CODEC_COUNT_BITS = 12;

  localparam int LOCK_COUNT       = 8;
  localparam int LOSS_COUNT       = 4;

  localparam int LANE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS  = 24;
  localparam int SCAN_CHAINS      = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Word tags
  // --------------------------------------------------------------------------
  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_OS   = 2'd1;
  localparam logic [1:0] TYPE_CFG  = 2'd2;
  localparam logic [1:0] TYPE_IDLE = 2'd3;

  // --------------------------------------------------------------------------
  // Block headers, bits [7:0] of an aligned word
  // --------------------------------------------------------------------------
  localparam logic [7:0]  HDR_DATA = 8'h3C;
  localparam logic [7:0]  HDR_IDLE = 8'h7C;
  localparam logic [7:0]  HDR_CFG  = 8'h5C;
  localparam logic [31:0] OS_SYNC  = 32'hA55A_0FBC;

  localparam logic [127:0] IDLE_WORD = {120'd0, HDR_IDLE};

  // Ordered-set kinds, bits [39:32]
  localparam logic [7:0] OS_TS1 = 8'h01;
  localparam logic [7:0] OS_TS2 = 8'h02;
  localparam logic [7:0] OS_AM  = 8'h04;

  // --------------------------------------------------------------------------
  // Training state
  // --------------------------------------------------------------------------
  localparam logic [2:0] TRAIN_DOWN   = 3'd0;
  localparam logic [2:0] TRAIN_LOCKED = 3'd1;
  localparam logic [2:0] TRAIN_TS1    = 3'd2;
  localparam logic [2:0] TRAIN_TS2    = 3'd3;
  localparam logic [2:0] TRAIN_ACTIVE = 3'd4;

  // Capability bits
  localparam logic [7:0] SPEED_HDR = 8'h01;
  localparam logic [7:0] SPEED_NDR = 8'h02;

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------
  localparam logic [7:0] OP_WRITE    = 8'h01;
  localparam logic [7:0] OP_READ     = 8'h02;
  localparam logic [7:0] OP_LOG_READ = 8'h03;
  localparam logic [7:0] OP_RESPONSE = 8'h80;
  localparam logic [7:0] OP_ERROR    = 8'hFF;

  // Register addresses
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_SWITCH       = 8'h01;
  localparam logic [7:0] REG_SUP_SPEED    = 8'h02;
  localparam logic [7:0] REG_SUP_WIDTH    = 8'h03;
  localparam logic [7:0] REG_LANE_STATUS  = 8'h04;
  localparam logic [7:0] REG_ERRORS       = 8'h05;
  localparam logic [7:0] REG_CFG_DROPS    = 8'h06;
  localparam logic [7:0] REG_CODEC_WORDS  = 8'h07;
  localparam logic [7:0] REG_LANE_BASE    = 8'h08;

  localparam logic [31:0] ID_VALUE          = 32'h5254_4D01;
  localparam logic [1:0]  SWITCH_RESET      = 2'b01;
  localparam logic [7:0]  SUP_SPEED_RESET   = 8'h03;
  localparam logic [7:0]  SUP_WIDTH_RESET   = 8'h05;

  // --------------------------------------------------------------------------
  // Check field of TS1 and TS2: CRC-8, x^8 + x^2 + x + 1, initial value 0,
  // over bytes 4 to 14, byte 4 first, most significant bit of a byte first
  // --------------------------------------------------------------------------
  function automatic logic [7:0] ts_crc(input logic [127:0] word);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int b = 4; b <= 14; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = crc[7] ^ word[8 * b + i];
        crc      = {crc[6:0], 1'b0};
        if (feedback)
          crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

endpackage
