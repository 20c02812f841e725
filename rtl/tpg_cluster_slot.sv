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
  logic [ROW_BITS:0] head, tail, ready;
  logic [ROW_BITS-1:0] next_head;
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
  assign empty     = head == ready;

  // A full queue still takes a row in the clock its head row leaves.
  logic write, leave;
  assign write = |port_hit && (!full || leave);

  // Tags and hit bits sit in distributed RAM for the read control, and the
  // claims in block RAM.
  logic [1:0]       row_tag  [QUEUE_ROWS];
  logic [PORTS-1:0] row_hits [QUEUE_ROWS];
  claim_t           head_claim [PORTS];
  logic [PORTS-1:0] row_mask;

  always_ff @(posedge clk)
    if (write) begin
      row_tag[tail[ROW_BITS-1:0]]  <= write_tag;
      row_hits[tail[ROW_BITS-1:0]] <= port_hit;
    end

  assign row_mask = row_hits[head[ROW_BITS-1:0]];

  // The block RAM read is registered and always addresses the next head row.
  // A read in the clock of that row's write returns old data, so the read
  // side sees a row only from the clock after its write (through ready).
  (* ram_style = "block", no_rw_check *) logic [PORTS*$bits(claim_t)-1:0] row_claims [QUEUE_ROWS];
  logic [PORTS*$bits(claim_t)-1:0] tail_row, head_row;

  always_ff @(posedge clk) begin
    if (write)
      row_claims[tail[ROW_BITS-1:0]] <= tail_row;
    head_row <= row_claims[next_head];
  end

  for (genvar port = 0; port < PORTS; port++) begin : column
    assign tail_row[port*$bits(claim_t) +: $bits(claim_t)] = port_data[port];
    assign head_claim[port] = head_row[port*$bits(claim_t) +: $bits(claim_t)];
  end

  always_ff @(posedge clk)
    if (reset) begin
      tail  <= '0;
      ready <= '0;
    end else begin
      if (write)
        tail <= tail + 1'b1;
      ready <= tail;
    end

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
  assign next_head = head[ROW_BITS-1:0] + ROW_BITS'(leave);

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
  claim_t                claim_1;
  logic                  valid_1, valid_2, valid_3;
  logic [2*ENERGY_W-1:0] product_2;
  logic [SHIFT_W-1:0]    shift_2;
  logic [POS_W-1:0]      x_2, y_2, x_3, y_3;
  logic [SHARE_W-1:0]    share_3;
  logic                  shared_3;

  always_ff @(posedge clk) begin
    claim_1 <= selected;
    valid_1 <= take && !reset;
  end

  always_ff @(posedge clk) begin
    logic [ENERGY_W-1:0] weight;
    weight    = claim_1.shift == '0 ? ENERGY_W'(1) : seed_energy;
    product_2 <= claim_1.fraction * weight;
    shift_2   <= claim_1.shift;
    x_2       <= claim_1.x;
    y_2       <= claim_1.y;
    valid_2   <= valid_1;
  end

  always_ff @(posedge clk) begin
    share_3  <= SHARE_W'(shift_right(64'(product_2), shift_2));
    shared_3 <= shift_2 != '0;
    x_3      <= x_2;
    y_3      <= y_2;
    valid_3  <= valid_2;
  end

  // Moments
  // A share can reach 2^18 when R overstates 1/W, one bit more than a
  // multiplier port takes, so the top bit is added back as x << 18.
  logic [ENERGY_W+POS_W:0] moment_x_4, moment_y_4;
  logic [SHARE_W-1:0]      share_4;
  logic                    valid_4, shared_4;

  always_ff @(posedge clk)
    if (reset || !valid_3) begin
      moment_x_4 <= '0;
      moment_y_4 <= '0;
      share_4    <= '0;
      valid_4    <= 1'b0;
      shared_4   <= 1'b0;
    end else begin
      moment_x_4 <= share_3[ENERGY_W-1:0] * x_3 + (share_3[ENERGY_W] ? {1'b0, x_3, 18'd0} : '0);
      moment_y_4 <= share_3[ENERGY_W-1:0] * y_3 + (share_3[ENERGY_W] ? {1'b0, y_3, 18'd0} : '0);
      share_4    <= share_3;
      valid_4    <= 1'b1;
      shared_4   <= shared_3;
    end

  // Accumulation, restarted by the capture of the finished crossing
  slot_sum_t total, running;

  always_comb begin
    running.energy   = total.energy + ES_W'(share_4);
    running.moment_x = total.moment_x + MOMENT_W'(moment_x_4);
    running.moment_y = total.moment_y + MOMENT_W'(moment_y_4);
    running.cells    = total.cells == 4'd15 ? 4'd15 : total.cells + 4'(valid_4);
    running.shared   = total.shared | shared_4;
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
