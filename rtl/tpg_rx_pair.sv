// Bit window, slip, sampling of bit k = 0 and DELAYF steps of one input pair.
// The search engine of the side sets boundary, slip and delay steps. The pair
// hands it the four bits that start its boundary word once per crossing, marked
// valid when the delay was settled, and it keeps a retrain request until the
// engine has seen it.
module tpg_rx_pair (
  input  logic       clk,
  input  logic       reset,

  input  logic [3:0] data,
  input  logic [4:0] word_phase,
  input  logic       retrain,

  input  logic       set_enable,
  input  logic [4:0] set_boundary,
  input  logic [1:0] set_slip,
  input  logic       set_slip_enable,
  input  logic [6:0] set_steps,
  input  logic       set_load,
  input  logic       set_locked,
  input  logic       consume,

  output logic [3:0] sample,
  output logic       sample_valid,
  output logic       retrain_pending,

  output logic [3:0] word,
  output logic       marker,
  output logic       locked,

  output logic       delay_load_n,
  output logic       delay_move,
  output logic       delay_direction
);

  localparam int SETTLE = 8;

  // Bit window and slip
  logic [2:0] previous;
  logic [6:0] window;
  logic [1:0] slip;

  assign window = {data, previous};

  always_ff @(posedge clk) begin
    previous <= data[3:1];
    word     <= window[3'(slip) +: 4];
  end

  // Delay steps, always up
  // A load returns the delay to tap 0, and each step up is one MOVE pulse of
  // one clock high and one clock low. The engine's request is registered
  // before it loads the step count. That delays a scan step by a clock and a
  // reload not at all, because its load pulse takes that clock anyway.
  logic [4:0] boundary;
  logic [6:0] steps;
  logic [3:0] settle;
  logic       delay_ready;
  logic       move_request;
  logic [6:0] move_steps;

  assign delay_direction = 1'b0;
  assign delay_ready     = steps == 7'd0 && !delay_move && settle == 4'd0 && !move_request;

  always_ff @(posedge clk) begin
    move_request <= !reset && set_enable && (set_steps != 7'd0 || set_load);
    move_steps   <= set_steps;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_load_n <= 1'b0;
      delay_move   <= 1'b0;
      steps        <= '0;
      settle       <= 4'(SETTLE);
    end else begin
      delay_load_n <= !(set_enable && set_load);
      // New steps only come with a settled delay, and a retrain leaves a
      // move in progress to finish, so the engine's tap stays right.
      if (move_request) begin
        steps  <= move_steps;
        settle <= 4'(SETTLE);
      end else if (delay_move) begin
        delay_move <= 1'b0;
        steps      <= steps - 7'd1;
        settle     <= 4'(SETTLE);
      end else if (steps != 7'd0 && delay_load_n)
        delay_move <= 1'b1;
      else if (settle != 4'd0)
        settle <= settle - 4'd1;
    end
  end

  // Settings from the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      boundary <= '0;
      slip     <= '0;
      locked   <= 1'b0;
    end else begin
      if (set_enable) begin
        boundary <= set_boundary;
        locked   <= set_locked && !retrain_pending;
        if (set_slip_enable)
          slip <= set_slip;
      end
      if (retrain)
        locked <= 1'b0;
    end
  end

  // Sample of the boundary word, at most one per crossing
  // A new boundary drops whatever was taken at the old one.
  always_ff @(posedge clk)
    marker <= word_phase == boundary;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid    <= 1'b0;
      retrain_pending <= 1'b0;
    end else begin
      if (word_phase == boundary && !set_enable) begin
        sample       <= window[3:0];
        sample_valid <= delay_ready;
      end else if (consume || set_enable)
        sample_valid <= 1'b0;

      if (retrain)
        retrain_pending <= 1'b1;
      else if (consume)
        retrain_pending <= 1'b0;
    end
  end

endmodule
