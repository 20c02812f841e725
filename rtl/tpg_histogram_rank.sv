// Seed ranking: merges each row pair's maxima into a sorted list of sixteen
//
// The list holds only a narrow key per seed, its 3x3 sum, its candidate
// number (row pair, then place in the row pair) and its row within the pair,
// kept sorted by sum and then by that number. Every clock the maxima that one
// row pair keeps under the cap are merged in, and their column and seed-bin
// energy go to a small candidate store. After row pair 8 the list stays as it
// is while its sixteen keys read their seed data back from the store, four per
// clock, and the next crossing's row pair 0 merges into an empty list.
module tpg_histogram_rank
  import tpg_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                candidates_valid,
  input  logic [3:0]          candidates_pair,
  input  logic                candidate_found  [MAXIMA_PER_PAIR],
  input  logic [SUM_W-1:0]    candidate_sum    [MAXIMA_PER_PAIR],
  input  logic                candidate_lower  [MAXIMA_PER_PAIR],
  input  logic [COL_W-1:0]    candidate_col    [MAXIMA_PER_PAIR],
  input  logic [ENERGY_W-1:0] candidate_energy [MAXIMA_PER_PAIR],
  input  logic                capped,

  output logic                done,
  output seed_t               seeds [SLOTS],
  output seed_flags_t         flags
);

  localparam int NEW     = MAXIMA_PER_PAIR;
  localparam int PLACE_W = $clog2(NEW);
  localparam int COUNT_W = $clog2(NEW + 1);
  localparam int LANES   = 4;
  localparam int STEPS   = SLOTS / LANES;
  localparam int STEP_W  = $clog2(STEPS);

  typedef struct packed {
    logic               valid;
    logic [SUM_W-1:0]   sum;
    logic [3:0]         pair;
    logic [PLACE_W-1:0] place;
    logic               lower;
  } key_t;

  // The row bit rides in the key so that the payload fills six LUT RAM words
  typedef struct packed {
    logic [COL_W-1:0]    col;
    logic [ENERGY_W-1:0] energy;
  } payload_t;

  // Order among the new maxima
  // Candidates arrive in column order, so a tie between two of them goes to
  // the lower place.
  logic               entry_found [NEW];
  logic [SUM_W-1:0]   entry_sum [NEW];
  logic               entry_lower [NEW];
  payload_t           entry_payload [NEW];
  logic [PLACE_W-1:0] entry_rank [NEW];
  logic [3:0]         entry_pair;
  logic               entry_valid;
  logic               entry_last;
  logic               entry_first;
  logic               entry_capped;

  // Each pair of candidates is compared once, the earlier one ahead on a tie
  logic ahead_of [NEW][NEW];

  always_comb
    for (int i = 0; i < NEW; i++) begin
      ahead_of[i][i] = 1'b0;
      for (int j = i + 1; j < NEW; j++) begin
        ahead_of[i][j] = candidate_sum[i] >= candidate_sum[j];
        ahead_of[j][i] = !ahead_of[i][j];
      end
    end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NEW; j++) begin
      automatic logic [PLACE_W-1:0] ahead = '0;
      for (int i = 0; i < NEW; i++)
        if (i != j && candidate_found[i] && ahead_of[i][j])
          ahead++;
      entry_rank[j]      <= ahead;
      entry_found[j] <= candidate_found[j];
      entry_sum[j]       <= candidate_sum[j];
      entry_lower[j]     <= candidate_lower[j];
      entry_payload[j]   <= '{col: candidate_col[j], energy: candidate_energy[j]};
    end
    entry_pair   <= candidates_pair;
    entry_valid  <= candidates_valid;
    entry_first  <= candidates_pair == 4'd0;
    entry_last   <= candidates_pair == 4'(ROW_PAIRS - 1);
    entry_capped <= capped;
    if (reset)
      entry_valid <= 1'b0;
  end

  // Candidate store
  // One memory per place, addressed by row pair. The write is taken from the
  // entry registers, one clock after the candidates, so that the next
  // crossing's row pair 0 lands only after the last read step of this one.
  key_t              list [SLOTS];
  logic [STEP_W-1:0] step;
  payload_t          stored [LANES][NEW];

  for (genvar j = 0; j < NEW; j++) begin : place
    payload_t memory [16];

    always_ff @(posedge clk)
      if (entry_valid)
        memory[entry_pair] <= entry_payload[j];

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_read
      assign stored[lane][j] = memory[list[LANES * int'(step) + lane].pair];
    end
  end

  // Merge
  // The previous crossing's list is still held for its read-back when row
  // pair 0 arrives, so it counts as empty then.
  logic               present [SLOTS];
  logic               wins [SLOTS][NEW];
  logic               placed [NEW][SLOTS + 1];
  logic [COUNT_W-1:0] shift [SLOTS];
  logic               from_entry [SLOTS][NEW];
  key_t               merged [SLOTS];
  logic [COUNT_W-1:0] new_count;

  always_comb
    for (int i = 0; i < SLOTS; i++)
      present[i] = list[i].valid && !entry_first;

  // A list entry comes from an earlier row pair, so it wins a tie
  always_comb
    for (int i = 0; i < SLOTS; i++)
      for (int j = 0; j < NEW; j++)
        wins[i][j] = present[i] && list[i].sum >= entry_sum[j];

  // Entry j follows exactly m list entries where wins switches off at m
  always_comb
    for (int j = 0; j < NEW; j++)
      for (int m = 0; m <= SLOTS; m++)
        placed[j][m] = (m == 0 || wins[m - 1][j]) && (m == SLOTS || !wins[m][j]);

  always_comb
    for (int i = 0; i < SLOTS; i++) begin
      shift[i] = '0;
      for (int j = 0; j < NEW; j++)
        shift[i] += COUNT_W'(entry_found[j] && !wins[i][j]);
    end

  always_comb
    for (int k = 0; k < SLOTS; k++)
      for (int j = 0; j < NEW; j++) begin
        from_entry[k][j] = 1'b0;
        for (int r = 0; r < NEW; r++)
          if (k >= r && entry_rank[j] == PLACE_W'(r) && placed[j][k - r])
            from_entry[k][j] = entry_found[j];
      end

  // List entries move down by their shift in steps of 4, 2 and 1 places.
  // Shifts never fall along the sorted list, so no two entries meet at any
  // step, and a place is either kept, taken from above or left empty.
  localparam int MOVES = COUNT_W;

  key_t               moving  [MOVES + 1][SLOTS];
  logic               filled  [MOVES + 1][SLOTS];
  logic [COUNT_W-1:0] to_move [MOVES + 1][SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      moving[0][i]  = list[i];
      filled[0][i]  = present[i];
      to_move[0][i] = shift[i];
    end
    for (int s = 0; s < MOVES; s++) begin
      automatic int b        = MOVES - 1 - s;
      automatic int distance = 1 << b;
      for (int i = 0; i < SLOTS; i++) begin
        automatic logic arriving = 1'b0;
        automatic logic staying  = filled[s][i] && !to_move[s][i][b];
        if (i >= distance)
          arriving = filled[s][i - distance] && to_move[s][i - distance][b];
        if (arriving) begin
          moving[s + 1][i]  = moving[s][i - distance];
          to_move[s + 1][i] = to_move[s][i - distance];
        end else begin
          moving[s + 1][i]  = moving[s][i];
          to_move[s + 1][i] = to_move[s][i];
        end
        filled[s + 1][i] = arriving || staying;
      end
    end
  end

  always_comb
    for (int k = 0; k < SLOTS; k++) begin
      merged[k] = filled[MOVES][k] ? moving[MOVES][k] : '0;
      merged[k].valid = filled[MOVES][k];
      for (int j = 0; j < NEW; j++)
        if (from_entry[k][j]) begin
          merged[k].valid  = 1'b1;
          merged[k].sum   |= entry_sum[j];
          merged[k].pair  |= entry_pair;
          merged[k].place |= PLACE_W'(j);
          merged[k].lower |= entry_lower[j];
        end
    end

  always_comb begin
    new_count = '0;
    for (int j = 0; j < NEW; j++)
      new_count += COUNT_W'(entry_found[j]);
  end

  // Crossing totals
  logic [5:0] taken;
  logic       capped_any;
  logic [5:0] taken_next;
  logic       capped_next;

  assign taken_next  = (entry_first ? 6'd0 : taken) + 6'(new_count);
  assign capped_next = (!entry_first && capped_any) || entry_capped;

  seed_flags_t ranked_flags;
  logic        reading;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      list       <= merged;
      taken      <= taken_next;
      capped_any <= capped_next;
      if (entry_last) begin
        ranked_flags.count    <= taken_next > 6'(SLOTS) ? 5'(SLOTS) : 5'(taken_next);
        ranked_flags.overflow <= taken_next > 6'(SLOTS);
        ranked_flags.cap      <= capped_next;
      end
    end
    if (reset)
      for (int i = 0; i < SLOTS; i++)
        list[i].valid <= 1'b0;
  end

  // Seed data read back
  always_ff @(posedge clk) begin
    if (entry_valid && entry_last) begin
      reading <= 1'b1;
      step    <= '0;
    end else if (reading) begin
      step <= step + STEP_W'(1);
      if (step == STEP_W'(STEPS - 1))
        reading <= 1'b0;
    end
    if (reset)
      reading <= 1'b0;
  end

  // Only the column and the energy come from the store. The rest of each
  // seed is taken from the list itself, which holds still until the next
  // crossing's row pair 0 is merged at the end of the last read step. An
  // empty list entry is all zeros, so only the stored data needs gating.
  payload_t lane_data [LANES];
  payload_t staged [SLOTS - LANES];

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic               filled_slot = list[LANES * int'(step) + lane].valid;
      automatic logic [PLACE_W-1:0] slot_place  = list[LANES * int'(step) + lane].place;
      lane_data[lane] = '0;
      for (int j = 0; j < NEW; j++)
        if (filled_slot && slot_place == PLACE_W'(j))
          lane_data[lane] |= stored[lane][j];
    end

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reading) begin
      for (int lane = 0; lane < LANES; lane++)
        if (LANES * int'(step) + lane < SLOTS - LANES)
          staged[LANES * int'(step) + lane] <= lane_data[lane];
      if (step == STEP_W'(STEPS - 1)) begin
        for (int s = 0; s < SLOTS; s++) begin
          automatic payload_t data = s < SLOTS - LANES ? staged[s % (SLOTS - LANES)]
                                                       : lane_data[s % LANES];
          seeds[s] <= '{valid:       list[s].valid,
                        row:         {list[s].pair, list[s].lower},
                        col:         data.col,
                        seed_energy: data.energy,
                        sum:         list[s].sum};
        end
        flags <= ranked_flags;
        done  <= 1'b1;
      end
    end
    if (reset)
      done <= 1'b0;
  end

endmodule
