// Merge of one lane. Each replayed record is tested against the windows of the
// sixteen seeds, the seed-bin energies of its claimants are summed into W, and
// W is normalized to address the reciprocal table for F = (E * R) >> 17. The
// claim test masks the seed energies in registers, and W adds them in slot
// pairs, taking the precomputed pair sum when both slots of a pair claim.
module tpg_cluster_lane
  import tpg_pkg::*;
  import tpg_cluster_pkg::*;
#(
  parameter int COL_OFFSET_W = COL_W
) (
  input  logic                clk,

  input  replay_t             record,
  input  logic                record_energy,
  input  logic [SLOTS-1:0]    seed_valid,
  input  logic [ROW_W-1:0]    seed_row     [SLOTS],
  input  logic [COL_W-1:0]    seed_col     [SLOTS],
  input  logic [ENERGY_W-1:0] seed_energy  [SLOTS],
  input  logic [ENERGY_W:0]   pair_energy  [SLOTS/2],

  output logic [8:0]          recip_address,
  input  logic [RECIP_W-1:0]  recip,

  output logic [SLOTS-1:0]    claims,
  output claim_t              merged
);

  localparam int PAIRS = SLOTS / 2;

  typedef struct packed {
    logic [ENERGY_W-1:0] energy;
    logic [POS_W-1:0]    x;
    logic [POS_W-1:0]    y;
  } payload_t;

  logic [SLOTS-1:0]    claim_1, claim_2, claim_3, claim_4;
  logic [ENERGY_W-1:0] masked_1 [SLOTS];
  logic [PAIRS-1:0]    both_1;
  payload_t            payload_1, payload_2, payload_3, payload_4;
  logic                single_2, single_3;
  logic [WEIGHT_W-1:0] quarter_2 [4];
  logic [WEIGHT_W-1:0] weight_3;
  logic [SHIFT_W-1:0]  shift_4;

  // Claims
  // The record comes with row + 1 and col + 1, so a claim is an offset of 0
  // to 2 from the seed. Row and column are subtracted in one carry chain.
  // Offsets wrap modulo 2^ROW_W and 2^COL_OFFSET_W, which never makes a false
  // claim from a record in its tile and a seed in the grid. A borrow out of
  // the column only comes with a negative column offset, which fails anyway.
  logic [SLOTS-1:0] claim;

  always_comb
    for (int k = 0; k < SLOTS; k++) begin
      logic [ROW_W+COL_OFFSET_W-1:0] offset;
      logic [ROW_W-1:0]              row_offset;
      logic [COL_OFFSET_W-1:0]       col_offset;
      offset = {record.row_next, record.col_next[COL_OFFSET_W-1:0]}
               - {seed_row[k], seed_col[k][COL_OFFSET_W-1:0]};
      {row_offset, col_offset} = offset;
      claim[k] = seed_valid[k] && record_energy
                 && row_offset[ROW_W-1:2] == '0 && row_offset[1:0] != 2'b11
                 && col_offset[COL_OFFSET_W-1:2] == '0 && col_offset[1:0] != 2'b11;
    end

  always_ff @(posedge clk) begin
    claim_1   <= claim;
    payload_1 <= '{record.energy, record.x, record.y};
    for (int j = 0; j < PAIRS; j++)
      both_1[j] <= claim[2*j] && claim[2*j+1];
  end

  // Each claimant's seed energy, cleared through the synchronous reset of
  // its register when the slot does not claim
  for (genvar k = 0; k < SLOTS; k++) begin : mask
    always_ff @(posedge clk)
      if (!claim[k])
        masked_1[k] <= '0;
      else
        masked_1[k] <= seed_energy[k];
  end

  // Claimant sum W, pairs then a tree
  // A pair with one claimant passes the OR of its two masked energies, and
  // one with two claimants the precomputed pair sum.
  always_ff @(posedge clk) begin
    logic [WEIGHT_W-1:0] pair_value [PAIRS];
    for (int j = 0; j < PAIRS; j++)
      pair_value[j] = both_1[j] ? WEIGHT_W'(pair_energy[j])
                                : WEIGHT_W'(masked_1[2*j] | masked_1[2*j+1]);
    for (int i = 0; i < 4; i++)
      quarter_2[i] <= pair_value[2*i] + pair_value[2*i+1];
    single_2  <= exactly_one(claim_1);
    claim_2   <= claim_1;
    payload_2 <= payload_1;
  end

  always_ff @(posedge clk) begin
    weight_3  <= (quarter_2[0] + quarter_2[1]) + (quarter_2[2] + quarter_2[3]);
    single_3  <= single_2;
    claim_3   <= claim_2;
    payload_3 <= payload_2;
  end

  // Normalize W for the table
  // A record with one claimant reads entry 0, which is 2^17, so the product
  // below gives F = E without a select on the fraction.
  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    logic [WEIGHT_W-1:0] normalized;
    normalized = WEIGHT_W'(shift_left(64'(weight_3), SHIFT_W'(WEIGHT_W - 1) - leading_one(ES_W'(weight_3))));
    recip_address = single_3 ? 9'd0 : normalized[WEIGHT_W-2 -: 9];
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // p + 1, forced to 1 for a record with one claimant through the register's
  // synchronous set and reset
  always_ff @(posedge clk)
    if (single_3)
      shift_4 <= SHIFT_W'(1);
    else
      shift_4 <= leading_one_next(ES_W'(weight_3));

  always_ff @(posedge clk) begin
    claim_4   <= claim_3;
    payload_4 <= payload_3;
  end

  // Fraction
  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clk) begin
    logic [2*ENERGY_W-1:0] product;
    product = payload_4.energy * recip;
    merged.fraction <= product[17 +: ENERGY_W];
    merged.x        <= payload_4.x;
    merged.y        <= payload_4.y;
    merged.shift    <= shift_4;
    claims          <= claim_4;
  end
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
