// One cluster slot. Claims arrive from the merge, at most one per port and
// clock, and each replay clock with a claim becomes one queue row, tagged with
// its crossing. The engine takes one claim per clock during its crossing's
// window of twelve clocks, forms the share (F * H) >> p, and accumulates ES,
// e * x and e * y. A row of a later crossing waits at the head until that
// crossing's window opens.
module tpg_cluster_slot
  import tpg_pkg::*;
  import tpg_cluster_pkg::*;
#(
  parameter int          PORTS = 3,
  parameter lane_ports_t LANE_PORT = '0,
  parameter int          QUEUE_ROWS = 16
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [MODULES-1:0]  claim,
  input  claim_t              merged [MODULES],
  input  logic [1:0]          write_tag,

  input  logic [1:0]          window_tag,
  input  logic                window_start,
  input  logic [ENERGY_W-1:0] seed_energy,
  input  logic                capture,
  output slot_sum_t           sums
);

  localparam int ROW_BITS = $clog2(QUEUE_ROWS);

  // Queue write, one row per replay clock with a claim
  claim_t           port_data [PORTS];
  logic [PORTS-1:0] port_hit;
  logic [ROW_BITS:0] head, tail;
  logic [ROW_BITS:0] occupancy;
  logic              full, empty;
  logic              take;
  logic [PORTS-1:0]  remaining;

  always_comb
    for (int port = 0; port < PORTS; port++) begin
      port_data[port] = '0;
      port_hit[port]  = 1'b0;
      for (int m = 0; m < MODULES; m++)
        if (int'(LANE_PORT[2*m +: 2]) == port) begin
          port_data[port] |= claim[m] ? merged[m] : '0;
          port_hit[port]  |= claim[m];
        end
    end

  assign occupancy = tail - head;
  assign full      = occupancy == (ROW_BITS+1)'(QUEUE_ROWS);
  assign empty     = head == tail;

  // A full queue still takes a row in the clock its head row leaves. The
  // schedule fills all sixteen rows when the last slot opens its window.
  logic write, leave;
  assign write = |port_hit && (!full || leave);

  // Rows sit in distributed RAM with an asynchronous read, so the head row is
  // seen in the clock after its write. Each column keeps its hit bit in the
  // spare bit of its last RAM.
  logic [1:0]       row_tag [QUEUE_ROWS];
  claim_t           head_claim [PORTS];
  logic [PORTS-1:0] row_mask;

  always_ff @(posedge clk)
    if (write)
      row_tag[tail[ROW_BITS-1:0]] <= write_tag;

  for (genvar port = 0; port < PORTS; port++) begin : column
    logic [$bits(claim_t):0] row_claim [QUEUE_ROWS];

    always_ff @(posedge clk)
      if (write)
        row_claim[tail[ROW_BITS-1:0]] <= {port_hit[port], port_data[port]};

    assign {row_mask[port], head_claim[port]} = row_claim[head[ROW_BITS-1:0]];
  end

  always_ff @(posedge clk)
    if (reset)
      tail <= '0;
    else if (write)
      tail <= tail + 1'b1;

  // Queue read, one claim per clock
  logic [PORTS-1:0] pending;
  logic             started;
  logic [PORTS-1:0] active, lowest;
  logic [1:0]       head_tag;
  claim_t           selected;

  assign head_tag  = row_tag[head[ROW_BITS-1:0]];
  assign active    = started ? pending : row_mask;
  assign lowest    = active & -active;
  assign remaining = active & ~lowest;
  assign take      = !empty && head_tag == window_tag;
  assign leave     = take && remaining == '0;

  always_comb begin
    selected = '0;
    for (int port = 0; port < PORTS; port++)
      selected |= lowest[port] ? head_claim[port] : '0;
  end

  always_ff @(posedge clk)
    if (reset) begin
      head    <= '0;
      started <= 1'b0;
    end else if (take) begin
      pending <= remaining;
      started <= remaining != '0;
      if (leave)
        head <= head + 1'b1;
    end

  // Share
  // The right shift by p runs through a multiplier. A claimant's seed-bin
  // energy H is below 2^(p+1), so H << (17 - p) still fits the multiplier
  // port, and (F * H) >> p equals (F * (H << (17 - p))) >> 17. Only p of 18
  // and 19, where H goes in unscaled, leave a shift of one or two bits.
  claim_t                claim_1;
  // The valid bits carry the reset through the share stages, so a power-up
  // value cannot reach the running total after the reset ends.
  logic                  valid_1, valid_2, valid_3, valid_4;
  logic [ENERGY_W-1:0]   fraction_2, weight_2;
  logic [1:0]            excess_2, excess_3;
  logic [SHARE_W-1:0]    product_3;
  logic [POS_W-1:0]      x_2, y_2, x_3, y_3, x_4, y_4;
  logic                  shared_2, shared_3, shared_4;
  logic [SHARE_W-1:0]    share_4;

  always_ff @(posedge clk) begin
    claim_1 <= selected;
    valid_1 <= take && !reset;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clk) begin
    logic [ENERGY_W-1:0]   weight, scale;
    logic [2*ENERGY_W-1:0] scaled;
    weight = claim_1.shift == '0 ? ENERGY_W'(1) : seed_energy;
    scale[0] = claim_1.shift >= SHIFT_W'(17);
    for (int i = 1; i < ENERGY_W; i++)
      scale[i] = claim_1.shift == SHIFT_W'(17 - i);
    scaled     = weight * scale;
    weight_2   <= scaled[ENERGY_W-1:0];
    excess_2   <= claim_1.shift > SHIFT_W'(17) ? 2'(claim_1.shift - SHIFT_W'(17)) : 2'd0;
    fraction_2 <= claim_1.fraction;
    shared_2   <= claim_1.shift != '0;
    x_2        <= claim_1.x;
    y_2        <= claim_1.y;
    valid_2    <= valid_1 && !reset;
  end
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    product_3 <= SHARE_W'((2*ENERGY_W)'(fraction_2) * (2*ENERGY_W)'(weight_2) >> 17);
    excess_3  <= excess_2;
    shared_3  <= shared_2;
    x_3       <= x_2;
    y_3       <= y_2;
    valid_3   <= valid_2 && !reset;
  end

  always_ff @(posedge clk) begin
    share_4  <= product_3 >> excess_3;
    shared_4 <= shared_3;
    x_4      <= x_3;
    y_4      <= y_3;
    valid_4  <= valid_3 && !reset;
  end

  // Moments
  // A share can reach 2^18 when R overstates 1/W, one bit more than a
  // multiplier port takes, so the top bit is added back as x << 18.
  logic [ENERGY_W+POS_W:0] moment_x_5, moment_y_5;
  logic [SHARE_W-1:0]      share_5;
  logic                    valid_5, shared_5;

  always_ff @(posedge clk)
    if (reset || !valid_4) begin
      moment_x_5 <= '0;
      moment_y_5 <= '0;
      share_5    <= '0;
      valid_5    <= 1'b0;
      shared_5   <= 1'b0;
    end else begin
      moment_x_5 <= share_4[ENERGY_W-1:0] * x_4 + (share_4[ENERGY_W] ? {1'b0, x_4, 18'd0} : '0);
      moment_y_5 <= share_4[ENERGY_W-1:0] * y_4 + (share_4[ENERGY_W] ? {1'b0, y_4, 18'd0} : '0);
      share_5    <= share_4;
      valid_5    <= 1'b1;
      shared_5   <= shared_4;
    end

  // Accumulation, restarted by the capture of the finished crossing
  slot_sum_t total, running;

  always_comb begin
    running.energy   = total.energy + ES_W'(share_5);
    running.moment_x = total.moment_x + MOMENT_W'(moment_x_5);
    running.moment_y = total.moment_y + MOMENT_W'(moment_y_5);
    running.cells    = total.cells == 4'd15 ? 4'd15 : total.cells + 4'(valid_5);
    running.shared   = total.shared | shared_5;
  end

  always_ff @(posedge clk)
    if (reset || capture)
      total <= '0;
    else
      total <= running;

  // The sums stay for one clock only, so the finalizer can OR the slots it
  // takes in turn instead of selecting them.
  always_ff @(posedge clk)
    sums <= capture ? running : '0;

`ifndef SYNTHESIS
  // Checks for the testbench: queue overflow, a crossing still queued when the
  // next window opens, and two lanes of one port claiming in the same clock
  /* verilator lint_off UNUSEDSIGNAL */
  logic overflow, late, port_clash;
  int   peak_rows;

  always_comb begin
    port_clash = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      int hits;
      hits = 0;
      for (int m = 0; m < MODULES; m++)
        if (int'(LANE_PORT[2*m +: 2]) == port && claim[m])
          hits++;
      if (hits > 1)
        port_clash = 1'b1;
    end
  end

  assign overflow = |port_hit && !write;
  assign late     = window_start && !empty && head_tag == window_tag - 2'd1;

  always_ff @(posedge clk)
    if (reset)
      peak_rows <= 0;
    else if (int'(occupancy) > peak_rows)
      peak_rows <= int'(occupancy);
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule
