// Saturating 32-bit event counters of one side, kept in distributed RAM
module tpg_rx_counters #(
  parameter int COUNTERS = 16
) (
  input  logic                clk,
  input  logic                clear,

  input  logic [COUNTERS-1:0] count_event,

  input  logic                clear_one,
  input  logic [3:0]          clear_address,
  output logic                clear_done,

  input  logic [3:0]          read_address,
  output logic [31:0]         read_data
);

  // One incrementer visits the pending counters in turn, one per clock. Two
  // events of one counter less than 16 clocks apart count once, which the
  // receivers never produce, and a second RAM copy serves the read port. A
  // single clear waits for its counter's visit, at most 16 clocks, and drops an
  // event pending then, so a clear during an increment leaves 0 or 1.
  logic [31:0]         counts [16];
  logic [31:0]         copy [16];
  logic [COUNTERS-1:0] pending;
  logic [3:0]          index;
  logic                clearing;
  logic                clear_hit;
  logic [31:0]         value;

  // The clear is answered in the clock that writes it, so a domain reset
  // cannot fall between the two.
  assign clear_hit  = clear_one && index == clear_address;
  assign clear_done = clear_hit;
  assign value     = clearing || clear_hit ? 32'd0 : &counts[index] ? counts[index] : counts[index] + 32'd1;

  always_ff @(posedge clk) begin
    index <= index + 4'd1;
    if (clear) begin
      clearing <= 1'b1;
      index    <= '0;
    end else if (index == 4'd15)
      clearing <= 1'b0;

    if (clearing || clear_hit || pending[index]) begin
      counts[index] <= value;
      copy[index]   <= value;
    end

    for (int n = 0; n < COUNTERS; n++)
      if (clear)
        pending[n] <= 1'b0;
      else if (count_event[n])
        pending[n] <= 1'b1;
      else if (index == 4'(n))
        pending[n] <= 1'b0;

    // an entry the clear has not reached yet reads as the zero it will hold
    if (clearing && read_address >= index)
      read_data <= '0;
    else
      read_data <= copy[read_address];
  end

endmodule
