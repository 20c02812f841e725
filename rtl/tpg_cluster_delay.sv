// Record delay line in block RAM, every lane in one word
module tpg_cluster_delay
  import tpg_pkg::*;
#(
  parameter int DELAY = 37
) (
  input  logic         clk,
  input  logic         reset,
  input  cell_record_t records_in  [MODULES],
  output cell_record_t records_out [MODULES],
  output logic [MODULES-1:0] energy_out
);

  localparam int DEPTH  = 64;
  localparam int RECORD = $bits(cell_record_t);
  localparam int WIDTH  = MODULES * (RECORD + 1);
  localparam int OFFSET = DELAY - 1;

  if (DELAY < 2 || DELAY > DEPTH - 1) begin : check_delay
    $error("record delay %0d does not fit the %0d-word buffer", DELAY, DEPTH);
  end

  logic [WIDTH-1:0] write_word;
  logic [WIDTH-1:0] read_word;
  logic [5:0]       write_address;
  logic [5:0]       read_address;

  // Read and write addresses never meet, so no bypass is built around the RAM.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // A flag of nonzero energy rides in the eight spare bits of the twelve RAMs,
  // so the claim test after the RAM does not wait for an 18-bit compare.
  always_comb
    for (int m = 0; m < MODULES; m++) begin
      write_word[m*(RECORD+1) +: RECORD+1] = {records_in[m].energy != '0, records_in[m]};
      {energy_out[m], records_out[m]} = read_word[m*(RECORD+1) +: RECORD+1];
    end

  assign read_address = write_address - 6'(OFFSET);

  always_ff @(posedge clk)
    if (reset)
      write_address <= '0;
    else
      write_address <= write_address + 6'd1;

  always_ff @(posedge clk) begin
    memory[write_address] <= write_word;
    read_word <= memory[read_address];
  end

endmodule
