// Saturating 32-bit event counter, cleared by a register write
module tpg_event_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       count
);

  // A clear in the clock of an event wins, so the counter then reads 0
  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(step);

  always_ff @(posedge clk)
    if (reset || clear)
      count <= '0;
    else if (sum[32])
      count <= '1;
    else
      count <= sum[31:0];

endmodule
