// Module sort of one lane. It keeps the twelve most energetic of the lane's 48
// cells and sends them out one per clock, largest first, and the lower cell
// index first on equal energy. Each clock's four cells are ranked as a group,
// and the group is written into its own leaf RAM one cell per clock in rank
// order, so the twelve leaves of a crossing hold their cells sorted. A
// tournament tree over the leaf heads pops its root every clock while the next
// crossings fill other quarters of the leaf RAMs, so crossings follow each
// other without a gap.
// Latency from first_in to first_out is 17 clocks (LATENCY).
module tpg_sort12
  import tpg_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                first_in,
  input  logic [ENERGY_W-1:0] energy_in [CELLS_PER_CLOCK],

  output logic                first_out,
  output kept_cell_t          kept_out
);

  localparam int LATENCY = 17;

  localparam int GROUPS = CORE_CLOCKS;
  localparam int STAGES = CELLS_PER_CLOCK;

  // Counted from first_in, group g is ranked in clock g and written to its
  // leaf in clocks g + 1 to g + 4. The tree switches to the crossing's leaves
  // in clock 14, level 2 follows in clock 15 and the root in clock 16.
  localparam int LOAD_CLOCK = GROUPS + 2;

  typedef struct packed {
    logic                valid;
    logic [5:0]          index;
    logic [ENERGY_W-1:0] energy;
  } node_t;

  typedef struct packed {
    logic [1:0]          member;
    logic [ENERGY_W-1:0] energy;
  } leaf_cell_t;

  // The left side always holds the lower cell indices, so it wins a tie.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic left_wins(node_t left, node_t right);
    return left.valid && (!right.valid || left.energy >= right.energy);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // timing
  logic [LATENCY-1:1] first_delay;
  logic [3:0]         input_beat;
  logic [3:0]         beat;
  logic               beat_valid;

  always_ff @(posedge clk)
    if (reset)
      first_delay <= '0;
    else
      first_delay <= {first_delay[LATENCY-2:1], first_in};

  assign beat       = first_in ? 4'd0 : input_beat;
  assign beat_valid = beat != 4'd15;

  always_ff @(posedge clk)
    if (reset)
      input_beat <= 4'd15;
    else if (beat_valid)
      input_beat <= beat == 4'(GROUPS - 1) ? 4'd15 : beat + 4'd1;

  // rank the four cells of a clock
  // order[r] is the cell of rank r, and a tie goes to the lower cell.
  logic       beats [CELLS_PER_CLOCK][CELLS_PER_CLOCK];
  logic [1:0] rank  [CELLS_PER_CLOCK];
  logic [1:0] order [CELLS_PER_CLOCK];

  always_comb begin
    for (int j = 0; j < CELLS_PER_CLOCK; j++) begin
      beats[j][j] = 1'b0;
      for (int k = j + 1; k < CELLS_PER_CLOCK; k++) begin
        beats[j][k] = energy_in[j] >= energy_in[k];
        beats[k][j] = !beats[j][k];
      end
    end

    for (int j = 0; j < CELLS_PER_CLOCK; j++) begin
      rank[j] = '0;
      for (int k = 0; k < CELLS_PER_CLOCK; k++)
        if (beats[k][j])
          rank[j] = rank[j] + 2'd1;
    end

    for (int r = 0; r < CELLS_PER_CLOCK; r++) begin
      order[r] = '0;
      for (int j = 0; j < CELLS_PER_CLOCK; j++)
        if (rank[j] == 2'(r))
          order[r] = 2'(j);
    end
  end

  // leaf RAM quarters
  // Crossings take the four quarters in turn. Two would not do, because the
  // tree reads a crossing until clock 26, and the crossing two after it starts
  // to write in clock 25. The fill side moves on with first_in and the tree side
  // in the load clock.
  logic [1:0] fill_quarter;
  logic [1:0] group_quarter;
  logic [1:0] tree_quarter;

  assign group_quarter = fill_quarter + 2'(first_in);

  always_ff @(posedge clk)
    if (reset) begin
      fill_quarter <= '0;
      tree_quarter <= '0;
    end else begin
      fill_quarter <= group_quarter;
      if (first_delay[LOAD_CLOCK])
        tree_quarter <= tree_quarter + 2'd1;
    end

  // staged groups
  // Group g waits in stage g mod 4 for the four clocks that its cells take to
  // reach leaf g, so every leaf RAM is written from one stage only.
  logic [ENERGY_W-1:0] stage_energy  [STAGES][CELLS_PER_CLOCK];
  logic [1:0]          stage_order   [STAGES][CELLS_PER_CLOCK];
  logic [1:0]          stage_round   [STAGES];
  logic [1:0]          stage_quarter [STAGES];
  logic [1:0]          stage_rank    [STAGES];
  logic                stage_busy    [STAGES];
  logic                stage_load    [STAGES];
  leaf_cell_t          stage_cell    [STAGES];

  always_comb
    for (int s = 0; s < STAGES; s++)
      stage_load[s] = beat_valid && beat[1:0] == 2'(s);

  always_ff @(posedge clk)
    for (int s = 0; s < STAGES; s++) begin
      if (stage_load[s]) begin
        stage_energy[s]  <= energy_in;
        stage_order[s]   <= order;
        stage_round[s]   <= beat[3:2];
        stage_quarter[s] <= group_quarter;
      end

      stage_rank[s] <= stage_load[s] ? 2'd0 : stage_rank[s] + 2'd1;
    end

  always_ff @(posedge clk)
    for (int s = 0; s < STAGES; s++)
      if (reset)
        stage_busy[s] <= 1'b0;
      else if (stage_load[s])
        stage_busy[s] <= 1'b1;
      else if (stage_rank[s] == 2'd3)
        stage_busy[s] <= 1'b0;

  always_comb
    for (int s = 0; s < STAGES; s++) begin
      logic [1:0] member;
      member = stage_order[s][stage_rank[s]];
      stage_cell[s].member = member;
      stage_cell[s].energy = stage_energy[s][member];
    end

  // leaves
  // A leaf RAM keeps its group in rank order, four crossings deep. The read
  // is asynchronous, so the head follows the pointer within the clock.
  logic [2:0] leaf_pointer [GROUPS];
  node_t      leaf_head    [GROUPS];
  logic       leaf_pull    [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : leaf
    localparam int S = g % STAGES;

    leaf_cell_t cells [16];
    leaf_cell_t head;

    always_ff @(posedge clk)
      if (stage_busy[S] && stage_round[S] == 2'(g / STAGES))
        cells[{stage_quarter[S], stage_rank[S]}] <= stage_cell[S];

    assign head = cells[{tree_quarter, leaf_pointer[g][1:0]}];

    assign leaf_head[g].valid  = !leaf_pointer[g][2];
    assign leaf_head[g].index  = 6'(CELLS_PER_CLOCK*g) + 6'(head.member);
    assign leaf_head[g].energy = head.energy;
  end

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      if (first_delay[LOAD_CLOCK])
        leaf_pointer[g] <= '0;
      else if (leaf_pull[g] && leaf_head[g].valid)
        leaf_pointer[g] <= leaf_pointer[g] + 3'd1;

  // tree
  // Level 2 holds the best remaining cell of each third of the lane (four
  // leaves). Below it the leaf pairs are compared within the clock, and so is
  // the root, which takes the better of nodes 0 and 1 and then of node 2.
  // A level-2 node covers 16 cells and gives at most 13 in a crossing, so it
  // carries no valid bit.
  node_t      pair [6];
  node_t      third [3];
  kept_cell_t level2 [3];
  kept_cell_t front;
  kept_cell_t root;
  logic       left_pair [6];
  logic       left_third [3];
  logic       left_front;
  logic       root_front;
  logic       pull_pair [6];
  logic       pull_level2 [3];

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      left_pair[n] = left_wins(leaf_head[2*n], leaf_head[2*n + 1]);
      pair[n]      = left_pair[n] ? leaf_head[2*n] : leaf_head[2*n + 1];
    end

    for (int n = 0; n < 3; n++) begin
      left_third[n] = left_wins(pair[2*n], pair[2*n + 1]);
      third[n]      = left_third[n] ? pair[2*n] : pair[2*n + 1];
    end

    left_front = level2[0].energy >= level2[1].energy;
    front      = left_front ? level2[0] : level2[1];
    root_front = front.energy >= level2[2].energy;
  end

  // pulls from the root down
  // The root is popped every clock, and level 2 also pulls in the clock that
  // switches it to the next crossing.
  always_comb begin
    pull_level2[0] = (root_front && left_front) || first_delay[LOAD_CLOCK + 1];
    pull_level2[1] = (root_front && !left_front) || first_delay[LOAD_CLOCK + 1];
    pull_level2[2] = !root_front || first_delay[LOAD_CLOCK + 1];

    for (int n = 0; n < 3; n++) begin
      pull_pair[2*n]     = pull_level2[n] && left_third[n];
      pull_pair[2*n + 1] = pull_level2[n] && !left_third[n];
    end

    for (int n = 0; n < 6; n++) begin
      leaf_pull[2*n]     = pull_pair[n] && left_pair[n];
      leaf_pull[2*n + 1] = pull_pair[n] && !left_pair[n];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++)
      if (pull_level2[n]) begin
        level2[n].index  <= third[n].index;
        level2[n].energy <= third[n].energy;
      end

    root <= root_front ? front : level2[2];
  end

  // output
  always_ff @(posedge clk)
    if (reset)
      first_out <= 1'b0;
    else
      first_out <= first_delay[LATENCY - 1];

  assign kept_out = root;

endmodule
