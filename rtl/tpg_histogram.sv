// Histogram banks and seeding
//
// Each lane adds its twelve records into its own bank, one read-modify-write
// per clock, while the other buffer of every bank holds the previous crossing
// for the sweep. The sweep reads one row pair from all eight banks per clock,
// adds the banks that cover each column and hands the row pairs to the seeder,
// which finds the maxima on 12-bit coarse bins and ranks the sixteen seeds.
// LATENCY, from first_in to first_out, is HISTOGRAM_LATENCY (50 clocks).
module tpg_histogram
  import tpg_pkg::*;
  import tpg_geometry_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                first_in,
  input  cell_record_t        records_in [MODULES],
  input  crossing_t           crossing_in,
  input  logic [MODULES-1:0]  valid_in,
  // Threshold bits below one coarse step have no effect
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENERGY_W-1:0] seed_threshold,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                first_out,
  output seed_t               seeds_out [SLOTS],
  output seed_flags_t         flags_out,
  output crossing_t           crossing_out,
  output logic [MODULES-1:0]  valid_out
);

  localparam int LATENCY = HISTOGRAM_LATENCY;

  // The last fill write of a crossing lands two clocks after beat 11
  localparam int SWEEP_START = CORE_CLOCKS + 2;

  localparam logic [3:0] PAIR_IDLE = 4'hF;

  // Crossing schedule
  logic [LATENCY-1:1] first_delay;
  logic               fill_buffer;
  logic               fill_buffer_now;

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[LATENCY-2:1], first_in};
    if (reset)
      first_delay <= '0;
  end

  // Records outside the twelve beats of a crossing are ignored
  logic fill_enable;

  assign fill_enable     = first_in || |first_delay[CORE_CLOCKS-1:1];
  assign fill_buffer_now = fill_buffer ^ first_in;

  always_ff @(posedge clk) begin
    fill_buffer <= fill_buffer_now;
    if (reset)
      fill_buffer <= 1'b0;
  end

  // Crossing identity, handed on in steps shorter than a crossing
  localparam int HOLDS = (LATENCY - 2) / CORE_CLOCKS + 1;

  if ((LATENCY - 2) % CORE_CLOCKS == CORE_CLOCKS - 1) begin : check_holds
    $error("latency %0d leaves no clock to hand the crossing identity out", LATENCY);
  end

  crossing_t          crossing_hold [HOLDS];
  logic [MODULES-1:0] valid_hold [HOLDS];

  always_ff @(posedge clk) begin
    if (first_in) begin
      crossing_hold[0] <= crossing_in;
      valid_hold[0]    <= valid_in;
    end
    for (int s = 1; s < HOLDS; s++)
      if (first_delay[s * CORE_CLOCKS - 1]) begin
        crossing_hold[s] <= crossing_hold[s - 1];
        valid_hold[s]    <= valid_hold[s - 1];
      end
    if (first_delay[LATENCY - 1]) begin
      crossing_out <= crossing_hold[HOLDS - 1];
      valid_out    <= valid_hold[HOLDS - 1];
    end
  end

  // Sweep control
  logic       sweep_buffer;
  logic [3:0] sweep_pair;

  always_ff @(posedge clk) begin
    if (first_delay[SWEEP_START - 1]) begin
      sweep_buffer <= !sweep_buffer;
      sweep_pair   <= '0;
    end else if (sweep_pair < 4'(ROW_PAIRS))
      sweep_pair <= sweep_pair + 4'd1;
    else
      sweep_pair <= PAIR_IDLE;
    if (reset) begin
      sweep_buffer <= 1'b0;
      sweep_pair   <= PAIR_IDLE;
    end
  end

  // Banks
  logic [ENERGY_W-1:0] bank_bins [MODULES][2][TILE_COLS];

  // Record positions are for the cluster slots and are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*POS_W-1:0]  positions [MODULES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar m = 0; m < MODULES; m++) begin : position
    assign positions[m] = {records_in[m].x, records_in[m].y};
  end

  for (genvar m = 0; m < MODULES; m++) begin : bank
    tpg_histogram_bank #(
      .ROW0 (TILE_ROW0[m]),
      .COL0 (TILE_COL0[m])
    ) bank (
      .clk          (clk),
      .reset        (reset),
      .first        (first_in),
      .fill_enable  (fill_enable),
      .fill_buffer  (fill_buffer_now),
      .energy       (records_in[m].energy),
      .row          (records_in[m].row),
      .col          (records_in[m].col),
      .sweep_start  (first_delay[SWEEP_START - 1]),
      .sweep_buffer (sweep_buffer),
      .sweep_pair   (sweep_pair),
      .sweep_bins   (bank_bins[m])
    );
  end

  // Seam sums
  // Only banks whose tile columns include a partition column are added there.
  // Rows are handled inside the banks, which give zeros outside their tile.
  localparam int BANK_SUM_W = ENERGY_W + $clog2(MODULES);
  localparam int BIN_W      = 12;
  localparam int SHIFT      = 3;

  logic [ENERGY_W-1:0] pair_bins   [2][GRID_COLS];
  logic [BIN_W-1:0]    pair_coarse [2][GRID_COLS];
  logic [3:0]          bank_pair, histogram_pair;

  for (genvar c = 0; c < GRID_COLS; c++) begin : column
    for (genvar r = 0; r < 2; r++) begin : row
      logic [BANK_SUM_W-1:0] sum;

      always_comb begin
        sum = '0;
        for (int m = 0; m < MODULES; m++)
          if (c >= TILE_COL0[m] && c < TILE_COL0[m] + TILE_COLS)
            sum += BANK_SUM_W'(bank_bins[m][r][(c - TILE_COL0[m]) % TILE_COLS]);
      end

      always_ff @(posedge clk) begin
        if (sum > BANK_SUM_W'(ENERGY_MAX))
          pair_bins[r][c] <= ENERGY_MAX;
        else
          pair_bins[r][c] <= sum[ENERGY_W-1:0];
        if (|sum[BANK_SUM_W-1:BIN_W+SHIFT])
          pair_coarse[r][c] <= '1;
        else
          pair_coarse[r][c] <= sum[BIN_W+SHIFT-1:SHIFT];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_pair      <= sweep_pair;
    histogram_pair <= bank_pair;
    if (reset) begin
      bank_pair      <= PAIR_IDLE;
      histogram_pair <= PAIR_IDLE;
    end
  end

  // Seeding
  // A coarse bin passes the coarse threshold exactly when its full bin
  // reaches eight times that threshold, so the maxima test the full seed-bin
  // energy. A threshold beyond the coarse range is set one above any bin.
  localparam int THRESHOLD_W = ENERGY_W - SHIFT;

  logic [ENERGY_W:0]       threshold;
  logic [THRESHOLD_W-1:0]  threshold_coarse;
  logic                    candidates_valid;
  logic [3:0]              candidates_pair;
  logic                    candidate_found  [MAXIMA_PER_PAIR];
  logic [SUM_W-1:0]        candidate_sum    [MAXIMA_PER_PAIR];
  logic                    candidate_lower  [MAXIMA_PER_PAIR];
  logic [COL_W-1:0]        candidate_col    [MAXIMA_PER_PAIR];
  logic [ENERGY_W-1:0]     candidate_energy [MAXIMA_PER_PAIR];
  logic                    capped;

  assign threshold_coarse = seed_threshold[ENERGY_W-1:SHIFT];

  // The threshold is taken once, as row pair 0 reaches the maxima, and held
  // through the sweep, so a register write inside a sweep cannot split a
  // crossing between two values.
  always_ff @(posedge clk)
    if (histogram_pair == 4'd0) begin
      if (threshold_coarse == '0)
        threshold <= (ENERGY_W + 1)'(1 << SHIFT);
      else if (threshold_coarse > THRESHOLD_W'((1 << BIN_W) - 1))
        threshold <= (ENERGY_W + 1)'(1 << ENERGY_W);
      else
        threshold <= {1'b0, threshold_coarse, SHIFT'(0)};
    end

  tpg_histogram_maxima #(.BIN_W(BIN_W)) maxima (
    .clk              (clk),
    .reset            (reset),
    .pair_valid       (histogram_pair <= 4'(ROW_PAIRS)),
    .pair_index       (histogram_pair),
    .pair_in          (pair_coarse),
    .pair_full        (pair_bins),
    .threshold        (threshold),
    .candidates_valid (candidates_valid),
    .candidates_pair  (candidates_pair),
    .candidate_found  (candidate_found),
    .candidate_sum    (candidate_sum),
    .candidate_lower  (candidate_lower),
    .candidate_col    (candidate_col),
    .candidate_energy (candidate_energy),
    .capped           (capped)
  );

  tpg_histogram_rank rank (
    .clk              (clk),
    .reset            (reset),
    .candidates_valid (candidates_valid),
    .candidates_pair  (candidates_pair),
    .candidate_found  (candidate_found),
    .candidate_sum    (candidate_sum),
    .candidate_lower  (candidate_lower),
    .candidate_col    (candidate_col),
    .candidate_energy (candidate_energy),
    .capped           (capped),
    .done             (first_out),
    .seeds            (seeds_out),
    .flags            (flags_out)
  );

endmodule
