// Master crossing counter and fast-command decoder on the bare 40 MHz reference.
// Phase, tag and bx are cleared by the power-on reset alone, so the ordinary
// reset of this domain only restarts the decoder and clears its counters. The
// decoder takes one sample of the command line per clock, aligns on the 1010
// marker, and hands every command to the other domains together with the
// crossing that starts two crossings after the one in which its word arrived.
module tpg_timing
  import tpg_pkg::*;
(
  input  logic             clk,
  input  logic             power_on_reset,
  input  logic             reset,

  input  logic             command_line,
  input  logic             sample_rising,
  input  logic             issue_valid,
  input  logic [5:0]       issue_code,
  input  logic             unknown_clear,

  output logic [3:0]       phase,
  output logic             strobe,
  output logic [TAG_W-1:0] tag,
  output logic [BX_W-1:0]  bx,
  output logic [BX_W-1:0]  bx_read,
  output logic [BX_W-1:0]  bx_frame,

  output logic             zero,
  output logic             resync,
  output logic             link_reset,
  output logic             spy_freeze,
  output logic             spy_playback,

  output logic             aligned,
  output logic [31:0]      unknown_count,
  output logic [15:0]      alignment_loss_count
);

  localparam logic [3:0] MARKER       = 4'b1010;
  localparam int         ALIGN_WORDS  = 16;
  localparam int         LOSS_WORDS   = 4;

  // Clocks from the word check to the start of the crossing two crossings
  // after the word. Bit 9 leaves the sender at edge E, the complete word is
  // checked at E + 12, and the crossing-zero start is edge E + 20.
  localparam logic [3:0] ZERO_DELAY   = 4'd8;

  localparam logic [5:0] CODE_IDLE         = 6'h00;
  localparam logic [5:0] CODE_ZERO         = 6'h01;
  localparam logic [5:0] CODE_RESYNC       = 6'h02;
  localparam logic [5:0] CODE_LINK_RESET   = 6'h03;
  localparam logic [5:0] CODE_SPY_FREEZE   = 6'h04;
  localparam logic [5:0] CODE_SPY_PLAYBACK = 6'h05;

  // Line sampling
  // The falling-edge sample is a plain fabric flip-flop on the inverted clock.
  // It has half a reference period to reach the rising-edge flip-flop below.
  logic falling_sample;
  logic line_sample;
  logic [9:0] shift;

  always_ff @(negedge clk)
    falling_sample <= command_line;

  always_ff @(posedge clk) begin
    line_sample <= sample_rising ? command_line : falling_sample;
    shift       <= {shift[8:0], line_sample};
  end

  // Word alignment
  logic [3:0] bit_count;
  logic [3:0] good_words;
  logic [1:0] bad_words;
  logic       word_done;
  logic       marker_seen;
  logic [5:0] code;

  assign word_done   = bit_count == 4'd9;
  assign marker_seen = shift[9:6] == MARKER;
  assign code        = shift[5:0];

  // Command decode
  logic [3:0] zero_timer;
  logic       zero_due;
  logic [3:0] pending;
  logic       issued_zero;
  logic       decode;

  assign decode   = word_done && aligned && marker_seen;
  assign zero_due = zero_timer == 4'd1;

  // Unknown codes, from the line and from the register in one clock
  logic [1:0]  unknown_step;
  logic [32:0] unknown_sum;

  function automatic logic known(logic [5:0] value);
    return value <= CODE_SPY_PLAYBACK;
  endfunction

  assign unknown_step = 2'(decode && !known(code)) + 2'(issue_valid && !known(issue_code));
  assign unknown_sum  = {1'b0, unknown_count} + 33'(unknown_step);

  always_ff @(posedge clk) begin
    if (reset || power_on_reset) begin
      bit_count            <= '0;
      good_words           <= '0;
      bad_words            <= '0;
      aligned              <= 1'b0;
      zero_timer           <= '0;
      pending              <= '0;
      issued_zero          <= 1'b0;
      unknown_count        <= '0;
      alignment_loss_count <= '0;
    end else begin
      if (zero_timer != 4'd0)
        zero_timer <= zero_timer - 4'd1;

      // A missing marker while hunting holds the bit count, so the next
      // clock checks the word one bit later.
      if (!word_done)
        bit_count <= bit_count + 4'd1;
      else if (aligned || marker_seen)
        bit_count <= '0;

      if (word_done && !aligned) begin
        if (!marker_seen)
          good_words <= '0;
        else if (good_words == 4'(ALIGN_WORDS - 1)) begin
          aligned    <= 1'b1;
          good_words <= '0;
          bad_words  <= '0;
        end else
          good_words <= good_words + 4'd1;
      end

      if (word_done && aligned) begin
        if (marker_seen)
          bad_words <= '0;
        else if (bad_words == 2'(LOSS_WORDS - 1)) begin
          aligned   <= 1'b0;
          bad_words <= '0;
          if (alignment_loss_count != 16'hFFFF)
            alignment_loss_count <= alignment_loss_count + 16'd1;
        end else
          bad_words <= bad_words + 2'd1;
      end

      if (phase == 4'd9 || zero_due) begin
        pending     <= '0;
        issued_zero <= 1'b0;
      end

      if (decode) begin
        case (code)
          CODE_ZERO:         zero_timer <= ZERO_DELAY;
          CODE_RESYNC:       pending    <= 4'b0001;
          CODE_LINK_RESET:   pending    <= 4'b0010;
          CODE_SPY_FREEZE:   pending    <= 4'b0100;
          CODE_SPY_PLAYBACK: pending    <= 4'b1000;
          default: ;
        endcase
      end

      // A command from FC_ISSUE joins the line's command of the crossing. Its
      // crossing zero clears bx at the next crossing start and leaves the
      // phase where it is, because the register has no word timing to align to.
      if (issue_valid) begin
        case (issue_code)
          CODE_ZERO:         issued_zero <= 1'b1;
          CODE_RESYNC:       pending[0]  <= 1'b1;
          CODE_LINK_RESET:   pending[1]  <= 1'b1;
          CODE_SPY_FREEZE:   pending[2]  <= 1'b1;
          CODE_SPY_PLAYBACK: pending[3]  <= 1'b1;
          default: ;
        endcase
      end

      if (unknown_clear)
        unknown_count <= '0;
      else if (unknown_sum[32])
        unknown_count <= '1;
      else
        unknown_count <= unknown_sum[31:0];
    end
  end

  // Crossing counters
  logic crossing_start;

  assign crossing_start = phase == 4'd9 || zero_due;

  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      phase  <= '0;
      tag    <= '0;
      bx     <= '0;
      strobe <= 1'b0;
    end else if (crossing_start) begin
      phase  <= '0;
      tag    <= tag + 1'b1;
      bx     <= zero_due || issued_zero ? '0 : bx + 1'b1;
      strobe <= ~strobe;
    end else
      phase <= phase + 4'd1;
  end

  // Crossing numbers of earlier crossings
  // The core reads crossing tag - 3 and the framer sends tag - 19, and a
  // crossing zero between makes bx - 3 or bx - 19 wrong, so we keep the last
  // 19 numbers and hand those two on with the strobe. After power-on the
  // history counts back from zero, as bx would have.
  localparam int HISTORY = 19;

  logic [BX_W-1:0] bx_history [HISTORY];

  always_ff @(posedge clk)
    if (power_on_reset) begin
      for (int k = 0; k < HISTORY; k++)
        bx_history[k] <= BX_W'(-(k + 1));
    end else if (crossing_start) begin
      bx_history[0] <= bx;
      for (int k = 1; k < HISTORY; k++)
        bx_history[k] <= bx_history[k - 1];
    end

  assign bx_read  = bx_history[2];
  assign bx_frame = bx_history[HISTORY - 1];

  // Command fields of the crossing
  // They change only at a crossing start, even across an ordinary reset,
  // because other domains sample them a few clocks after the strobe.
  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      zero         <= 1'b0;
      resync       <= 1'b0;
      link_reset   <= 1'b0;
      spy_freeze   <= 1'b0;
      spy_playback <= 1'b0;
    end else if (crossing_start) begin
      zero         <= (zero_due || issued_zero) && !reset;
      resync       <= pending[0] && !reset;
      link_reset   <= pending[1] && !reset;
      spy_freeze   <= pending[2] && !reset;
      spy_playback <= pending[3] && !reset;
    end
  end

endmodule
