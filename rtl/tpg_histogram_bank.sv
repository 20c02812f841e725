// One lane's histogram bank: read-modify-write fill and sweep read of one tile
//
// The fill adds one record per clock into a 36-bit group, the two bins of
// one tile column in a row pair, and writes the new group into two copies:
// one block RAM that the read-modify-write reads, and one block RAM per group
// that the sweep reads, a whole row pair of the tile per clock. Written flags
// make a group that the crossing has not written read as zero in both
// copies, through the read reset of the RAMs.
module tpg_histogram_bank
  import tpg_pkg::*;
#(
  parameter int ROW0 = 0,
  parameter int COL0 = 0
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                first,
  input  logic                fill_enable,
  input  logic                fill_buffer,
  input  logic [ENERGY_W-1:0] energy,
  input  logic [ROW_W-1:0]    row,
  input  logic [COL_W-1:0]    col,

  input  logic                sweep_start,
  input  logic                sweep_buffer,
  input  logic [3:0]          sweep_pair,
  output logic [ENERGY_W-1:0] sweep_bins [2][TILE_COLS]
);

  localparam int WORDS   = TILE_ROWS / 2;
  localparam int BINS    = 2 * TILE_COLS;
  localparam int GROUPS  = BINS / 2;
  localparam int GROUP_W = 2 * ENERGY_W;

  // Stage 1: local address
  logic [3:0]          local_row;
  logic [2:0]          local_col;
  logic [2:0]          fill_word;
  logic [2:0]          fill_group;

  logic                load_valid;
  logic                load_buffer;
  logic [2:0]          load_word;
  logic [2:0]          load_group;
  logic                load_half;
  logic [ENERGY_W-1:0] load_energy;

  assign local_row  = 4'(row - ROW_W'(ROW0));
  assign local_col  = 3'(col - COL_W'(COL0));
  assign fill_word  = local_row[3:1];
  assign fill_group = local_col;

  always_ff @(posedge clk) begin
    load_valid  <= fill_enable && energy != '0;
    load_buffer <= fill_buffer;
    load_word   <= fill_word;
    load_group  <= fill_group;
    load_half   <= local_row[0];
    load_energy <= energy;
    if (reset)
      load_valid <= 1'b0;
  end

  // Sweep address
  localparam int PAIR0 = ROW0 / 2;

  logic       covered;
  logic [2:0] sweep_word;

  assign covered = int'(sweep_pair) >= PAIR0 && int'(sweep_pair) < PAIR0 + WORDS
                && int'(sweep_pair) < ROW_PAIRS;
  assign sweep_word = 3'(int'(sweep_pair) - PAIR0);

  // Written flags
  // A group whose flag is clear may still hold an older crossing, and both
  // copies read it as zero. The flags replace a clearing write, because the
  // one write port is busy with the next crossing while the sweep runs.
  // Words 6 and 7 (rows outside the tile) have no flags.
  //
  // The sweep start is also the edge of the last write of the crossing. There
  // the fill flags are handed to the sweep flags, with that write merged in,
  // and cleared. The sweep flags then shift down one word per covered row
  // pair. When crossings follow without a gap, the first record of the next
  // crossing reads its flag one clock before the handover, so load_first
  // forces it clear.
  //
  // The flags are packed vectors, because yosys does not map the synchronous
  // clear of an unpacked array onto the flip-flops.
  logic                write_enable;
  logic                write_buffer;
  logic [2:0]          write_word;
  logic [2:0]          write_group;
  logic [GROUP_W-1:0]  write_data;

  logic                         load_first;
  logic [WORDS-1:0][GROUPS-1:0] flag_set;
  logic [WORDS-1:0][GROUPS-1:0] fill_flags;
  logic [WORDS-1:0][GROUPS-1:0] sweep_flags;
  logic                         fill_written;

  always_comb
    for (int w = 0; w < WORDS; w++)
      for (int g = 0; g < GROUPS; g++)
        flag_set[w][g] = write_enable && write_word == 3'(w) && write_group == 3'(g);

  always_ff @(posedge clk) begin
    load_first <= first;
    for (int w = 0; w < WORDS; w++)
      for (int g = 0; g < GROUPS; g++)
        if (reset || sweep_start)
          fill_flags[w][g] <= 1'b0;
        else if (flag_set[w][g])
          fill_flags[w][g] <= 1'b1;
    if (sweep_start)
      sweep_flags <= fill_flags | flag_set;
    else if (covered)
      sweep_flags <= {GROUPS'(0), sweep_flags[WORDS-1:1]};
    if (reset)
      sweep_flags <= '0;
  end

  always_comb begin
    fill_written = 1'b0;
    for (int w = 0; w < WORDS; w++)
      if (load_word == 3'(w))
        fill_written = fill_flags[w][load_group] && !load_first;
  end

  // Fill copy
  // The read is issued from the load stage, at the same edge as the write of
  // the record one ahead. That read does not see the write, so the write is
  // bypassed. The read register is cleared for a group not yet written.
  (* ram_style = "block", no_rw_check *) logic [GROUP_W-1:0] fill_memory [128];
  logic [GROUP_W-1:0] fill_data;

  always_ff @(posedge clk)
    if (write_enable)
      fill_memory[{write_buffer, write_word, write_group}] <= write_data;

  always_ff @(posedge clk)
    if (!fill_written)
      fill_data <= '0;
    else
      fill_data <= fill_memory[{load_buffer, load_word, load_group}];

  // Stage 2: old group value, bypassed from the last write
  logic                bypass;
  logic [GROUP_W-1:0]  last_data;
  logic [GROUP_W-1:0]  old_group;

  always_ff @(posedge clk) begin
    write_enable <= load_valid;
    write_buffer <= load_buffer;
    write_word   <= load_word;
    write_group  <= load_group;
    bypass       <= write_enable && write_buffer == load_buffer
                 && write_word == load_word && write_group == load_group;
    last_data    <= write_data;
    if (reset)
      write_enable <= 1'b0;
  end

  assign old_group = bypass ? last_data : fill_data;

  logic                add_half;
  logic [ENERGY_W-1:0] add_energy;
  logic [ENERGY_W-1:0] old_bin;
  logic [ENERGY_W:0]   new_sum;
  logic [ENERGY_W-1:0] new_bin;

  always_ff @(posedge clk) begin
    add_half   <= load_half;
    add_energy <= load_energy;
  end

  assign old_bin = add_half ? old_group[GROUP_W-1:ENERGY_W] : old_group[ENERGY_W-1:0];
  assign new_sum = old_bin + add_energy;
  assign new_bin = new_sum[ENERGY_W] ? ENERGY_MAX : new_sum[ENERGY_W-1:0];
  assign write_data = add_half ? {new_bin, old_group[ENERGY_W-1:0]}
                               : {old_group[GROUP_W-1:ENERGY_W], new_bin};

  // Sweep address and groups read as zero
  logic [GROUPS-1:0] sweep_clear;

  assign sweep_clear = covered ? ~sweep_flags[0] : '1;

  // Sweep copy, one block RAM per group
  // A group is one tile column, so each RAM feeds the seam sums of a single
  // partition column, both rows. The read register of each RAM drives the
  // bank output directly. The sweep of a crossing starts after its last write
  // and ends before the crossing two ahead writes the same buffer, so a sweep
  // read never meets a write to its address.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    (* ram_style = "block", no_rw_check *) logic [GROUP_W-1:0] memory [16];
    logic [GROUP_W-1:0] sweep_group;

    always_ff @(posedge clk)
      if (write_enable && write_group == 3'(g))
        memory[{write_buffer, write_word}] <= write_data;

    always_ff @(posedge clk)
      if (sweep_clear[g])
        sweep_group <= '0;
      else
        sweep_group <= memory[{sweep_buffer, sweep_word}];

    assign sweep_bins[0][g] = sweep_group[ENERGY_W-1:0];
    assign sweep_bins[1][g] = sweep_group[GROUP_W-1:ENERGY_W];
  end

endmodule
