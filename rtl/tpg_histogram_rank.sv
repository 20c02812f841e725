// Seed ranking by tournament, in two engines that take turns by crossing
//
// The maxima of each row pair are ranked among themselves as they arrive and
// kept as a run, and their column and seed-bin energy go to a payload store. Once row pair 8 is in, the engine merges its eight runs, one seed per
// clock: runs 1 to 4 and runs 5 to 8 each feed a two-entry queue through a
// two-level tree, and a final comparison of the two queue heads gives the
// seed. Sixteen seeds take sixteen clocks, more than a crossing, so crossings
// alternate between two engines, each with its own runs, store and seed bank.
module tpg_histogram_rank
  import tpg_pkg::*;
  import tpg_geometry_pkg::*;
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
  localparam int RUNS    = ROW_PAIRS - 1;
  localparam int RUN_W   = $clog2(RUNS);
  localparam int HALF    = RUNS / 2;
  localparam int ENGINES = 2;
  localparam int INDEX_W = $clog2(SLOTS);

  // Only row pairs 1 to 8 have a run
  if (ROW_PAIR_BANKS[0] != '0) begin : check_row_pair_0
    $error("row pair 0 is covered by a bank, but the ranking has no run for it");
  end

  typedef struct packed {
    logic               found;
    logic [SUM_W-1:0]   sum;
    logic               lower;
    logic [PLACE_W-1:0] rank;
  } entry_t;

  typedef struct packed {
    logic               valid;
    logic [SUM_W-1:0]   sum;
    logic [RUN_W-1:0]   run;
    logic [PLACE_W-1:0] place;
    logic               lower;
  } key_t;

  typedef struct packed {
    logic [COL_W-1:0]    col;
    logic [ENERGY_W-1:0] energy;
  } payload_t;

  // Every comparison lets its left input win a tie, and the left input always
  // comes from the lower row pair.
  function automatic logic left_wins(logic left_valid, logic [SUM_W-1:0] left_sum,
                                     logic right_valid, logic [SUM_W-1:0] right_sum);
    return left_valid && (!right_valid || left_sum >= right_sum);
  endfunction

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
      entry_rank[j]    <= ahead;
      entry_found[j]   <= candidate_found[j];
      entry_sum[j]     <= candidate_sum[j];
      entry_lower[j]   <= candidate_lower[j];
      entry_payload[j] <= '{col: candidate_col[j], energy: candidate_energy[j]};
    end
    entry_pair   <= candidates_pair;
    entry_valid  <= candidates_valid;
    entry_first  <= candidates_pair == 4'd0;
    entry_last   <= candidates_pair == 4'(ROW_PAIRS - 1);
    entry_capped <= capped;
    if (reset)
      entry_valid <= 1'b0;
  end

  entry_t entries [NEW];

  always_comb
    for (int j = 0; j < NEW; j++)
      entries[j] = '{found: entry_found[j], sum: entry_sum[j], lower: entry_lower[j],
                     rank: entry_rank[j]};

  // Crossing totals
  logic [COUNT_W-1:0] new_count;
  logic [5:0]         taken;
  logic               capped_any;
  logic [5:0]         taken_next;
  logic               capped_next;
  seed_flags_t        crossing_flags;

  always_comb begin
    new_count = '0;
    for (int j = 0; j < NEW; j++)
      new_count += COUNT_W'(entry_found[j]);
  end

  assign taken_next  = (entry_first ? 6'd0 : taken) + 6'(new_count);
  assign capped_next = (!entry_first && capped_any) || entry_capped;

  always_comb begin
    crossing_flags.count    = taken_next > 6'(SLOTS) ? 5'(SLOTS) : 5'(taken_next);
    crossing_flags.overflow = taken_next > 6'(SLOTS);
    crossing_flags.cap      = capped_next;
  end

  always_ff @(posedge clk)
    if (entry_valid) begin
      taken      <= taken_next;
      capped_any <= capped_next;
    end

  // Engine of the crossing
  // A crossing writes its runs into the engine named by write_engine, which
  // toggles once its row pair 8 has entered, and that engine starts in the
  // next clock. A reset clears the bit, so the first crossing after a reset
  // goes to engine 0.
  logic               write_engine;
  logic [ENGINES-1:0] load;
  logic [RUN_W-1:0]   write_run;

  assign write_run = RUN_W'(entry_pair - 4'd1);

  always_ff @(posedge clk) begin
    load <= '0;
    if (entry_valid && entry_last) begin
      write_engine       <= !write_engine;
      load[write_engine] <= 1'b1;
    end
    if (reset) begin
      write_engine <= 1'b0;
      load         <= '0;
    end
  end

  // Engines
  seed_t              bank [ENGINES][SLOTS];
  seed_flags_t        bank_flags [ENGINES];
  logic [ENGINES-1:0] full;

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    logic writing;

    assign writing = entry_valid && !entry_first && write_engine == 1'(e);

    always_ff @(posedge clk)
      if (entry_valid && entry_last && write_engine == 1'(e))
        bank_flags[e] <= crossing_flags;

    // Runs, in place order with each entry's rank
    entry_t run [RUNS][NEW];

    always_ff @(posedge clk)
      for (int p = 0; p < RUNS; p++)
        if (writing && write_run == RUN_W'(p))
          run[p] <= entries;

    // Payload store
    // Each engine keeps two crossings, one being written and one being read,
    // selected by a bit that toggles when the engine starts.
    logic     buffer;
    key_t     seed_key;
    payload_t stored [NEW];

    always_ff @(posedge clk) begin
      if (load[e])
        buffer <= !buffer;
      if (reset)
        buffer <= 1'b0;
    end

    for (genvar j = 0; j < NEW; j++) begin : place
      payload_t memory [2 * RUNS];

      always_ff @(posedge clk)
        if (writing)
          memory[{buffer, write_run}] <= entry_payload[j];

      assign stored[j] = memory[{!buffer, seed_key.run}];
    end

    // Heads
    // A head holds the entry of its run that is next in rank, and pointer the
    // rank after it, so the next entry is selected in parallel with the
    // tournament. The pointer clears when the run is written, so the same
    // select gives rank 0 at the load.
    key_t               head [RUNS];
    key_t               next [RUNS];
    logic [COUNT_W-1:0] pointer [RUNS];
    logic [RUNS-1:0]    pop;

    always_comb
      for (int p = 0; p < RUNS; p++) begin
        next[p] = '0;
        next[p].run = RUN_W'(p);
        for (int j = 0; j < NEW; j++)
          if (run[p][j].found && COUNT_W'(run[p][j].rank) == pointer[p]) begin
            next[p].valid  = 1'b1;
            next[p].sum   |= run[p][j].sum;
            next[p].place |= PLACE_W'(j);
            next[p].lower |= run[p][j].lower;
          end
      end

    always_ff @(posedge clk)
      for (int p = 0; p < RUNS; p++) begin
        if (load[e] || pop[p]) begin
          head[p]    <= next[p];
          pointer[p] <= pointer[p] + COUNT_W'(1);
        end
        if (writing && write_run == RUN_W'(p))
          pointer[p] <= '0;
      end

    // Halves
    // A half writes its winner whenever its queue had room at the start of
    // the clock. The final takes at most one entry per clock, so after the
    // first write a queue is never empty while its half still has entries.
    logic       ranking;
    logic       finishing;
    logic [1:0] take;
    key_t       queue [2][2];
    logic [1:0] queued [2];

    for (genvar h = 0; h < 2; h++) begin : half
      key_t pair_winner [2];
      key_t winner;
      logic pair_left [2];
      logic top_left;
      logic push;

      always_comb begin
        for (int s = 0; s < 2; s++) begin
          pair_left[s]   = left_wins(head[HALF * h + 2 * s].valid, head[HALF * h + 2 * s].sum,
                                     head[HALF * h + 2 * s + 1].valid, head[HALF * h + 2 * s + 1].sum);
          pair_winner[s] = pair_left[s] ? head[HALF * h + 2 * s] : head[HALF * h + 2 * s + 1];
        end
        top_left = left_wins(pair_winner[0].valid, pair_winner[0].sum,
                             pair_winner[1].valid, pair_winner[1].sum);
        winner   = top_left ? pair_winner[0] : pair_winner[1];
      end

      assign push = ranking && queued[h] != 2'd2 && winner.valid;

      assign pop[HALF * h]     = push && top_left && pair_left[0];
      assign pop[HALF * h + 1] = push && top_left && !pair_left[0];
      assign pop[HALF * h + 2] = push && !top_left && pair_left[1];
      assign pop[HALF * h + 3] = push && !top_left && !pair_left[1];

      always_ff @(posedge clk) begin
        if (take[h])
          queue[h][0] <= queue[h][1];
        if (push) begin
          if (queued[h] == 2'd0 || (queued[h] == 2'd1 && take[h]))
            queue[h][0] <= winner;
          else
            queue[h][1] <= winner;
        end
        queued[h] <= queued[h] + 2'(push) - 2'(take[h]);
        if (reset || load[e])
          queued[h] <= '0;
      end
    end

    // Final
    key_t left_head, right_head;

    always_comb begin
      left_head        = queue[0][0];
      left_head.valid  = queued[0] != '0;
      right_head       = queue[1][0];
      right_head.valid = queued[1] != '0;
      take[0]  = finishing && left_wins(left_head.valid, left_head.sum, right_head.valid, right_head.sum);
      take[1]  = finishing && !take[0] && right_head.valid;
      seed_key = take[0] ? left_head : right_head;
    end

    // Seed bank
    logic [INDEX_W-1:0] seed_index;
    logic               starting;
    payload_t           payload;
    seed_t              seed;

    always_comb begin
      payload = '0;
      for (int j = 0; j < NEW; j++)
        if (seed_key.place == PLACE_W'(j))
          payload = stored[j];
      seed = '0;
      if (seed_key.valid)
        seed = '{valid:       1'b1,
                 row:         {4'(seed_key.run) + 4'd1, seed_key.lower},
                 col:         payload.col,
                 seed_energy: payload.energy,
                 sum:         seed_key.sum};
    end

    always_ff @(posedge clk) begin
      if (finishing)
        bank[e][seed_index] <= seed;
    end

    // Schedule
    // The halves start in the clock after the load and the final a clock
    // later. An entry that a half writes in the final's last clock can never
    // become a seed, so the halves stop a clock before the final, and the
    // next crossing's write of run 1 in that clock is the last to touch a
    // pointer. The engine writes all sixteen places.
    always_ff @(posedge clk) begin
      full[e]  <= 1'b0;
      starting <= load[e];
      if (load[e])
        ranking <= 1'b1;
      if (starting) begin
        finishing  <= 1'b1;
        seed_index <= '0;
      end else if (finishing) begin
        seed_index <= seed_index + INDEX_W'(1);
        if (seed_index == INDEX_W'(SLOTS - 2))
          ranking <= 1'b0;
        if (seed_index == INDEX_W'(SLOTS - 1)) begin
          finishing <= 1'b0;
          full[e]   <= 1'b1;
        end
      end
      if (reset) begin
        full[e]   <= 1'b0;
        starting  <= 1'b0;
        ranking   <= 1'b0;
        finishing <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // A run written at the end of clock t must see no pop of the older
  // crossing in clock t + 1, which would move its pointer and load its head,
  // so the halves must be idle or in their last clock. The testbench reads
  // run_hazard.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENGINES-1:0] run_hazard;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar e = 0; e < ENGINES; e++) begin : hazard
    always_ff @(posedge clk)
      run_hazard[e] <= !reset && engine[e].writing && engine[e].ranking
                       && !(engine[e].finishing && engine[e].seed_index == INDEX_W'(SLOTS - 2));
  end
`endif

  // Hand-over
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (full != '0) begin
      seeds <= full[1] ? bank[1] : bank[0];
      flags <= full[1] ? bank_flags[1] : bank_flags[0];
      done  <= 1'b1;
    end
    if (reset)
      done <= 1'b0;
  end

endmodule
