// One lane of the core front, slot buffer to cell records, for tests and out-of-context runs
module tpg_front_lane
  import tpg_pkg::*;
#(
  parameter int LANE = 0
)(
  input  logic                clk,
  input  logic                reset,

  input  logic                slot_write_enable,
  input  logic [8:0]          slot_write_address,
  input  logic [35:0]         slot_write_data,

  input  logic                start,
  input  crossing_t           crossing_in,
  input  logic                module_enable,

  input  logic                cal_write,
  input  logic                geo_write,
  input  logic [6:0]          table_address,
  input  logic [CAL_W-1:0]    cal_write_data,
  input  logic [GEO_W-1:0]    geo_write_data,

  output logic                decode_first,
  output logic [ENERGY_W-1:0] energy [CELLS_PER_CLOCK],
  output crossing_t           decode_crossing,

  output logic                first_out,
  output cell_record_t        record_out,
  output crossing_t           crossing_out,
  output logic                lane_valid_out,
  output logic                mismatch_pulse,
  output logic                dropped_pulse
);

  logic              read_enable;
  logic [8:0]        read_address;
  logic [35:0]       read_data;
  logic              reader_first;
  logic [CODE_W-1:0] codes [CELLS_PER_CLOCK];
  logic              reader_valid;
  crossing_t         reader_crossing;
  logic              decode_valid;
  logic              sort_first;
  kept_cell_t        kept;

  tpg_input_slots slots (
    .write_clk (clk),
    .write_enable (slot_write_enable),
    .write_address (slot_write_address),
    .write_data (slot_write_data),
    .read_clk (clk),
    .read_enable,
    .read_address,
    .read_data
  );

  tpg_slot_reader reader (
    .clk, .reset, .start, .crossing_in, .module_enable,
    .read_enable, .read_address, .read_data,
    .playback_active (1'b0), .playback_data ('0),
    .first_out (reader_first),
    .codes_out (codes),
    .lane_valid_out (reader_valid),
    .crossing_out (reader_crossing),
    .mismatch_pulse
  );

  tpg_decode decode (
    .clk, .reset,
    .first_in (reader_first),
    .codes_in (codes),
    .lane_valid_in (reader_valid),
    .crossing_in (reader_crossing),
    .first_out (decode_first),
    .energy_out (energy),
    .lane_valid_out (decode_valid),
    .crossing_out (decode_crossing),
    .table_write (cal_write),
    .table_address,
    .table_write_data (cal_write_data)
  );

  tpg_sort12 sort (
    .clk, .reset,
    .first_in (decode_first),
    .energy_in (energy),
    .first_out (sort_first),
    .kept_out (kept)
  );

  // The sort holds two crossings at once, so its crossing identity takes two stages.
  crossing_t carry_crossing [2];
  logic      carry_valid    [2];
  logic      stitch_started;

  always_ff @(posedge clk) begin
    if (decode_first) begin
      carry_crossing[0] <= decode_crossing;
      carry_valid[0]    <= decode_valid;
      carry_crossing[1] <= carry_crossing[0];
      carry_valid[1]    <= carry_valid[0];
    end
    stitch_started <= sort_first;
    if (stitch_started) begin
      crossing_out   <= carry_crossing[1];
      lane_valid_out <= carry_valid[1];
    end
  end

  tpg_stitch #(.LANE(LANE)) stitch (
    .clk, .reset,
    .first_in (sort_first),
    .kept_in (kept),
    .version (carry_crossing[1].version),
    .first_out,
    .record_out,
    .dropped_pulse,
    .table_write (geo_write),
    .table_address,
    .table_write_data (geo_write_data)
  );

endmodule
