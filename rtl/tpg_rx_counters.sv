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

  // One incrementer visits the pending counters in turn, one per clock, and
  // writes the new value one clock after it reads the old one, so the RAM read
  // and the 32-bit increment take a clock each. A counter is visited every 16
  // clocks, so its write is done long before its next read. An event that
  // comes while its counter's earlier event is still pending is lost, which the
  // receivers never produce, and a second RAM copy serves the read port. A
  // single clear waits for its counter's visit, at most 16 clocks, and drops an
  // event pending then, so a clear during an increment leaves 0 or 1.
  logic [31:0]         counts [16];
  logic [31:0]         copy [16];
  logic [COUNTERS-1:0] pending;
  logic [3:0]          index;
  logic                clearing;
  logic                clear_hit;

  // the visit one clock on: counter, its old value, write and zero
  logic [3:0]          write_index;
  logic [31:0]         current;
  logic                write_now;
  logic                write_zero;
  logic                write_clearing;
  logic [31:0]         value;

  // The clear is answered in the clock that decides it, and its zero is
  // written in the next clock whatever happens in between, as no reset stops
  // the write.
  assign clear_hit  = clear_one && index == clear_address;
  assign clear_done = clear_hit;
  assign value      = write_zero ? 32'd0 : &current ? current : current + 32'd1;

  always_ff @(posedge clk) begin
    index <= index + 4'd1;
    if (clear) begin
      clearing <= 1'b1;
      index    <= '0;
    end else if (index == 4'd15)
      clearing <= 1'b0;

    write_index    <= index;
    current        <= counts[index];
    write_now      <= clearing || clear_hit || pending[index];
    write_zero     <= clearing || clear_hit;
    write_clearing <= clearing;

    if (write_now) begin
      counts[write_index] <= value;
      copy[write_index]   <= value;
    end

    for (int n = 0; n < COUNTERS; n++)
      if (clear)
        pending[n] <= 1'b0;
      else if (count_event[n])
        pending[n] <= 1'b1;
      else if (index == 4'(n))
        pending[n] <= 1'b0;

    // An entry the clear has not written yet reads as the zero it will hold:
    // the walk has written the entries below write_index, and writes that one
    // in this clock.
    if ((clearing && read_address >= index) || (write_clearing && read_address >= write_index))
      read_data <= '0;
    else
      read_data <= copy[read_address];
  end

endmodule
