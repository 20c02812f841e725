// Record delay line in block RAM for all eight lanes
module tpg_cluster_delay
  import tpg_pkg::*;
  import tpg_cluster_pkg::*;
#(
  parameter int DELAY = 37
) (
  input  logic         clk,
  input  logic         reset,
  input  cell_record_t records_in  [MODULES],
  output replay_t      records_out [MODULES],
  output logic [MODULES-1:0] energy_out
);

  localparam int DEPTH  = 64;
  localparam int RECORD = $bits(replay_t);
  localparam int EARLY  = 18;
  localparam int LATE   = RECORD + 1 - EARLY;

  if (DELAY < 3 || DELAY > DEPTH) begin : check_delay
    $error("record delay %0d does not fit the %0d-word buffer", DELAY, DEPTH);
  end

  // Every lane's word is split in two RAMs. The early part holds the energy
  // flag, row and column for the claim tests and is read one clock ahead
  // into a register, so the tests start from a register instead of the RAM
  // output. With 18 early bits a lane the parts fill 4 and 8 RAMs.
  logic [MODULES*EARLY-1:0] early_in, early_read, early_out;
  logic [MODULES*LATE-1:0]  late_in, late_out;
  logic [5:0]               write_address;

  // Read and write addresses never meet, so no bypass is built around the RAMs.
  (* no_rw_check *) logic [MODULES*EARLY-1:0] early_memory [DEPTH];
  (* no_rw_check *) logic [MODULES*LATE-1:0]  late_memory [DEPTH];

  // A flag of nonzero energy saves the claim test an 18-bit compare. Row
  // and column are stored one higher, which saves the window test a
  // decrement per seed.
  always_comb
    for (int m = 0; m < MODULES; m++) begin
      logic [RECORD:0] word_in, word_out;
      replay_t         entry;
      entry   = '{records_in[m].energy, records_in[m].row + 1'b1, records_in[m].col + 1'b1,
                  records_in[m].x, records_in[m].y};
      word_in = {records_in[m].energy != '0, entry.row_next, entry.col_next, entry.energy,
                 entry.x, entry.y};
      {early_in[m*EARLY +: EARLY], late_in[m*LATE +: LATE]} = word_in;
      word_out = {early_out[m*EARLY +: EARLY], late_out[m*LATE +: LATE]};
      {energy_out[m], records_out[m].row_next, records_out[m].col_next, records_out[m].energy,
       records_out[m].x, records_out[m].y} = word_out;
    end

  always_ff @(posedge clk)
    if (reset)
      write_address <= '0;
    else
      write_address <= write_address + 6'd1;

  always_ff @(posedge clk) begin
    early_memory[write_address] <= early_in;
    late_memory[write_address]  <= late_in;
    early_read <= early_memory[write_address - 6'(DELAY - 2)];
    early_out  <= early_read;
    late_out   <= late_memory[write_address - 6'(DELAY - 1)];
  end

endmodule
