// ============================================================================
// check_reset_x.sv : switch_seq without the switch register's reset
// ============================================================================

module switch_seq
  import relay_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // SWITCH writes and their responses
  input  logic            write_valid,
  input  logic [1:0]      write_value,
  input  logic            response_sent,
  input  logic            decoder_idle,
  input  logic [1:0][CODEC_COUNT_BITS-1:0] codec_words,

  // Broadcast to the lanes and relay_path, no register on the way
  output logic            speed,
  output logic            path,

  // No change on its way to the apply registers
  output logic            settled
);

  logic [1:0] setting;
  logic [1:0] setting_in;
  logic [1:0] setting_applied;
  logic       held_valid;
  logic [1:0] held_value;
  logic       held_answered;
  logic       codec_empty;
  logic       to_fec;
  logic       load_held;

  assign speed = setting[0];
  assign path  = setting[1];

  // Mirror of the input and apply registers that follow this one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_in      <= SWITCH_RESET;
      setting_applied <= SWITCH_RESET;
    end else begin
      setting_in      <= setting;
      setting_applied <= setting_in;
    end
  end

  assign settled = (setting_in == setting) && (setting_applied == setting);

  // --------------------------------------------------------------------------
  // Switch register
  // --------------------------------------------------------------------------
  // A change to FEC is held until its response has left, because no response
  // can be sent in the FEC path, until the codec is empty in both directions,
  // so that no word of an earlier FEC period comes back, and until the last
  // change has reached the apply registers. It also waits for the decoder to
  // be idle, because a response still to be sent would be held in the FEC
  // path. Any other write is loaded at once and replaces a held one.
  assign codec_empty = (codec_words[0] == '0) && (codec_words[1] == '0);
  assign to_fec      = write_value[1] && !path;
  assign load_held   = held_valid && held_answered && codec_empty && settled && decoder_idle;

  // The reset of setting is left out, so the broadcast and every apply
  // register stay unknown until the first write of SWITCH.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (write_valid && !to_fec) begin
      setting    <= write_value;
      held_valid <= 1'b0;
    end else if (write_valid) begin
      held_valid <= 1'b1;
    end else if (load_held) begin
      setting    <= held_value;
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      held_value <= write_value;
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      held_answered <= 1'b0;
    else if (response_sent)
      held_answered <= 1'b1;
  end

endmodule
