// Cluster slots and merge. When a crossing's seeds arrive, its 96 records come
// back from a delay buffer, eight per clock, and each merge lane sends every
// record with its fraction F to the queues of the slots that claim it. Every
// slot works off its crossing in a fixed window of twelve clocks, and a shared
// finalizer turns the sixteen sums into cluster words. LATENCY, from
// seeds_first to first_out, is 46 clocks with the default tile origins.
// Every group of four slots reads its own registered copy of the lane outputs,
// so no lane bus has to reach all sixteen slots.
module tpg_cluster
  import tpg_pkg::*;
  import tpg_geometry_pkg::*;
  import tpg_cluster_pkg::*;
#(
  parameter int SEED_DELAY = HISTOGRAM_LATENCY
) (
  input  logic          clk,
  input  logic          reset,

  input  logic          records_first,
  input  cell_record_t  records_in [MODULES],

  input  logic          seeds_first,
  input  seed_t         seeds_in [SLOTS],
  input  seed_flags_t   flags_in,
  input  crossing_t     crossing_in,
  input  logic [MODULES-1:0] valid_in,

  output logic          first_out,
  output cluster_word_t clusters_out [SLOTS],
  output seed_flags_t   flags_out,
  output crossing_t     crossing_out,
  output logic [MODULES-1:0] valid_out
);

  // Queue ports from the tile origins
  localparam int          PORTS     = port_count();
  localparam lane_ports_t LANE_PORT = lane_ports(PORTS);

  if (PORTS == 0) begin : check_ports
    $error("no assignment of lanes to %0d queue ports keeps one port per window", MAX_PORTS);
  end
  if (WORST_WINDOW > CORE_CLOCKS) begin : check_window
    $error("a window of %0d cells needs more than one claim per clock", WORST_WINDOW);
  end

  // Schedule, in clocks after seeds_first
  // A slot gets up to PORTS claims per clock and works off one, so its window
  // opens late enough for twelve claims offered in the last beats to finish
  // inside it. Slot k opens k mod 8 clocks after slot 0 and hands its sums
  // over in the clock the finalizer takes them. The last slot's queue then
  // holds WINDOW_DELAY + STAGGER rows when its window opens. Offers leave the
  // merge lanes six clocks after the replay and reach the slots through the
  // group copies one clock later.
  localparam int REPLAY       = 1;
  localparam int OFFER        = REPLAY + 6 + 1;
  localparam int WINDOW_DELAY = (11 * (PORTS - 1) + PORTS - 1) / PORTS;
  localparam int WINDOW       = OFFER + WINDOW_DELAY;
  localparam int STAGGER      = SLOTS / 2;
  localparam int QUEUE_ROWS   = 1 << $clog2(WINDOW_DELAY + STAGGER);
  localparam int CAPTURE      = WINDOW + CORE_CLOCKS - 1 + 5;
  localparam int FINAL        = CAPTURE + 1;
  localparam int WORD_COPY    = FINAL + 3;
  localparam int LATENCY      = FINAL + 13;

  if (WINDOW < CORE_CLOCKS || WINDOW + STAGGER > 2 * CORE_CLOCKS) begin : check_engine_copy
    $error("slot window at clock %0d misses the second seed copy", WINDOW);
  end
  if (WORD_COPY <= 2 * CORE_CLOCKS || WORD_COPY > 3 * CORE_CLOCKS) begin : check_word_copy
    $error("word stage at clock %0d misses the third seed copy", WORD_COPY);
  end
  if (LATENCY <= 3 * CORE_CLOCKS || LATENCY > 4 * CORE_CLOCKS) begin : check_latency
    $error("latency %0d is outside the fourth crossing", LATENCY);
  end

  logic [LATENCY-1:0] tap;

  always_ff @(posedge clk)
    if (reset)
      tap <= '0;
    else
      tap <= {tap[LATENCY-2:0], seeds_first};

  logic at [LATENCY];

  always_comb begin
    at[0] = seeds_first;
    for (int d = 1; d < LATENCY; d++)
      at[d] = tap[d-1];
  end

  // Seed copies, each held for the twelve clocks of the stage that reads it
  seed_t              seed_a [SLOTS], seed_b [SLOTS], seed_c [SLOTS];
  logic [SLOTS-1:0]   claim_valid;
  logic [ROW_W:0]     claim_row_low [SLOTS];
  logic [COL_W:0]     claim_col_low [SLOTS];
  logic [ENERGY_W-1:0] weight_energy [SLOTS];
  logic [ENERGY_W:0]  weight_pair [SLOTS/2];
  logic [ENERGY_W-1:0] engine_energy [SLOTS];
  logic [SLOTS-1:0]   word_valid;
  logic [ROW_W-1:0]   word_row [SLOTS];
  logic [COL_W-1:0]   word_col [SLOTS];

  // Claims end with the twelfth beat, so records replayed after a gap in the
  // crossings never reach the queues.
  always_ff @(posedge clk)
    if (reset)
      claim_valid <= '0;
    else if (at[0])
      for (int k = 0; k < SLOTS; k++)
        claim_valid[k] <= seeds_in[k].valid;
    else if (at[CORE_CLOCKS])
      claim_valid <= '0;

  always_ff @(posedge clk) begin
    if (at[0])
      for (int k = 0; k < SLOTS; k++) begin
        seed_a[k]        <= seeds_in[k];
        claim_row_low[k] <= {1'b0, seeds_in[k].row} - 1'b1;
        claim_col_low[k] <= {1'b0, seeds_in[k].col} - 1'b1;
      end
    if (at[1])
      for (int k = 0; k < SLOTS; k++)
        weight_energy[k] <= seed_a[k].seed_energy;
    if (at[1])
      for (int j = 0; j < SLOTS/2; j++)
        weight_pair[j] <= seed_a[2*j].seed_energy + seed_a[2*j+1].seed_energy;
    if (at[CORE_CLOCKS])
      seed_b <= seed_a;
    for (int k = 0; k < SLOTS; k++)
      if (at[WINDOW + k % STAGGER])
        engine_energy[k] <= seed_b[k].seed_energy;
    if (at[2*CORE_CLOCKS])
      seed_c <= seed_b;
    if (at[WORD_COPY])
      for (int k = 0; k < SLOTS; k++) begin
        word_valid[k] <= seed_c[k].valid;
        word_row[k]   <= seed_c[k].row;
        word_col[k]   <= seed_c[k].col;
      end
  end

  // Crossing identity and flags
  typedef struct packed {
    seed_flags_t        flags;
    crossing_t          crossing;
    logic [MODULES-1:0] valid;
  } info_t;

  info_t info [4];

  always_ff @(posedge clk) begin
    if (at[0])
      info[0] <= '{flags_in, crossing_in, valid_in};
    for (int i = 1; i < 4; i++)
      if (at[i*CORE_CLOCKS])
        info[i] <= info[i-1];
  end

  // Replay
  cell_record_t       replay [MODULES];
  logic [MODULES-1:0] replay_energy;

  tpg_cluster_delay #(.DELAY(SEED_DELAY + REPLAY)) delay (
    .clk,
    .reset,
    .records_in,
    .records_out (replay),
    .energy_out  (replay_energy)
  );

  // Merge lanes, two to a reciprocal table
  logic [8:0]         recip_address [MODULES];
  logic [RECIP_W-1:0] recip [MODULES];
  logic [SLOTS-1:0]   lane_claims [MODULES];
  claim_t             merged [MODULES];

  for (genvar m = 0; m < MODULES; m++) begin : lane
    tpg_cluster_lane merge (
      .clk,
      .reset,
      .record        (replay[m]),
      .record_energy (replay_energy[m]),
      .seed_valid    (claim_valid),
      .seed_row_low  (claim_row_low),
      .seed_col_low  (claim_col_low),
      .seed_energy   (weight_energy),
      .pair_energy   (weight_pair),
      .recip_address (recip_address[m]),
      .recip         (recip[m]),
      .claims        (lane_claims[m]),
      .merged        (merged[m])
    );
  end

  for (genvar i = 0; i < MODULES/2; i++) begin : table_pair
    tpg_cluster_recip table_read (
      .clk,
      .address_a (recip_address[2*i]),
      .address_b (recip_address[2*i+1]),
      .recip_a   (recip[2*i]),
      .recip_b   (recip[2*i+1])
    );
  end

  // Slots
  // Crossing tags count modulo four, because with the stagger a window can
  // still be open when rows of the crossing after next arrive.
  logic [1:0] write_tag;
  logic [1:0] window_tag [STAGGER];

  always_ff @(posedge clk)
    if (reset) begin
      write_tag <= '0;
      for (int i = 0; i < STAGGER; i++)
        window_tag[i] <= '0;
    end else begin
      if (at[OFFER-2])
        write_tag <= write_tag + 2'd1;
      for (int i = 0; i < STAGGER; i++)
        if (at[WINDOW-1 + i])
          window_tag[i] <= window_tag[i] + 2'd1;
    end

  // Lane copies, one per group of four slots
  // The copies are alike bit for bit, so keep on the registers stops synthesis
  // from merging them back into one that fans out to all sixteen slots.
  localparam int GROUP = 4;

  claim_t           group_merged [SLOTS/GROUP][MODULES];
  logic [GROUP-1:0] group_claims [SLOTS/GROUP][MODULES];

  for (genvar g = 0; g < SLOTS/GROUP; g++) begin : group
    claim_t           merged_copy [MODULES];
    logic [GROUP-1:0] claims_copy [MODULES];

    (* keep *) always_ff @(posedge clk)
      for (int m = 0; m < MODULES; m++) begin
        merged_copy[m] <= merged[m];
        claims_copy[m] <= reset ? '0 : lane_claims[m][GROUP*g +: GROUP];
      end

    assign group_merged[g] = merged_copy;
    assign group_claims[g] = claims_copy;
  end

  slot_sum_t sums [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : slot
    logic [MODULES-1:0] claim;

    always_comb
      for (int m = 0; m < MODULES; m++)
        claim[m] = group_claims[k / GROUP][m][k % GROUP];

    tpg_cluster_slot #(.PORTS(PORTS), .LANE_PORT(LANE_PORT), .QUEUE_ROWS(QUEUE_ROWS)) engine (
      .clk,
      .reset,
      .claim,
      .merged        (group_merged[k / GROUP]),
      .write_tag,
      .window_tag    (window_tag[k % STAGGER]),
      .window_start  (at[WINDOW + k % STAGGER]),
      .seed_energy   (engine_energy[k]),
      .capture       (at[CAPTURE + k % STAGGER]),
      .sums          (sums[k])
    );
  end

  // Positions and words
  cluster_word_t words [SLOTS];

  tpg_cluster_final finalizer (
    .clk,
    .reset,
    .start      (at[FINAL]),
    .sums,
    .seed_valid (word_valid),
    .seed_row   (word_row),
    .seed_col   (word_col),
    .words
  );

  always_ff @(posedge clk)
    if (reset)
      first_out <= 1'b0;
    else
      first_out <= at[LATENCY-1];

  always_ff @(posedge clk)
    if (at[LATENCY-1]) begin
      clusters_out <= words;
      flags_out    <= info[3].flags;
      crossing_out <= info[3].crossing;
      valid_out    <= info[3].valid;
    end

`ifndef SYNTHESIS
  // The seeds of a crossing follow its records by exactly SEED_DELAY clocks.
  // The testbench reads schedule_error.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SEED_DELAY-1:0] records_history;
  int                    records_clocks;
  logic                  schedule_error;

  always_ff @(posedge clk)
    if (reset) begin
      records_history <= '0;
      records_clocks  <= 0;
    end else begin
      records_history <= {records_history[SEED_DELAY-2:0], records_first};
      if ((records_first || records_clocks != 0) && records_clocks != SEED_DELAY)
        records_clocks <= records_clocks + 1;
    end

  always_ff @(posedge clk)
    schedule_error <= !reset && records_clocks == SEED_DELAY
                      && seeds_first != records_history[SEED_DELAY-1];
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule
