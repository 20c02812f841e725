// Types and lane ports of the cluster slots and merge
package tpg_cluster_pkg;

  import tpg_pkg::*;
  import tpg_geometry_pkg::*;

  localparam int SHIFT_W   = 5;
  localparam int SHARE_W   = ENERGY_W + 1;
  localparam int WEIGHT_W  = 20;
  localparam int MOMENT_W  = 36;
  localparam int RECIP_W   = 18;
  localparam int MAX_PORTS = 4;

  // one claimed record as a slot stores it
  typedef struct packed {
    logic [ENERGY_W-1:0] fraction;  // F, or E when the record has one claimant
    logic [SHIFT_W-1:0]  shift;     // p, zero when the record has one claimant
    logic [POS_W-1:0]    x;
    logic [POS_W-1:0]    y;
  } claim_t;

  // what a slot hands to the finalizer
  typedef struct packed {
    logic [ES_W-1:0]     energy;
    logic [MOMENT_W-1:0] moment_x;
    logic [MOMENT_W-1:0] moment_y;
    logic [3:0]          cells;
    logic                shared;
  } slot_sum_t;

  // queue port of every lane, two bits a lane, lane 0 lowest
  typedef logic [2*MODULES-1:0] lane_ports_t;

  // Two lanes conflict when one 3x3 window can reach both tiles. Every record
  // stays inside its own tile, so lanes that never conflict can share a port.
  function automatic bit tiles_meet(logic [$clog2(MODULES)-1:0] a, logic [$clog2(MODULES)-1:0] b);
    int row_gap, col_gap;
    row_gap = TILE_ROW0[b] - (TILE_ROW0[a] + TILE_ROWS - 1);
    if (TILE_ROW0[a] - (TILE_ROW0[b] + TILE_ROWS - 1) > row_gap)
      row_gap = TILE_ROW0[a] - (TILE_ROW0[b] + TILE_ROWS - 1);
    col_gap = TILE_COL0[b] - (TILE_COL0[a] + TILE_COLS - 1);
    if (TILE_COL0[a] - (TILE_COL0[b] + TILE_COLS - 1) > col_gap)
      col_gap = TILE_COL0[a] - (TILE_COL0[b] + TILE_COLS - 1);
    return row_gap <= 2 && col_gap <= 2;
  endfunction

  function automatic bit ports_fit(lane_ports_t assignment, int ports);
    for (int a = 0; a < MODULES; a++) begin
      if (int'(assignment[2*a +: 2]) >= ports)
        return 0;
      for (int b = a + 1; b < MODULES; b++)
        if (assignment[2*a +: 2] == assignment[2*b +: 2]
            && tiles_meet(($clog2(MODULES))'(a), ($clog2(MODULES))'(b)))
          return 0;
    end
    return 1;
  endfunction

  // first assignment of lanes to ports with no conflict inside a port
  function automatic lane_ports_t lane_ports(int ports);
    lane_ports_t assignment;
    int limit;
    limit = 1;
    for (int m = 0; m < MODULES; m++)
      limit *= ports;
    for (int code = 0; code < limit; code++) begin
      int rest;
      rest = code;
      for (int m = 0; m < MODULES; m++) begin
        assignment[2*m +: 2] = 2'(rest % ports);
        rest /= ports;
      end
      if (ports_fit(assignment, ports))
        return assignment;
    end
    return '1;
  endfunction

  function automatic int port_count();
    for (int ports = 1; ports <= MAX_PORTS; ports++)
      if (ports_fit(lane_ports(ports), ports))
        return ports;
    return 0;
  endfunction

  function automatic logic exactly_one(logic [SLOTS-1:0] bits);
    logic seen, twice;
    seen  = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      twice |= seen & bits[i];
      seen  |= bits[i];
    end
    return seen && !twice;
  endfunction

  // Shifters written stage by stage, since the inferred ones come out about
  // twice as large. Unused output bits are trimmed by synthesis.
  function automatic logic [63:0] shift_right(logic [63:0] value, logic [SHIFT_W-1:0] amount);
    for (int stage = SHIFT_W - 1; stage >= 0; stage--)
      if (amount[stage])
        value = value >> (1 << stage);
    return value;
  endfunction

  function automatic logic [63:0] shift_left(logic [63:0] value, logic [SHIFT_W-1:0] amount);
    for (int stage = SHIFT_W - 1; stage >= 0; stage--)
      if (amount[stage])
        value = value << (1 << stage);
    return value;
  endfunction

  // bit position of the leading one, zero for zero
  function automatic logic [SHIFT_W-1:0] leading_one(logic [ES_W-1:0] value);
    logic [SHIFT_W-1:0] position;
    position = '0;
    for (int i = 0; i < ES_W; i++)
      if (value[i])
        position = SHIFT_W'(i);
    return position;
  endfunction

endpackage
