// Merge of one lane. Each replayed record is tested against the windows of the
// sixteen seeds, the seed-bin energies of its claimants are summed into W, and
// W is normalized to address the reciprocal table for F = (E * R) >> 17. At
// most four slots claim a record, so W adds slot pairs through a four-way
// select on the pair sums, which costs less than masking sixteen addends.
module tpg_cluster_lane
  import tpg_pkg::*;
  import tpg_cluster_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  cell_record_t        record,
  input  logic                record_energy,
  input  logic [SLOTS-1:0]    seed_valid,
  input  logic [ROW_W:0]      seed_row_low [SLOTS],
  input  logic [COL_W:0]      seed_col_low [SLOTS],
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
  payload_t            payload_1, payload_2, payload_3, payload_4;
  logic                single_2, single_3, single_4;
  logic [WEIGHT_W-1:0] quarter_2 [4];
  logic [WEIGHT_W-1:0] weight_3;
  logic [SHIFT_W-1:0]  shift_4;

  // Claims
  // The claim bits carry a reset, because after power-up a claim left in this
  // pipeline would write a row into a slot queue once the reset ends.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [ROW_W:0] row_offset;
      logic [COL_W:0] col_offset;
      row_offset = {1'b0, record.row} - seed_row_low[k];
      col_offset = {1'b0, record.col} - seed_col_low[k];
      claim_1[k] <= !reset && seed_valid[k] && record_energy
                    && row_offset[ROW_W:2] == '0 && row_offset[1:0] != 2'b11
                    && col_offset[COL_W:2] == '0 && col_offset[1:0] != 2'b11;
    end
    payload_1 <= '{record.energy, record.x, record.y};
  end

  // Claimant sum W, pair selects then a tree
  always_ff @(posedge clk) begin
    logic [WEIGHT_W-1:0] pair_value [PAIRS];
    for (int j = 0; j < PAIRS; j++)
      unique case (claim_1[2*j +: 2])
        2'b00: pair_value[j] = '0;
        2'b01: pair_value[j] = WEIGHT_W'(seed_energy[2*j]);
        2'b10: pair_value[j] = WEIGHT_W'(seed_energy[2*j+1]);
        2'b11: pair_value[j] = WEIGHT_W'(pair_energy[j]);
      endcase
    for (int i = 0; i < 4; i++)
      quarter_2[i] <= pair_value[2*i] + pair_value[2*i+1];
    single_2  <= exactly_one(claim_1);
    claim_2   <= reset ? '0 : claim_1;
    payload_2 <= payload_1;
  end

  always_ff @(posedge clk) begin
    weight_3  <= (quarter_2[0] + quarter_2[1]) + (quarter_2[2] + quarter_2[3]);
    single_3  <= single_2;
    claim_3   <= reset ? '0 : claim_2;
    payload_3 <= payload_2;
  end

  // Normalize W for the table
  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    logic [WEIGHT_W-1:0] normalized;
    normalized = WEIGHT_W'(shift_left(64'(weight_3), SHIFT_W'(WEIGHT_W - 1) - leading_one(ES_W'(weight_3))));
    recip_address = normalized[WEIGHT_W-2 -: 9];
  end
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    shift_4   <= leading_one(ES_W'(weight_3));
    single_4  <= single_3;
    claim_4   <= reset ? '0 : claim_3;
    payload_4 <= payload_3;
  end

  // Fraction
  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clk) begin
    logic [2*ENERGY_W-1:0] product;
    product = payload_4.energy * recip;
    merged.fraction <= single_4 ? payload_4.energy : product[17 +: ENERGY_W];
    merged.shift    <= single_4 ? '0 : shift_4;
    merged.x        <= payload_4.x;
    merged.y        <= payload_4.y;
    claims          <= reset ? '0 : claim_4;
  end
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
