// Register bus target: the domain side of the four-phase handshake
//
// The request comes through two flip-flops, and its rise opens one access to
// the domain's register logic with the bus lines, which have been stable for
// two clocks by then. The clock of access_done raises the acknowledge with the
// read data and status, and the acknowledge drops once the request is seen low.
// The reset clears the synchronizer and the open access but holds the
// acknowledge, so an acknowledge raised just before a reset still reaches the
// master.
// The reset clears the open access asynchronously and gates the handshake
// flops synchronously, both on purpose.
/* verilator lint_off SYNCASYNCNET */
module tpg_reg_target (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic [15:0] address,
  input  logic        write,
  input  logic [31:0] data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic [2:0]  status,

  output logic        access_valid,
  output logic [15:0] access_address,
  output logic        access_write,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [2:0]  access_status,
  input  logic [31:0] access_read_data
);
/* verilator lint_on SYNCASYNCNET */

  // The reset clears the synchronizer on a clock edge, not asynchronously.
  // Its assertion is asynchronous, and an asynchronous clear of request_seen
  // could otherwise drop the acknowledge in the same edge.
  logic request_meta, request_seen;

  always_ff @(posedge clk) begin
    request_meta <= request && !reset;
    request_seen <= request_meta && !reset;
  end

  // No reset touches the acknowledge. A power-up value drops at the first clock
  // after the reset, and the master takes no answer while its reset flag is set.
  /* verilator lint_off PROCASSINIT */
  logic acknowledge_flag = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic start;

  assign acknowledge = acknowledge_flag;
  assign start       = request_seen && !acknowledge_flag && !access_valid;

  always_ff @(posedge clk) begin
    if (access_valid && access_done) begin
      acknowledge_flag <= 1'b1;
      read_data        <= access_read_data;
      status           <= access_status;
    end else if (!request_seen && !reset) begin
      acknowledge_flag <= 1'b0;
    end
  end

  // one access per rise of the request
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      access_valid <= 1'b0;
    else if (access_done)
      access_valid <= 1'b0;
    else if (start)
      access_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_address <= address;
      access_write   <= write;
      access_data    <= data;
    end
  end

endmodule
