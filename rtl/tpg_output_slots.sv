// Output slot buffer, written in core and read in tx
// The read data is registered once more outside the block RAM, because its
// clock-to-out alone takes half of the tx clock. A read returns two clocks
// after its address.
module tpg_output_slots (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data
);

  logic [127:0] memory [512];
  logic [127:0] memory_data;

  always_ff @(posedge write_clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge read_clk) begin
    if (read_enable)
      memory_data <= memory[read_address];
    read_data <= memory_data;
  end

endmodule
