// Clustering core in the 48 MHz clock. At every local crossing start it reads
// the input slots of the crossing three back, and the crossing then flows
// through decode, sort, stitching, histogram and seeding, slots and merge, at
// a fixed schedule set by the units' own latencies. The finished words go to
// the output slot buffer, tag entry last.
module tpg_core
  import tpg_pkg::*;
#(
  parameter string CAL_INIT_FILE = "rtl/tables/calib_default.hex",
  parameter string GEO_INIT_FILE = "rtl/tables/geometry_default.hex"
) (
  input  logic                      clk,
  input  logic                      power_on_reset,
  input  logic                      reset,

  input  logic                      ref_strobe,
  input  logic [TAG_W-1:0]          ref_tag,
  input  logic [BX_W-1:0]           ref_bx_read,
  input  logic                      ref_zero,
  input  logic                      ref_resync,
  input  logic                      ref_spy_freeze,
  input  logic                      ref_spy_playback,

  output logic [MODULES-1:0]        slot_read_enable,
  output logic [MODULES-1:0][8:0]   slot_read_address,
  input  logic [MODULES-1:0][35:0]  slot_read_data,

  output logic                      out_write_enable,
  output logic [8:0]                out_write_address,
  output logic [127:0]              out_write_data,

  // spy taps and playback
  output logic                      read_start,
  output logic [TAG_W-1:0]          crossing_tag,
  output logic [BX_W-1:0]           crossing_bx,
  output logic                      spy_freeze,
  output logic                      spy_playback,
  output logic                      frame_valid_strobe,
  output logic [MODULES-1:0]        frame_valid,
  input  logic                      playback_active,
  input  logic [MODULES-1:0][35:0]  playback_data,
  output logic [63:0]               out_last_word,
  output logic [6:0]                out_write_index,

  // table requests
  input  logic                      table_request_valid,
  input  logic                      table_request_commit,
  input  logic                      table_request_table,
  input  logic [2:0]                table_request_module,
  input  logic [5:0]                table_request_cell,
  input  logic [GEO_W-1:0]          table_request_data,
  output logic                      table_request_done,
  output logic                      table_request_refused,
  input  logic                      table_clear_refused,
  output logic [15:0]               table_refused_count,
  output logic [GEO_W-1:0]          table_read_data,

  input  logic [MODULES-1:0]        module_enable,
  input  logic [ENERGY_W-1:0]       seed_threshold,

  output logic                      synced,
  output logic                      active_version,
  output logic                      tables_ready,
  output logic [MODULES-1:0]        last_valid,
  output logic [MODULES-1:0]        mismatch_pulse,
  output logic                      overflow_pulse,
  output logic                      cap_pulse,
  output logic [MODULES-1:0]        dropped_pulse
);

  localparam int SLOT_LAG = 3;

  // Crossings start only once the tables have their power-on contents, so the
  // first crossings leave as not delivered instead of with half-loaded tables.
  logic tables_loaded;
  logic run_crossing;

  // local crossing
  logic             crossing_start;
  logic [TAG_W-1:0] tag;
  logic [BX_W-1:0]  read_bx;

  tpg_crossing_timer #(.CLOCKS(CORE_CLOCKS)) timer (
    .clk, .reset,
    .ref_strobe, .ref_tag, .ref_bx (ref_bx_read), .ref_zero, .ref_resync,
    .ref_link_reset (1'b0), .ref_spy_freeze, .ref_spy_playback,
    .crossing_start, .phase (), .tag, .bx (read_bx), .tag_previous (), .bx_previous (), .synced,
    .zero (), .resync (), .link_reset (), .spy_freeze, .spy_playback
  );

  // tables
  logic [MODULES-1:0] cal_write;
  logic [MODULES-1:0] geo_write;
  logic [6:0]         table_address;
  logic [CAL_W-1:0]   cal_write_data;
  logic [GEO_W-1:0]   geo_write_data;

  tpg_tables #(.CAL_INIT_FILE (CAL_INIT_FILE), .GEO_INIT_FILE (GEO_INIT_FILE)) tables (
    .clk, .power_on_reset, .reset,
    .crossing_start (crossing_start && synced),
    .request_valid (table_request_valid), .request_commit (table_request_commit),
    .request_table (table_request_table), .request_module (table_request_module),
    .request_cell (table_request_cell), .request_data (table_request_data),
    .request_done (table_request_done), .request_refused (table_request_refused),
    .active_version, .ready (tables_ready), .loaded (tables_loaded),
    .clear_refused (table_clear_refused), .refused_count (table_refused_count),
    .read_data (table_read_data),
    .cal_write, .geo_write, .table_address, .cal_write_data, .geo_write_data
  );

  assign run_crossing = crossing_start && synced && tables_loaded;
  assign read_start   = run_crossing;

  // crossing to read
  crossing_t read_crossing;

  // The reference hands on the crossing number of the crossing we read, since
  // a crossing zero can lie between it and ours.
  always_comb begin
    read_crossing.tag     = tag - TAG_W'(SLOT_LAG);
    read_crossing.bx      = read_bx;
    read_crossing.version = active_version;
  end

  assign crossing_tag = read_crossing.tag;
  assign crossing_bx  = read_crossing.bx;

  // In playback the spy answers the slot reads one clock after the slot buffer
  // would, and the reader takes its word after the register of the slot's.
  // lanes
  logic                          decode_first [MODULES];
  logic                          sort_first   [MODULES];
  logic                          stitch_first [MODULES];
  logic [CODE_W-1:0]             codes  [MODULES][CELLS_PER_CLOCK];
  logic [ENERGY_W-1:0]           energy [MODULES][CELLS_PER_CLOCK];
  logic                          reader_first [MODULES];
  logic [MODULES-1:0]            reader_valid;
  logic [MODULES-1:0]            decode_valid;
  crossing_t                     reader_crossing [MODULES];
  crossing_t                     decode_crossing [MODULES];
  kept_cell_t                    kept    [MODULES];
  cell_record_t                  records [MODULES];
  crossing_t                     stitch_crossing;
  logic [MODULES-1:0]            stitch_valid;
  logic                          stitch_version;

  for (genvar lane = 0; lane < MODULES; lane++) begin : lanes
    tpg_slot_reader reader (
      .clk, .reset,
      .start (run_crossing),
      .crossing_in (read_crossing),
      .module_enable (module_enable[lane]),
      .read_enable (slot_read_enable[lane]),
      .read_address (slot_read_address[lane]),
      .read_data (slot_read_data[lane]),
      .playback_active,
      .playback_data (playback_data[lane]),
      .first_out (reader_first[lane]),
      .codes_out (codes[lane]),
      .lane_valid_out (reader_valid[lane]),
      .crossing_out (reader_crossing[lane]),
      .mismatch_pulse (mismatch_pulse[lane])
    );

    tpg_decode decode (
      .clk, .reset,
      .first_in (reader_first[lane]),
      .codes_in (codes[lane]),
      .lane_valid_in (reader_valid[lane]),
      .crossing_in (reader_crossing[lane]),
      .table_write (cal_write[lane]), .table_address, .table_write_data (cal_write_data),
      .first_out (decode_first[lane]),
      .energy_out (energy[lane]),
      .lane_valid_out (decode_valid[lane]),
      .crossing_out (decode_crossing[lane])
    );

    tpg_sort12 sort (
      .clk, .reset,
      .first_in (decode_first[lane]),
      .energy_in (energy[lane]),
      .first_out (sort_first[lane]),
      .kept_out (kept[lane])
    );

    tpg_stitch #(.LANE(lane)) stitch (
      .clk, .reset,
      .first_in (sort_first[lane]),
      .kept_in (kept[lane]),
      .version (stitch_version),
      .table_write (geo_write[lane]), .table_address, .table_write_data (geo_write_data),
      .first_out (stitch_first[lane]),
      .record_out (records[lane]),
      .dropped_pulse (dropped_pulse[lane])
    );
  end

  // crossing identity from decode to stitching
  tpg_core_carry carry (
    .clk, .reset,
    .push (decode_first[0]),
    .push_crossing (decode_crossing[0]),
    .push_valid (decode_valid),
    .peek_crossing (stitch_crossing),
    .peek_valid (stitch_valid),
    .pop (stitch_first[0])
  );

  assign stitch_version = stitch_crossing.version;

  // valid mask of the crossing read, in the clock the readers deliver it
  assign frame_valid_strobe = reader_first[0];
  assign frame_valid        = reader_valid;

  // histogram and seeding
  logic               seeds_first;
  seed_t              seeds [SLOTS];
  seed_flags_t        seed_flags;
  crossing_t          seed_crossing;
  logic [MODULES-1:0] seed_valid;

  tpg_histogram histogram (
    .clk, .reset,
    .first_in (stitch_first[0]),
    .records_in (records),
    .crossing_in (stitch_crossing),
    .valid_in (stitch_valid),
    .seed_threshold,
    .first_out (seeds_first),
    .seeds_out (seeds),
    .flags_out (seed_flags),
    .crossing_out (seed_crossing),
    .valid_out (seed_valid)
  );

  // slots and merge
  logic               clusters_first;
  cluster_word_t      clusters [SLOTS];
  seed_flags_t        cluster_flags;
  crossing_t          cluster_crossing;
  logic [MODULES-1:0] cluster_valid;

  tpg_cluster #(.SEED_DELAY(HISTOGRAM_LATENCY)) cluster (
    .clk, .reset,
    .records_first (stitch_first[0]),
    .records_in (records),
    .seeds_first,
    .seeds_in (seeds),
    .flags_in (seed_flags),
    .crossing_in (seed_crossing),
    .valid_in (seed_valid),
    .first_out (clusters_first),
    .clusters_out (clusters),
    .flags_out (cluster_flags),
    .crossing_out (cluster_crossing),
    .valid_out (cluster_valid)
  );

  // output slot writer
  header_word_t header;
  logic [3:0]   entry;
  logic         writing;
  logic [63:0]  words [OUT_WORDS];
  logic [TAG_W-1:0] write_tag;

  always_comb begin
    header = '0;
    header.bx       = cluster_crossing.bx;
    header.count    = cluster_flags.count;
    header.overflow = cluster_flags.overflow;
    header.cap      = cluster_flags.cap;
    header.valid    = cluster_valid;
    header.version  = cluster_crossing.version;
  end

  always_ff @(posedge clk) begin
    overflow_pulse <= 1'b0;
    cap_pulse      <= 1'b0;
    if (reset) begin
      writing    <= 1'b0;
      entry      <= '0;
      last_valid <= '0;
    end else if (clusters_first) begin
      writing        <= 1'b1;
      entry          <= '0;
      write_tag      <= cluster_crossing.tag;
      last_valid     <= cluster_valid;
      overflow_pulse <= cluster_flags.overflow;
      cap_pulse      <= cluster_flags.cap;
      words[0]       <= header;
      for (int slot = 0; slot < SLOTS; slot++)
        words[slot + 1] <= clusters[slot];
    end else if (writing) begin
      entry   <= entry + 4'd1;
      writing <= entry != 4'd8;
    end
  end

  assign out_last_word   = words[16];
  assign out_write_index = write_tag[6:0];

  // The enable is gated by the reset, as in the rx slot writer, so a power-up
  // value of writing stores nothing.
  always_comb begin
    out_write_enable  = writing && !reset;
    out_write_address = {write_tag[4:0], entry};
    out_write_data = {words[16], 16'd0, 1'b1, write_tag};
    for (int pair = 0; pair < 8; pair++)
      if (entry == 4'(pair))
        out_write_data = {words[2 * pair], words[2 * pair + 1]};
  end

endmodule
