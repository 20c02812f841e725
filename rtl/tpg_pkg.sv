// Partition-wide sizes and record types
package tpg_pkg;

  // crossing and lanes
  localparam int MODULES          = 8;
  localparam int CELLS            = 48;
  localparam int CELLS_PER_CLOCK  = 4;
  localparam int KEPT             = 12;
  localparam int CORE_CLOCKS      = 12;
  localparam int RX_CLOCKS        = 30;
  localparam int TX_CLOCKS        = 25;
  localparam int REF_CLOCKS       = 10;
  localparam int FRAME_BITS       = 360;
  localparam int PAIR_BITS        = 120;

  // widths
  localparam int CODE_W    = 7;
  localparam int DECODED_W = 18;
  localparam int ENERGY_W  = 18;
  localparam int COEFF_W   = 10;
  localparam int THRESH_W  = 8;
  localparam int CAL_W     = COEFF_W + THRESH_W;
  localparam int GEO_W     = 31;
  localparam int TAG_W     = 47;
  localparam int BX_W      = 16;
  localparam int POS_W     = 12;
  localparam int SUM_W     = 16;
  localparam int ES_W      = 24;

  // partition grid
  localparam int GRID_ROWS  = 18;
  localparam int GRID_COLS  = 36;
  localparam int ROW_PAIRS  = GRID_ROWS / 2;
  localparam int TILE_ROWS  = 12;
  localparam int TILE_COLS  = 8;
  localparam int BANK_WORDS = 16;
  localparam int ROW_W      = 5;
  localparam int COL_W      = 6;

  // seeding and clustering
  localparam int SLOTS           = 16;
  localparam int MAXIMA_PER_PAIR = 6;
  localparam int OUT_WORDS       = 17;

  localparam logic [ENERGY_W-1:0] ENERGY_MAX = '1;

  // register transfer status as the host sees it; codes 5 and 6 are packet
  // answers and come from the packet engine alone
  localparam logic [2:0] REG_OK           = 3'd0;
  localparam logic [2:0] REG_TARGET_RESET = 3'd1;
  localparam logic [2:0] REG_TIMEOUT      = 3'd2;
  localparam logic [2:0] REG_REFUSED      = 3'd3;
  localparam logic [2:0] REG_BAD_ADDRESS  = 3'd4;
  localparam logic [2:0] REG_READ_ONLY    = 3'd7;

  // register targets behind a four-phase handshake
  localparam int REG_TARGETS     = 5;
  localparam int TARGET_REF      = 0;
  localparam int TARGET_RX_LEFT  = 1;
  localparam int TARGET_RX_RIGHT = 2;
  localparam int TARGET_CORE     = 3;
  localparam int TARGET_TX       = 4;


  // fixed unit latencies in core clocks, first in to first out
  localparam int HISTOGRAM_LATENCY = 35;

  // crossing identity carried down the pipeline
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [BX_W-1:0]  bx;
    logic             version;
  } crossing_t;

  // a cell leaving the module sort
  typedef struct packed {
    logic [5:0]          index;
    logic [ENERGY_W-1:0] energy;
  } kept_cell_t;

  // a kept cell after stitching
  typedef struct packed {
    logic [ENERGY_W-1:0] energy;
    logic [ROW_W-1:0]    row;
    logic [COL_W-1:0]    col;
    logic [POS_W-1:0]    x;
    logic [POS_W-1:0]    y;
  } cell_record_t;

  typedef struct packed {
    logic                valid;
    logic [ROW_W-1:0]    row;
    logic [COL_W-1:0]    col;
    logic [ENERGY_W-1:0] seed_energy;
    logic [SUM_W-1:0]    sum;
  } seed_t;

  // per-crossing seeding result
  typedef struct packed {
    logic [4:0] count;
    logic       overflow;
    logic       cap;
  } seed_flags_t;

  typedef struct packed {
    logic                valid;
    logic [ENERGY_W-1:0] energy;
    logic [POS_W-1:0]    x;
    logic [POS_W-1:0]    y;
    logic [ROW_W-1:0]    seed_row;
    logic [COL_W-1:0]    seed_col;
    logic [3:0]          cells;
    logic                shared;
    logic [4:0]          reserved;
  } cluster_word_t;

  typedef struct packed {
    logic [BX_W-1:0]    bx;
    logic [4:0]         count;
    logic               overflow;
    logic               cap;
    logic [MODULES-1:0] valid;
    logic               not_delivered;
    logic               version;
    logic [30:0]        reserved;
  } header_word_t;

endpackage
