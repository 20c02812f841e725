// Local maxima, 3x3 sums and the per-row-pair cap, one row pair per clock
//
// We evaluate row pair p once pair p+1 has arrived, from three registered
// rows (2p-1 to 2p+1) and the incoming top row 2p+2, all as 12-bit coarse
// bins. Every neighbour edge is compared once, and the result serves both of
// its bins under the tie rule. Only the leading bin of a 2x2 block can be a
// maximum, so the sums, the threshold and the cap work on 18 blocks. The
// leading bin is picked as the pair arrives, and its full bin is the only
// one kept, as the seed-bin energy and for the threshold.
module tpg_histogram_maxima
  import tpg_pkg::*;
#(
  parameter int BIN_W = 12
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                pair_valid,
  input  logic [3:0]          pair_index,
  input  logic [BIN_W-1:0]    pair_in   [2][GRID_COLS],
  input  logic [ENERGY_W-1:0] pair_full [2][GRID_COLS],
  // The threshold is a whole number of coarse steps, so its low bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENERGY_W:0]   threshold,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                candidates_valid,
  output logic [3:0]          candidates_pair,
  output logic                candidate_found  [MAXIMA_PER_PAIR],
  output logic [SUM_W-1:0]    candidate_sum    [MAXIMA_PER_PAIR],
  output logic                candidate_lower  [MAXIMA_PER_PAIR],
  output logic [COL_W-1:0]    candidate_col    [MAXIMA_PER_PAIR],
  output logic [ENERGY_W-1:0] candidate_energy [MAXIMA_PER_PAIR],
  output logic                capped
);

  localparam int COLS    = GRID_COLS;
  localparam int BLOCKS  = GRID_COLS / 2;
  localparam int PAIR_W  = BIN_W + 1;
  localparam int CORE_W  = BIN_W + 3;
  localparam int SHIFT   = 3;

  // A plain comparison maps to one carry chain without a sign bit to invert
  function automatic logic not_less(logic [BIN_W-1:0] a, logic [BIN_W-1:0] b);
    return a >= b;
  endfunction

  // Leading bin of each 2x2 block
  // Only the block's leading bin under the tie rule can be a maximum, so we
  // pick it as soon as the pair arrives and keep its full energy alone. The
  // six comparisons inside a block are made here, on the incoming pair. Bits
  // 0 to 3 stand for the upper left, upper right, lower left and lower right
  // bins.
  logic [3:0]          leading_now [BLOCKS];
  logic [ENERGY_W-1:0] leading_energy_now [BLOCKS];

  always_comb
    for (int g = 0; g < BLOCKS; g++) begin
      automatic logic [BIN_W-1:0] upper_left  = pair_in[0][2 * g];
      automatic logic [BIN_W-1:0] upper_right = pair_in[0][2 * g + 1];
      automatic logic [BIN_W-1:0] lower_left  = pair_in[1][2 * g];
      automatic logic [BIN_W-1:0] lower_right = pair_in[1][2 * g + 1];
      automatic logic across_upper = not_less(upper_left, upper_right);
      automatic logic across_lower = not_less(lower_left, lower_right);
      automatic logic down_left    = not_less(upper_left, lower_left);
      automatic logic down_right   = not_less(upper_right, lower_right);
      automatic logic diagonal     = not_less(upper_left, lower_right);
      automatic logic antidiagonal = not_less(upper_right, lower_left);

      leading_now[g][0] = across_upper && down_left && diagonal;
      leading_now[g][1] = !across_upper && antidiagonal && down_right;
      leading_now[g][2] = !down_left && !antidiagonal && across_lower;
      leading_now[g][3] = !diagonal && !down_right && !across_lower;

      leading_energy_now[g] = ({ENERGY_W{leading_now[g][0]}} & pair_full[0][2 * g])
                            | ({ENERGY_W{leading_now[g][1]}} & pair_full[0][2 * g + 1])
                            | ({ENERGY_W{leading_now[g][2]}} & pair_full[1][2 * g])
                            | ({ENERGY_W{leading_now[g][3]}} & pair_full[1][2 * g + 1]);
    end

  // Leading bin and its energy, two clocks on to meet stage B
  logic [3:0]          leading_next        [BLOCKS];
  logic [3:0]          leading             [BLOCKS];
  logic [ENERGY_W-1:0] leading_energy_next [BLOCKS];
  logic [ENERGY_W-1:0] leading_energy      [BLOCKS];
  logic                reaches             [BLOCKS];

  always_ff @(posedge clk) begin
    leading_next        <= leading_now;
    leading_energy_next <= leading_energy_now;
    leading             <= leading_next;
    leading_energy      <= leading_energy_next;
    for (int g = 0; g < BLOCKS; g++)
      reaches[g] <= {1'b0, leading_energy_next[g][ENERGY_W-1:SHIFT]}
                    >= threshold[ENERGY_W:SHIFT];
  end

  // Row registers and column sums
  // Idle clocks and the padding pair after pair 8 carry zeros, so the row
  // above pair 0 is always zero without a clear.
  logic [BIN_W-1:0]    row_above  [COLS];
  logic [BIN_W-1:0]    pair_top   [COLS];
  logic [BIN_W-1:0]    pair_below [COLS];
  logic [PAIR_W-1:0]   column_sum [COLS];

  always_ff @(posedge clk) begin
    pair_top   <= pair_in[0];
    pair_below <= pair_in[1];
    row_above  <= pair_below;
    for (int c = 0; c < COLS; c++)
      column_sum[c] <= pair_in[0][c] + pair_in[1][c];
    if (reset) begin
      pair_top   <= '{default: '0};
      pair_below <= '{default: '0};
      row_above  <= '{default: '0};
    end
  end

  // Stage A: edges between blocks, parts of the 3x3 sums
  // Edge names give the earlier bin first. A seam edge joins the right column
  // of block g to the left column of block g+1, in the upper row, the lower
  // row, from upper to lower and from lower to upper. The edges to the next
  // pair run from column c of the lower row to column c, c+1 or c-1 of row
  // 2p+2.
  localparam int SEAMS = BLOCKS - 1;

  logic [SEAMS-1:0]    seam_upper, seam_lower, seam_down, seam_up;
  logic [COLS-1:0]     down_after, right_after, left_after;
  logic [COLS-1:0]     down_before, right_before, left_before;
  logic [CORE_W-1:0]   core_pair  [BLOCKS];
  logic [CORE_W-1:0]   edge_three [BLOCKS];
  logic [PAIR_W-1:0]   outer_pair [BLOCKS];
  logic                edge_valid;
  logic [3:0]          edge_pair;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEAMS; s++) begin
      seam_upper[s] <= not_less(pair_top[2 * s + 1], pair_top[2 * s + 2]);
      seam_lower[s] <= not_less(pair_below[2 * s + 1], pair_below[2 * s + 2]);
      seam_down[s]  <= not_less(pair_top[2 * s + 1], pair_below[2 * s + 2]);
      seam_up[s]    <= not_less(pair_top[2 * s + 2], pair_below[2 * s + 1]);
    end
    for (int c = 0; c < COLS; c++) begin
      down_after[c]    <= not_less(pair_below[c], pair_in[0][c]);
      right_after[c]   <= c == COLS - 1 || not_less(pair_below[c], pair_in[0][(c + 1) % COLS]);
      left_after[c]    <= c == 0 || not_less(pair_below[c], pair_in[0][(c + COLS - 1) % COLS]);
    end
    down_before  <= down_after;
    right_before <= right_after;
    left_before  <= left_after;

    edge_valid <= pair_valid && pair_index != 4'd0;
    edge_pair  <= pair_index - 4'd1;
    if (reset)
      edge_valid <= 1'b0;
  end

  // The leading bin fixes the window's outer row, 2p-1 (row_above) or 2p+2
  // (the incoming top row), and its third column. Every sum here has two
  // terms and a register after it, because yosys builds a three-term sum
  // from LUT compressors, which costs more than a second carry chain.
  always_ff @(posedge clk)
    for (int g = 0; g < BLOCKS; g++) begin
      automatic logic lower = leading_next[g][2] || leading_next[g][3];
      automatic logic right = leading_next[g][1] || leading_next[g][3];
      automatic logic [BIN_W-1:0]  outer [COLS];
      automatic logic [PAIR_W-1:0] edge_column;
      automatic logic [BIN_W-1:0]  edge_bin;

      outer = lower ? pair_in[0] : row_above;
      if (right) begin
        edge_column = g == BLOCKS - 1 ? '0 : column_sum[(2 * g + 2) % COLS];
        edge_bin    = g == BLOCKS - 1 ? '0 : outer[(2 * g + 2) % COLS];
      end else begin
        edge_column = g == 0 ? '0 : column_sum[(2 * g + COLS - 1) % COLS];
        edge_bin    = g == 0 ? '0 : outer[(2 * g + COLS - 1) % COLS];
      end

      core_pair[g]  <= CORE_W'(column_sum[2 * g]) + CORE_W'(column_sum[2 * g + 1]);
      edge_three[g] <= CORE_W'(edge_column) + CORE_W'(edge_bin);
      outer_pair[g] <= PAIR_W'(outer[2 * g]) + PAIR_W'(outer[2 * g + 1]);
    end

  // Stage B: maxima per block, partial sums
  // The leading bin is a maximum when it also beats its five neighbours
  // outside the block. Out-of-grid neighbours lose to any bin above the
  // threshold.
  logic                maximum [BLOCKS];

  always_comb
    for (int g = 0; g < BLOCKS; g++) begin
      automatic int   left  = 2 * g;
      automatic int   right = 2 * g + 1;
      automatic logic first = g == 0;
      automatic logic last  = g == BLOCKS - 1;
      automatic logic [3:0] outside;

      outside[0] = (first || !right_before[(left + COLS - 1) % COLS])
                && !down_before[left] && !left_before[right]
                && (first || !seam_upper[(g + SEAMS - 1) % SEAMS])
                && (first || seam_up[(g + SEAMS - 1) % SEAMS]);
      outside[1] = !right_before[left] && !down_before[right]
                && (last || !left_before[(right + 1) % COLS])
                && (last || seam_upper[g % SEAMS])
                && (last || seam_down[g % SEAMS]);
      outside[2] = (first || !seam_down[(g + SEAMS - 1) % SEAMS])
                && (first || !seam_lower[(g + SEAMS - 1) % SEAMS])
                && left_after[left] && down_after[left] && right_after[left];
      outside[3] = (last || !seam_up[g % SEAMS])
                && (last || seam_lower[g % SEAMS])
                && left_after[right] && down_after[right] && right_after[right];

      maximum[g] = |(leading[g] & outside) && reaches[g];
    end

  logic                block_found  [BLOCKS];
  logic                block_lower  [BLOCKS];
  logic                block_right  [BLOCKS];
  logic [ENERGY_W-1:0] block_energy [BLOCKS];
  logic [CORE_W-1:0]   block_core   [BLOCKS];
  logic [PAIR_W-1:0]   block_outer  [BLOCKS];
  logic                block_valid;
  logic [3:0]          block_pair;

  always_ff @(posedge clk) begin
    for (int g = 0; g < BLOCKS; g++) begin
      block_found[g]  <= maximum[g];
      block_lower[g]  <= leading[g][2] || leading[g][3];
      block_right[g]  <= leading[g][1] || leading[g][3];
      block_energy[g] <= leading_energy[g];
      block_core[g]   <= core_pair[g] + edge_three[g];
      block_outer[g]  <= outer_pair[g];
    end
    block_valid <= edge_valid;
    block_pair  <= edge_pair;
    if (reset)
      block_valid <= 1'b0;
  end

  // Stage C: 3x3 sum, place of each maximum under the cap
  // The count runs over groups of three blocks, and the counts ahead of the
  // groups are summed as a balanced tree, so no count waits for more than
  // three adds. A serial chain of the six group totals missed 64 MHz on
  // grade 7 out of context.
  localparam int COUNT_W = $clog2(BLOCKS + 1);
  localparam int GROUPS  = BLOCKS / 3;

  if (GROUPS != 6) begin : check_groups
    $error("the count tree is written for six groups, not %0d", GROUPS);
  end

  logic [1:0]          group_total [GROUPS];
  logic [COUNT_W-1:0]  group_ahead [GROUPS];
  logic [COUNT_W-1:0]  first_two, first_four, found_total;

  always_comb begin
    for (int q = 0; q < GROUPS; q++)
      group_total[q] = 2'(block_found[3 * q]) + 2'(block_found[3 * q + 1])
                     + 2'(block_found[3 * q + 2]);
    first_two      = COUNT_W'(group_total[0]) + COUNT_W'(group_total[1]);
    first_four     = first_two + (COUNT_W'(group_total[2]) + COUNT_W'(group_total[3]));
    found_total    = first_four + (COUNT_W'(group_total[4]) + COUNT_W'(group_total[5]));
    group_ahead[0] = '0;
    group_ahead[1] = COUNT_W'(group_total[0]);
    group_ahead[2] = first_two;
    group_ahead[3] = first_two + COUNT_W'(group_total[2]);
    group_ahead[4] = first_four;
    group_ahead[5] = first_four + COUNT_W'(group_total[4]);
  end

  logic                final_lower  [BLOCKS];
  logic                final_right  [BLOCKS];
  logic [ENERGY_W-1:0] final_energy [BLOCKS];
  logic [SUM_W-1:0]    final_sum    [BLOCKS];
  logic [BLOCKS-1:0]   final_take   [MAXIMA_PER_PAIR];
  logic                final_capped;
  logic                final_valid;
  logic [3:0]          final_pair;

  always_ff @(posedge clk) begin
    for (int g = 0; g < BLOCKS; g++) begin
      automatic logic [1:0]         in_group = '0;
      automatic logic [COUNT_W-1:0] ahead;
      for (int i = 3 * (g / 3); i < g; i++)
        in_group += 2'(block_found[i]);
      ahead = group_ahead[g / 3] + COUNT_W'(in_group);

      final_lower[g]  <= block_lower[g];
      final_right[g]  <= block_right[g];
      final_energy[g] <= block_energy[g];
      final_sum[g]    <= SUM_W'(block_core[g]) + SUM_W'(block_outer[g]);
      for (int k = 0; k < MAXIMA_PER_PAIR; k++)
        final_take[k][g] <= g >= k && block_found[g] && ahead == COUNT_W'(k);
    end
    final_capped <= found_total > COUNT_W'(MAXIMA_PER_PAIR);
    final_valid  <= block_valid;
    final_pair   <= block_pair;
    if (reset)
      final_valid <= 1'b0;
  end

  // Stage D: the first blocks with a maximum, up to the cap
  always_ff @(posedge clk) begin
    for (int k = 0; k < MAXIMA_PER_PAIR; k++) begin
      automatic logic                found  = 1'b0;
      automatic logic [SUM_W-1:0]    sum    = '0;
      automatic logic                lower  = 1'b0;
      automatic logic [COL_W-1:0]    col    = '0;
      automatic logic [ENERGY_W-1:0] energy = '0;

      for (int g = k; g < BLOCKS; g++)
        if (final_take[k][g]) begin
          found  |= 1'b1;
          sum    |= final_sum[g];
          lower  |= final_lower[g];
          col    |= COL_W'(2 * g) | COL_W'(final_right[g]);
          energy |= final_energy[g];
        end

      candidate_found[k]  <= found;
      candidate_sum[k]    <= sum;
      candidate_lower[k]  <= lower;
      candidate_col[k]    <= col;
      candidate_energy[k] <= energy;
    end
    capped <= final_capped;

    candidates_valid <= final_valid;
    candidates_pair  <= final_pair;
    if (reset)
      candidates_valid <= 1'b0;
  end

endmodule
