// Output framer: sends crossing n's words in tx crossing n + 20, 44 bits per
// clock over eleven pairs, from the frame start phase on. We check the slot's
// tag entry a crossing ahead, and a slot whose tag is not n gives a
// not-delivered frame. The nine entries are read while the frame goes out,
// each three clocks before its bits are due because the slot buffer returns a
// read two clocks after its address, and a shifter takes the next 44 bits from
// the current entry and the tail of the previous one every clock.
module tpg_framer
  import tpg_pkg::*;
#(
  parameter int START_PHASE = 14
) (
  input  logic             clk,
  input  logic             reset,

  input  logic [4:0]       phase,
  input  logic [TAG_W-1:0] tag,
  input  logic [BX_W-1:0]  frame_bx,
  input  logic             synced,

  output logic             read_enable,
  output logic [8:0]       read_address,
  input  logic [127:0]     read_data,

  output logic [3:0]       pair_bits [11],
  output logic             not_delivered_pulse
);

  localparam int LATENCY_CROSSINGS = 20;
  localparam int READ_PHASE  = START_PHASE + 1;
  localparam int FETCH_PHASE = START_PHASE - 3;
  localparam logic [3:0] TAG_ENTRY  = 4'd8;
  localparam logic [3:0] LAST_ENTRY = 4'd8;
  localparam logic [4:0] CHUNKS     = 5'd25;
  localparam int TAIL_W   = 40;
  localparam int WINDOW_W = TAIL_W + 128;

  // Entry 0 is fetched three clocks before the frame starts, so FETCH_PHASE
  // and READ_PHASE must fall in the same crossing as START_PHASE.
  if (START_PHASE < 3 || START_PHASE > TX_CLOCKS - 2) begin : start_phase_check
    $error("tpg_framer: START_PHASE must be from 3 to %0d", TX_CLOCKS - 2);
  end

  logic clear;

  assign clear = reset || !synced;

  // tag check of the next frame
  logic [TAG_W-1:0] read_tag;
  logic [BX_W-1:0]  read_bx;
  logic             tag_read;
  logic             tag_wait;
  logic             tag_return;
  logic             primed;
  logic             slot_delivered;

  always_ff @(posedge clk)
    if (!clear && phase == 5'(READ_PHASE)) begin
      read_tag <= tag - TAG_W'(LATENCY_CROSSINGS - 1);
      read_bx  <= frame_bx;
    end

  always_ff @(posedge clk)
    if (clear) begin
      tag_read   <= 1'b0;
      tag_wait   <= 1'b0;
      tag_return <= 1'b0;
      primed     <= 1'b0;
    end else begin
      tag_read   <= phase == 5'(READ_PHASE);
      tag_wait   <= tag_read;
      tag_return <= tag_wait;
      if (tag_return)
        primed <= 1'b1;
    end

  always_ff @(posedge clk)
    if (tag_return)
      slot_delivered <= read_data[47] && read_data[TAG_W-1:0] == read_tag;

  // frame sequence
  // Chunk c starts at bit 4 * ((11c + 7) mod 32) of the window, and a new
  // entry is due whenever that position wraps. Reading three clocks ahead, the
  // entry is fetched when the position of the next clock is between 10 and 20.
  // The three clocks before a frame start belong to the next frame's entry 0.
  logic       prepare;
  logic       load;
  logic       sending;
  logic [4:0] chunk;
  logic [4:0] position;
  logic [4:0] position_ahead;
  logic [3:0] next_entry;
  logic [4:0] frame_slot;
  logic       frame_delivered;
  logic       fetch;
  logic       entry_read;

  // The slot and the entry count are set a clock before the frame starts,
  // because entry 1 is read in the frame's first clock.
  assign prepare = !clear && primed && phase == 5'(START_PHASE - 1);
  assign load    = !clear && primed && phase == 5'(START_PHASE);
  assign fetch   = !clear && phase == 5'(FETCH_PHASE);

  assign entry_read = !clear && next_entry <= LAST_ENTRY && position_ahead >= 5'd10 && position_ahead <= 5'd20
                      && !tag_read && phase != 5'(FETCH_PHASE) && phase != 5'(FETCH_PHASE + 1);

  always_ff @(posedge clk) begin
    not_delivered_pulse <= load && !slot_delivered;
    if (clear) begin
      sending    <= 1'b0;
      chunk      <= CHUNKS;
      next_entry <= LAST_ENTRY + 4'd1;
    end else begin
      if (load) begin
        sending <= 1'b1;
        chunk   <= 5'd1;
      end else if (chunk != CHUNKS)
        chunk <= chunk + 5'd1;
      if (prepare)
        next_entry <= 4'd1;
      else if (entry_read)
        next_entry <= next_entry + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    position_ahead <= phase == 5'(START_PHASE - 2) ? 5'd7 : position_ahead + 5'd11;
    position       <= position_ahead;
    if (prepare)
      frame_slot <= read_tag[4:0];
    if (load)
      frame_delivered <= slot_delivered;
  end

  // slot reads
  logic data_wait;
  logic data_return;

  always_comb begin
    read_enable = fetch || tag_read || entry_read;
    if (fetch)
      read_address = {read_tag[4:0], 4'd0};
    else if (tag_read)
      read_address = {read_tag[4:0], TAG_ENTRY};
    else
      read_address = {frame_slot, next_entry};
  end

  always_ff @(posedge clk) begin
    data_wait   <= fetch || entry_read;
    data_return <= data_wait;
  end

  // window
  // Bit 0 comes first on the line: the last 40 bits of the previous entry,
  // then the current entry from its most significant bit.
  logic [127:0]        current;
  logic [TAIL_W-1:0]   tail;
  logic [WINDOW_W-1:0] window;
  logic [WINDOW_W-1:0] shifted [6];
  logic [43:0]         chunk_bits;

  always_ff @(posedge clk)
    if (data_return) begin
      current <= read_data;
      tail    <= current[TAIL_W-1:0];
    end

  always_comb begin
    for (int j = 0; j < TAIL_W; j++)
      window[j] = tail[TAIL_W-1-j];
    for (int j = 0; j < 128; j++)
      window[TAIL_W + j] = current[127 - j];

    // shift down by 4 * position, largest stage first
    shifted[5] = window;
    for (int stage = 4; stage >= 0; stage--)
      for (int j = 0; j < WINDOW_W; j++)
        if (position[stage] && j + (4 << stage) < WINDOW_W)
          shifted[stage][j] = shifted[stage + 1][j + (4 << stage)];
        else
          shifted[stage][j] = shifted[stage + 1][j];
    chunk_bits = shifted[0][43:0];
  end

  // serializer
  // The first chunk carries the markers and header bits 63 to 32. A slot
  // that was not delivered gives a header with our own bx and the
  // not-delivered flag, and zeros after it.
  logic        header_bit48;
  logic        take;
  logic [43:0] line_bits;

  assign header_bit48 = slot_delivered ? current[64 + 48] : read_bx[0];
  assign take = load ? slot_delivered : chunk != CHUNKS && frame_delivered;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 44; j++)
      line_bits[j] <= take && chunk_bits[j];
    if (load) begin
      for (int marker = 0; marker < 11; marker++)
        line_bits[marker] <= !header_bit48;
      line_bits[11] <= header_bit48;
      if (!slot_delivered) begin
        for (int b = 0; b < BX_W; b++)
          line_bits[27 - b] <= read_bx[b];
        line_bits[43] <= 1'b1;
      end
    end
  end

  always_comb
    for (int pair = 0; pair < 11; pair++)
      for (int bit_index = 0; bit_index < 4; bit_index++)
        pair_bits[pair][bit_index] = sending && line_bits[11 * bit_index + pair];

endmodule
