// Slot reader of one lane. It reads the input slot of the crossing to deliver,
// tag words first, so the tag and written flag are checked before any code
// leaves. Each word returned by the slot buffer is registered here first, and
// in playback the spy's word, which comes one clock later than the slot's,
// takes its place after that register. The ten frame words then go through a
// four-word delay line, and a shifter takes the next 28 bits of the frame from
// it every clock as four codes for decode, or zeros when the check failed or
// the module is disabled. Latency from start to first_out is 7 clocks
// (LATENCY).
module tpg_slot_reader
  import tpg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  crossing_t         crossing_in,
  input  logic              module_enable,

  output logic              read_enable,
  output logic [8:0]        read_address,
  input  logic [35:0]       read_data,
  input  logic              playback_active,
  input  logic [35:0]       playback_data,

  output logic              first_out,
  output logic [CODE_W-1:0] codes_out [CELLS_PER_CLOCK],
  output logic              lane_valid_out,
  output crossing_t         crossing_out,
  output logic              mismatch_pulse
);

  localparam int LATENCY = 7;

  localparam logic [3:0] TAG_LOW_WORD  = 4'd10;
  localparam logic [3:0] TAG_HIGH_WORD = 4'd11;
  localparam logic [3:0] LAST_STEP     = 4'd11;

  // read sequence
  logic       reading;
  logic [3:0] step;
  logic [4:0] slot;
  crossing_t  expected;
  logic       enabled;
  logic [3:0] word;

  always_ff @(posedge clk)
    if (reset) begin
      reading <= 1'b0;
      step    <= '0;
    end else if (start) begin
      reading <= 1'b1;
      step    <= 4'd1;
    end else if (reading) begin
      reading <= step != LAST_STEP;
      step    <= step + 4'd1;
    end

  always_ff @(posedge clk)
    if (start) begin
      slot     <= crossing_in.tag[4:0];
      expected <= crossing_in;
      enabled  <= module_enable;
    end

  always_comb
    if (start)
      word = TAG_HIGH_WORD;
    else if (step == 4'd1)
      word = TAG_LOW_WORD;
    else
      word = step - 4'd2;

  assign read_enable  = !reset && (start || reading);
  assign read_address = {start ? crossing_in.tag[4:0] : slot, word};

  // returned words, registered, two clocks after their address
  logic        fetch_valid;
  logic [3:0]  fetch_word;
  logic        data_valid;
  logic [3:0]  data_word;
  logic [35:0] slot_data;
  logic [35:0] data;

  always_ff @(posedge clk) begin
    fetch_valid <= read_enable;
    fetch_word  <= word;
    data_valid  <= fetch_valid;
    data_word   <= fetch_word;
    slot_data   <= read_data;
  end

  assign data = playback_active ? playback_data : slot_data;

  // tag check
  logic high_match;
  logic lane_match;
  logic low_match;

  assign low_match = data == expected.tag[35:0];

  always_ff @(posedge clk) begin
    if (data_valid && data_word == TAG_HIGH_WORD)
      high_match <= data[11] && data[10:0] == expected.tag[TAG_W-1:36];
    if (data_valid && data_word == TAG_LOW_WORD)
      lane_match <= high_match && low_match;
  end

  always_ff @(posedge clk)
    if (reset)
      mismatch_pulse <= 1'b0;
    else
      mismatch_pulse <= data_valid && data_word == TAG_LOW_WORD && enabled
                        && !(high_match && low_match);

  // frame words
  // We keep only the last four words, not the frame. Word w arrives in clock
  // 4 + w after start and beat b is selected in clock 6 + b, so the bits of
  // beat b, from f[16 + 28b] on, sit at window[8 * (11 - b)]. The delay
  // line also runs while the next crossing's tag words arrive, because the
  // last two beats still need words 8 and 9 then.
  localparam int WINDOW_W = 8 * (CORE_CLOCKS - 1) + 28;

  logic [35:0]         delayed [4];
  logic [WINDOW_W-1:0] window;

  always_ff @(posedge clk) begin
    delayed[0] <= data;
    for (int age = 1; age < 4; age++)
      delayed[age] <= delayed[age - 1];
  end

  assign window = WINDOW_W'({delayed[0], delayed[1], delayed[2], delayed[3]});

  // gearbox
  // The window is shifted down by 8 bits per remaining beat, in four stages
  // with the largest first. This takes fewer LUTs than a 12:1 select per bit.
  logic [CORE_CLOCKS-1:0] beat_select;
  logic [3:0]             shift_steps;
  logic                   beat_valid;
  crossing_t              beat_crossing;
  logic [WINDOW_W-1:0]    shifted [5];
  logic [CODE_W-1:0]      beat_codes [CELLS_PER_CLOCK];

  always_ff @(posedge clk)
    if (reset)
      beat_select <= '0;
    else if (data_valid && data_word == 4'd1)
      beat_select <= CORE_CLOCKS'(1);
    else
      beat_select <= beat_select << 1;

  always_ff @(posedge clk)
    if (data_valid && data_word == 4'd1) begin
      shift_steps   <= 4'(CORE_CLOCKS - 1);
      beat_valid    <= lane_match && enabled;
      beat_crossing <= expected;
    end else
      shift_steps <= shift_steps - 4'd1;

  always_comb begin
    shifted[4] = window;
    for (int stage = 3; stage >= 0; stage--)
      for (int j = 0; j < WINDOW_W; j++)
        if (shift_steps[stage] && j + (8 << stage) < WINDOW_W)
          shifted[stage][j] = shifted[stage + 1][j + (8 << stage)];
        else
          shifted[stage][j] = shifted[stage + 1][j];

    // cell c sits at f[16+7c], most significant bit first
    for (int i = 0; i < CELLS_PER_CLOCK; i++)
      for (int k = 0; k < CODE_W; k++)
        beat_codes[i][CODE_W-1-k] = shifted[0][CODE_W * i + k];
  end

  // outputs
  always_ff @(posedge clk)
    if (reset)
      first_out <= 1'b0;
    else
      first_out <= beat_select[0];

  always_ff @(posedge clk)
    if (beat_select != '0) begin
      for (int i = 0; i < CELLS_PER_CLOCK; i++)
        codes_out[i] <= beat_valid ? beat_codes[i] : '0;
      if (beat_select[0]) begin
        lane_valid_out <= beat_valid;
        crossing_out   <= beat_crossing;
      end
    end

endmodule
