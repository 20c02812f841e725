// Aligner and slot writer of one input module.
// Once its three pairs are locked, we time their boundary markers, delay the
// earlier pairs so the frames line up, and take 12 frame bits per clock. The
// module locks after 8 good frames whose headers count up, and a CRC error, a
// link reset or a request drops the lock. In lock the header maps each frame to
// a tag, the raw words go into slot tag mod 32 as they arrive, and the two tag
// words follow LATENCY clocks after the frame's last word if its CRC is good.
// The CRC residue and the header compares are registered before they are used,
// which costs one rx clock on every slot write.
module tpg_rx_module
  import tpg_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  output logic [4:0]       word_phase,
  input  logic [3:0]       pair_word [3],
  input  logic [2:0]       marker,
  input  logic [2:0]       pair_locked,
  output logic             pair_retrain,

  input  logic             synced,
  input  logic [TAG_W-1:0] tag,
  input  logic [BX_W-1:0]  bx,
  input  logic [TAG_W-1:0] tag_previous,
  input  logic [BX_W-1:0]  bx_previous,

  input  logic             link_reset,
  input  logic             retrain_request,

  output logic             slot_write_enable,
  output logic [8:0]       slot_write_address,
  output logic [35:0]      slot_write_data,

  output logic             locked,
  output logic             crc_error,
  output logic             retrained,
  output logic             mismatch,
  output logic             written
);

  localparam int LATENCY      = 4;
  localparam int MAX_SKEW     = 4;
  localparam int CHECK_FRAMES = 8;
  localparam int RETRAIN_WAIT = 3;

  localparam logic [3:0] TAG_LOW_WORD  = 4'd10;
  localparam logic [3:0] TAG_HIGH_WORD = 4'd11;

  // Word phase shared with the pairs
  always_ff @(posedge clk) begin
    if (reset || word_phase == 5'(RX_CLOCKS - 1))
      word_phase <= '0;
    else
      word_phase <= word_phase + 5'd1;
  end

  // Lock state
  typedef enum logic [2:0] {
    TRAIN,
    MEASURE,
    DESKEW,
    CHECK,
    LOCK
  } state_t;

  state_t state;

  // Deskew
  // The markers of a module come within 4 clocks of each other once per
  // crossing, so the first marker after 8 quiet clocks is the earliest pair.
  // Each pair runs through a 16-word delay line read 1 to 5 words back. The
  // arrivals are recorded in time order, so the latest is the last one
  // recorded, the lowest pair first among those that arrive together.
  logic [3:0] line_write;
  logic [2:0] pair_delay [3];
  logic [3:0] aligned_word [3];
  logic [3:0] quiet;
  logic       measuring;
  logic [2:0] window;
  logic [2:0] seen;
  logic [2:0] arrival [3];
  logic [2:0] latest;
  logic [1:0] latest_pair;
  logic [2:0] arriving;

  assign arriving = marker & ~seen;

  always_ff @(posedge clk)
    line_write <= line_write + 4'd1;

  // The read address is registered, so it is taken from the write address of
  // the clock before.
  for (genvar p = 0; p < 3; p++) begin : gen_delay
    logic [3:0] delay_line [16];
    logic [3:0] line_read;

    always_ff @(posedge clk) begin
      delay_line[line_write] <= pair_word[p];
      line_read              <= line_write - 4'(pair_delay[p]);
      aligned_word[p]        <= delay_line[line_read];
    end
  end

  // Frame bits, f[12 j + 3 i + p] on pair p bit i
  logic [11:0] bits;

  always_comb
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 3; p++)
        bits[3 * i + p] = aligned_word[p][i];

  // Frame clock, from the latest pair's marker
  logic [4:0] frame_clock;
  logic [1:0] part;
  logic [3:0] word_index;
  logic [1:0] frame_pair;
  logic       frame_valid;
  logic       frame_first;
  logic       frame_start;
  logic [3:1] frame_step;

  always_ff @(posedge clk)
    frame_first <= marker[frame_pair];

  // Early frame clocks as flip-flops
  // frame_start is exactly frame_clock == 0 and frame_step[k] is exactly
  // frame_clock == k, so no decode of the count sits in front of the wide
  // enables.
  always_ff @(posedge clk) begin
    frame_start <= frame_first || frame_clock == 5'd31;
    frame_step  <= frame_first ? '0 : {frame_step[2:1], frame_start};
  end

  always_ff @(posedge clk) begin
    if (frame_first) begin
      frame_clock <= '0;
      part        <= '0;
      word_index  <= '0;
    end else begin
      frame_clock <= frame_clock + 5'd1;
      part        <= part == 2'd2 ? 2'd0 : part + 2'd1;
      if (part == 2'd2)
        word_index <= word_index + 4'd1;
    end
  end

  // CRC-8, polynomial 0x07, start 0xFF, most significant bit first
  // Running it over the received CRC as well leaves zero for a good frame. We
  // test the residue register on the clock after the frame and act on the
  // result a clock later, so no compare follows the CRC logic.
  function automatic logic [7:0] crc_step(logic [7:0] crc, logic [11:0] data);
    logic [7:0] next = crc;
    for (int i = 0; i < 12; i++) begin
      if (next[7] ^ data[i])
        next = {next[6:0], 1'b0} ^ 8'h07;
      else
        next = {next[6:0], 1'b0};
    end
    return next;
  endfunction

  logic [7:0] crc;
  logic       frame_last;
  logic       frame_done;
  logic       crc_good;
  logic       crc_bad;
  logic       pairs_locked;

  always_ff @(posedge clk) begin
    crc          <= crc_step(crc | {8{frame_start}}, bits);
    frame_last   <= frame_valid && frame_clock == 5'(RX_CLOCKS - 1);
    frame_done   <= frame_last;
    crc_good     <= crc == 8'd0;
    crc_bad      <= state == LOCK && frame_last && crc != 8'd0;
    pairs_locked <= pair_locked == 3'b111;
  end

  // Header to tag
  // The compares are taken at the frame's third clock together with the tags
  // they select from, because the local crossing may move on before the tag is
  // chosen a clock later.
  logic [15:0]      header;
  logic [BX_W-1:0]  header_expected;
  logic [TAG_W-1:0] frame_tag;
  logic             frame_write;
  logic             frame_mismatch;
  logic             frame_counts;
  logic             header_current;
  logic             header_previous;
  logic [TAG_W-1:0] check_tag;
  logic [TAG_W-1:0] check_tag_previous;
  logic             check_current;
  logic             check_known;
  logic             check_counts;
  logic             check_synced;

  assign header_current  = header == bx;
  assign header_previous = header == bx_previous;

  always_ff @(posedge clk) begin
    if (frame_start)
      header[11:0] <= bits;
    if (frame_step[1])
      header[15:12] <= bits[3:0];
  end

  always_ff @(posedge clk)
    if (frame_step[2]) begin
      check_tag          <= tag;
      check_tag_previous <= tag_previous;
      check_current      <= header_current;
      check_known        <= header_current || header_previous;
      // A header of zero counts as well, so a crossing zero during the check
      // does not cost a retrain.
      check_counts       <= header == header_expected || header == '0;
      check_synced       <= synced;
    end

  always_ff @(posedge clk)
    if (frame_valid && frame_step[3]) begin
      frame_tag       <= check_current ? check_tag : check_tag_previous;
      frame_write     <= state == LOCK && check_synced && check_known;
      frame_mismatch  <= check_synced && !check_known;
      frame_counts    <= check_counts;
      header_expected <= header + 1'b1;
    end

  // Lock
  logic [2:0] good_frames;
  logic [1:0] retrain_wait;
  logic       request;
  logic       check_failed;
  logic       lose_lock;

  // Requests and the frame's check result are registered, so the lock state
  // sees flip-flops only. The check result is taken a clock before frame_done,
  // which is safe because the state and the good-frame count change only at
  // frame_done or on a loss of lock.
  always_ff @(posedge clk) begin
    request      <= link_reset || retrain_request;
    check_failed <= frame_last && (crc != 8'd0 || (good_frames != 3'd0 && !frame_counts));
  end

  assign lose_lock = request || !pairs_locked || crc_bad;

  always_ff @(posedge clk) begin
    pair_retrain <= 1'b0;

    if (reset) begin
      state        <= TRAIN;
      locked       <= 1'b0;
      frame_valid  <= 1'b0;
      retrain_wait <= 2'(RETRAIN_WAIT);
    end else if (state != TRAIN && lose_lock) begin
      state        <= TRAIN;
      locked       <= 1'b0;
      frame_valid  <= 1'b0;
      retrain_wait <= 2'(RETRAIN_WAIT);
      pair_retrain <= 1'b1;
    end else begin
      if (frame_first && state inside {CHECK, LOCK})
        frame_valid <= 1'b1;

      case (state)
        // The pairs drop their locked flags a clock after a retrain
        TRAIN:
          if (request) begin
            pair_retrain <= 1'b1;
            retrain_wait <= 2'(RETRAIN_WAIT);
          end else if (retrain_wait != 2'd0)
            retrain_wait <= retrain_wait - 2'd1;
          else if (pair_locked == 3'b111)
            state <= MEASURE;

        MEASURE:
          if (measuring && window == 3'(MAX_SKEW))
            state <= DESKEW;

        DESKEW:
          if (seen != 3'b111) begin
            state        <= TRAIN;
            retrain_wait <= 2'(RETRAIN_WAIT);
            pair_retrain <= 1'b1;
          end else begin
            good_frames <= '0;
            state       <= CHECK;
          end

        CHECK:
          if (frame_done) begin
            if (check_failed) begin
              state        <= TRAIN;
              frame_valid  <= 1'b0;
              retrain_wait <= 2'(RETRAIN_WAIT);
              pair_retrain <= 1'b1;
            end else if (good_frames == 3'(CHECK_FRAMES - 1)) begin
              state  <= LOCK;
              locked <= 1'b1;
            end else
              good_frames <= good_frames + 3'd1;
          end

        default: ;
      endcase
    end
  end

  // Marker timing
  always_ff @(posedge clk) begin
    if (state != MEASURE) begin
      quiet     <= '0;
      measuring <= 1'b0;
    end else begin
      quiet <= marker != 3'd0 ? '0 : quiet == 4'd8 ? quiet : quiet + 4'd1;
      if (!measuring && marker != 3'd0 && quiet == 4'd8) begin
        measuring   <= 1'b1;
        window      <= 3'd1;
        seen        <= marker;
        latest      <= '0;
        latest_pair <= '0;
        for (int p = 0; p < 3; p++)
          arrival[p] <= '0;
      end else if (measuring) begin
        window <= window + 3'd1;
        seen   <= seen | marker;
        for (int p = 0; p < 3; p++)
          if (arriving[p])
            arrival[p] <= window;
        if (arriving != 3'd0) begin
          latest      <= window;
          latest_pair <= arriving[0] ? 2'd0 : arriving[1] ? 2'd1 : 2'd2;
        end
      end
    end

    if (reset) begin
      pair_delay <= '{default: '0};
      frame_pair <= '0;
    end else if (state == DESKEW && seen == 3'b111) begin
      for (int p = 0; p < 3; p++)
        pair_delay[p] <= latest - arrival[p];
      frame_pair <= latest_pair;
    end
  end

  // Slot writes: raw words two clocks after they are complete, once the
  // frame's tag is known, then the tag words of a good frame
  logic [23:0] word_low;
  logic [35:0] word_full;
  logic [3:0]  write_index;
  logic        word_ready;
  logic        word_due;
  logic        finish;

  always_ff @(posedge clk) begin
    word_ready <= part == 2'd2;
    word_due   <= word_ready;
    if (part == 2'd0)
      word_low[11:0] <= bits;
    if (part == 2'd1)
      word_low[23:12] <= bits;
    if (part == 2'd2) begin
      word_full   <= {bits, word_low};
      write_index <= word_index;
    end
  end

  // A write issued on the clock before a reset would land in its first clock,
  // so the enable is gated by the reset itself. Address and data follow the
  // schedule alone and matter only with the enable.
  logic write_enable;
  logic tag_low_due;
  logic tag_high_due;

  assign slot_write_enable = write_enable && !reset;
  assign tag_low_due       = frame_step[LATENCY - 2];
  assign tag_high_due      = frame_step[LATENCY - 1];

  always_ff @(posedge clk) begin
    if (frame_done)
      finish <= frame_write && crc_good;

    write_enable <= !reset && state == LOCK
                    && ((frame_write && word_due) || (finish && (tag_low_due || tag_high_due)));

    if (tag_high_due) begin
      slot_write_address <= {frame_tag[4:0], TAG_HIGH_WORD};
      slot_write_data    <= {24'd0, 1'b1, frame_tag[46:36]};
    end else if (tag_low_due) begin
      slot_write_address <= {frame_tag[4:0], TAG_LOW_WORD};
      slot_write_data    <= frame_tag[35:0];
    end else begin
      slot_write_address <= {frame_tag[4:0], write_index};
      slot_write_data    <= word_full;
    end
  end

  // Events for the counters
  always_ff @(posedge clk) begin
    crc_error <= state == LOCK && crc_bad;
    retrained <= state == LOCK && lose_lock;
    mismatch  <= state == LOCK && frame_done && crc_good && frame_mismatch;
    written   <= state == LOCK && finish && tag_high_due;
  end

endmodule
