// Position finalizer shared by the sixteen slots. Two ports walk through slots
// 0 to 7 and 8 to 15 in eight clocks, taking each slot in the clock after its
// staggered capture. A port normalizes ES to address the reciprocal table,
// scales SX and SY by the same exponent, multiplies both by R and builds the
// cluster word in the slot's staging register.
module tpg_cluster_final
  import tpg_pkg::*;
  import tpg_cluster_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  slot_sum_t        sums [SLOTS],
  input  logic [SLOTS-1:0] seed_valid,
  input  logic [ROW_W-1:0] seed_row [SLOTS],
  input  logic [COL_W-1:0] seed_col [SLOTS],
  output cluster_word_t    words [SLOTS]
);

  localparam int HALF   = SLOTS / 2;
  localparam int STEP_W = $clog2(HALF);
  localparam int SCALED_W = ENERGY_W;

  // Walk over the slots
  logic              running;
  logic [STEP_W-1:0] step;

  always_ff @(posedge clk)
    if (reset) begin
      running <= 1'b0;
      step    <= '0;
    end else if (start) begin
      running <= 1'b1;
      step    <= STEP_W'(1);
    end else if (running) begin
      step    <= step + 1'b1;
      running <= step != STEP_W'(HALF - 1);
    end

  logic               valid_1, valid_2, valid_3, valid_4;
  logic [STEP_W-1:0]  step_1, step_2, step_3, step_4;
  logic [RECIP_W-1:0] recip [2];
  logic [8:0]         recip_address [2];

  always_ff @(posedge clk) begin
    valid_1 <= (running || start) && !reset;
    valid_2 <= valid_1;
    valid_3 <= valid_2;
    valid_4 <= valid_3;
    step_1  <= start ? '0 : step;
    step_2  <= step_1;
    step_3  <= step_2;
    step_4  <= step_3;
  end

  tpg_cluster_recip table_read (
    .clk,
    .address_a (recip_address[0]),
    .address_b (recip_address[1]),
    .recip_a   (recip[0]),
    .recip_b   (recip[1])
  );

  for (genvar port = 0; port < 2; port++) begin : half
    /* verilator lint_off UNUSEDSIGNAL */
    slot_sum_t             sum_1, sum_2, sum_3;
    logic [SHIFT_W-1:0]    exponent_2;
    logic [SCALED_W-1:0]   scaled_x_3, scaled_y_3;
    logic [2*ENERGY_W-1:0] product_x_4, product_y_4;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  empty_4;
    logic [ENERGY_W-1:0]   energy_4;
    logic [3:0]            cells_4;
    logic                  shared_4;
    cluster_word_t         staged [HALF];

    slot_sum_t          half_sums [HALF];
    logic [HALF-1:0]    half_valid;
    logic [ROW_W-1:0]   half_row [HALF];
    logic [COL_W-1:0]   half_col [HALF];

    always_comb
      for (int i = 0; i < HALF; i++) begin
        half_sums[i]  = sums[port*HALF + i];
        half_valid[i] = seed_valid[port*HALF + i];
        half_row[i]   = seed_row[port*HALF + i];
        half_col[i]   = seed_col[port*HALF + i];
      end

    // Slot select, by OR since only the slot due this clock shows its sums
    always_ff @(posedge clk) begin
      slot_sum_t any;
      any = '0;
      for (int i = 0; i < HALF; i++)
        any |= half_sums[i];
      sum_1 <= any;
    end

    // Exponent of ES
    always_ff @(posedge clk) begin
      exponent_2 <= leading_one(sum_1.energy);
      sum_2      <= sum_1;
    end

    // Table address and scaled moments
    // A shift of {S, 00000} right by q gives S >> (q - 5) and S << (5 - q) alike.
    /* verilator lint_off UNUSEDSIGNAL */
    always_comb begin
      logic [ES_W-1:0] normalized;
      normalized = ES_W'(shift_left(64'(sum_2.energy), SHIFT_W'(ES_W - 1) - exponent_2));
      recip_address[port] = normalized[ES_W-2 -: 9];
    end
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      scaled_x_3 <= SCALED_W'(shift_right({23'd0, sum_2.moment_x, 5'd0}, exponent_2));
      scaled_y_3 <= SCALED_W'(shift_right({23'd0, sum_2.moment_y, 5'd0}, exponent_2));
      sum_3      <= sum_2;
    end

    // Products
    always_ff @(posedge clk) begin
      product_x_4 <= scaled_x_3 * recip[port];
      product_y_4 <= scaled_y_3 * recip[port];
      empty_4     <= sum_3.energy == '0;
      energy_4    <= sum_3.energy > ES_W'(ENERGY_MAX) ? ENERGY_MAX : sum_3.energy[ENERGY_W-1:0];
      cells_4     <= sum_3.cells;
      shared_4    <= sum_3.shared;
    end

    // Cluster word
    always_ff @(posedge clk)
      if (valid_4) begin
        logic [2*ENERGY_W-23:0] x_full, y_full;
        cluster_word_t word;
        x_full = product_x_4[2*ENERGY_W-1:22];
        y_full = product_y_4[2*ENERGY_W-1:22];
        word.valid    = 1'b1;
        word.energy   = energy_4;
        word.x        = x_full > 4095 ? 12'd4095 : x_full[POS_W-1:0];
        word.y        = y_full > 4095 ? 12'd4095 : y_full[POS_W-1:0];
        if (empty_4) begin
          word.x = {half_col[step_4], 6'd32};
          word.y = {1'b0, half_row[step_4], 6'd32};
        end
        word.seed_row = half_row[step_4];
        word.seed_col = half_col[step_4];
        word.cells    = cells_4;
        word.shared   = shared_4;
        word.reserved = '0;
        staged[step_4] <= half_valid[step_4] ? word : '0;
      end

    for (genvar i = 0; i < HALF; i++) begin : output_word
      assign words[port*HALF + i] = staged[i];
    end
  end

endmodule
