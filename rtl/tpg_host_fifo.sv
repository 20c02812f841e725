// Host bridge pins: the 245-style synchronous FIFO turned into two byte streams
//
// The bridge moves a byte at a rising edge of its clock where its flag (rxf_n
// or txe_n) and our strobe (rd_n or wr_n) are both low. We sample its outputs
// on the falling edge and launch ours on the rising edge, so at every rising
// edge we know whether a byte moved at that edge: a byte read is kept whenever
// both were low, and a byte written stays on the pins until it was taken. A
// byte to write is on the pins a clock before its strobe, so the data path out
// of the fabric has two clocks. The bus turns around through an idle clock
// each way, and writing has priority.
module tpg_host_fifo (
  input  logic       clk,
  input  logic       reset,

  input  logic [7:0] data_in,
  output logic [7:0] data_out,
  output logic       data_drive,
  input  logic       rxf_n,
  input  logic       txe_n,
  (* syn_useioff *) output logic rd_n,
  (* syn_useioff *) output logic wr_n,
  (* syn_useioff *) output logic oe_n,

  output logic       rx_valid,
  output logic [7:0] rx_byte,
  input  logic       rx_ready,

  input  logic       tx_valid,
  input  logic [7:0] tx_byte,
  output logic       tx_ready
);

  localparam int RX_DEPTH = 4;

  // The strobes sit in their I/O cells, and the samples stay in the fabric.
  // nextpnr 0.11.1 places an inverted-clock input flop in an I/O cell but
  // times it as a rising-edge flop, so the half period into our logic would
  // go unchecked.
  logic [7:0] data_sample;
  logic       rxf_sample, txe_sample;

  always_ff @(negedge clk) begin
    data_sample <= data_in;
    rxf_sample  <= rxf_n;
    txe_sample  <= txe_n;
  end

  // bus direction
  typedef enum logic [1:0] {
    TURN_READ,
    READ,
    TURN_WRITE,
    WRITE
  } mode_t;

  mode_t mode, mode_next;
  logic  reading, writing, enabled;
  logic  write_pending;
  logic  [1:0] write_idle;

  // bytes that changed hands at this edge
  logic byte_read, byte_written;

  assign byte_read    = reading && !rxf_sample;
  assign byte_written = writing && !txe_sample;

  // receive buffer
  logic [7:0] rx_store [RX_DEPTH];
  logic [1:0] rx_head, rx_tail;
  logic [2:0] rx_count, rx_count_next;
  logic       rx_pop;

  assign rx_valid      = rx_count != 3'd0;
  assign rx_byte       = rx_store[rx_head];
  assign rx_pop        = rx_valid && rx_ready;
  assign rx_count_next = rx_count + 3'(byte_read) - 3'(rx_pop);

  // transmit holding register
  logic tx_accept, tx_full_next;

  assign tx_ready     = !write_pending || byte_written;
  assign tx_accept    = tx_valid && tx_ready;
  assign tx_full_next = tx_accept || (write_pending && !byte_written);

  // byte stores, no reset
  always_ff @(posedge clk) begin
    if (byte_read)
      rx_store[rx_tail] <= data_sample;
    if (tx_accept)
      data_out <= tx_byte;
  end

  // We leave write mode after three clocks with nothing to send, so that the
  // words of a block read do not turn the bus around between them.
  always_comb begin
    mode_next = mode;
    case (mode)
      TURN_READ:  mode_next = READ;
      READ:       if (tx_full_next) mode_next = TURN_WRITE;
      TURN_WRITE: mode_next = WRITE;
      WRITE:      if (!tx_full_next && write_idle == 2'd3) mode_next = TURN_READ;
    endcase
  end

  logic read_next, write_next;

  assign read_next  = mode_next == READ && enabled && !rxf_sample && rx_count_next < 3'(RX_DEPTH);
  assign write_next = mode_next == WRITE && data_drive && tx_full_next && !tx_accept && !txe_sample;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      mode          <= TURN_READ;
      rd_n          <= 1'b1;
      wr_n          <= 1'b1;
      oe_n          <= 1'b1;
      reading       <= 1'b0;
      writing       <= 1'b0;
      enabled       <= 1'b0;
      data_drive    <= 1'b0;
      write_pending <= 1'b0;
      write_idle    <= 2'd0;
      rx_head       <= 2'd0;
      rx_tail       <= 2'd0;
      rx_count      <= 3'd0;
    end else begin
      mode <= mode_next;

      // read strobe one clock after the output enable, and only with room
      // for the byte that a low strobe can bring at the next edge; the pins
      // get copies of their own
      enabled <= mode_next == READ;
      oe_n    <= mode_next != READ;
      reading <= read_next;
      rd_n    <= !read_next;

      if (byte_read)
        rx_tail <= rx_tail + 2'd1;
      if (rx_pop)
        rx_head <= rx_head + 2'd1;
      rx_count <= rx_count_next;

      // write strobe only while the bridge last showed room, and a clock
      // after the byte and the drive went onto the pins
      data_drive    <= mode_next == WRITE;
      write_pending <= tx_full_next;
      writing       <= write_next;
      wr_n          <= !write_next;

      if (mode != WRITE || tx_full_next)
        write_idle <= 2'd0;
      else if (write_idle != 2'd3)
        write_idle <= write_idle + 2'd1;
    end
  end

endmodule
