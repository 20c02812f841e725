// Core-domain registers 0x0400 - 0x0417 and the table entries 0x1000 - 0x13FF
module tpg_regs_core
  import tpg_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 request,
  input  logic [15:0]          address,
  input  logic                 write,
  input  logic [31:0]          data,
  output logic                 acknowledge,
  output logic [31:0]          read_data,
  output logic [2:0]           status,

  input  logic                 synced,
  input  logic                 active_version,
  input  logic                 tables_ready,
  output logic [MODULES-1:0]   module_enable,
  output logic [ENERGY_W-1:0]  seed_threshold,

  input  logic                 overflow_pulse,
  input  logic                 cap_pulse,
  input  logic [MODULES-1:0]   dropped_pulse,
  input  logic [MODULES-1:0]   mismatch_pulse,

  output logic                 table_request_valid,
  output logic                 table_request_commit,
  output logic                 table_request_table,
  output logic [2:0]           table_request_module,
  output logic [5:0]           table_request_cell,
  output logic [30:0]          table_request_data,
  input  logic                 table_request_refused,
  input  logic [GEO_W-1:0]     table_read_data
);

  localparam logic [7:0] CORE_STATUS     = 8'h00;
  localparam logic [7:0] MODULE_ENABLE   = 8'h01;
  localparam logic [7:0] SEED_THRESHOLD  = 8'h02;
  localparam logic [7:0] TABLE_COMMIT    = 8'h03;
  localparam logic [7:0] TABLE_REFUSED   = 8'h04;
  localparam logic [7:0] OVERFLOWS       = 8'h05;
  localparam logic [7:0] CAPS            = 8'h06;
  localparam logic [7:0] DROPPED_CELLS   = 8'h07;
  localparam logic [7:0] SLOT_MISMATCHES = 8'h10;

  localparam int TABLE_READ_CLOCKS = 2;

  logic        access_valid;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic        access_done;
  logic [2:0]  access_status;
  logic [31:0] access_read_data;

  tpg_reg_target target (
    .clk, .reset,
    .request, .address, .write, .data, .acknowledge, .read_data, .status,
    .access_valid, .access_address, .access_write, .access_data,
    .access_done, .access_status, .access_read_data
  );

  // address fields
  logic       table_entry;
  logic [7:0] offset;
  logic       entry_present;
  logic       mismatch_counter;

  assign table_entry      = access_address[12];
  assign offset           = access_address[7:0];
  assign entry_present    = access_address[5:0] < 6'(CELLS);
  assign mismatch_counter = offset[7:3] == SLOT_MISMATCHES[7:3];

  // The table port takes its entry from the held address, so a read only waits
  // for the controller's copy to answer
  assign table_request_table  = access_address[9];
  assign table_request_module = access_address[8:6];
  assign table_request_cell   = access_address[5:0];

  // counters
  logic [31:0] refused_count;
  logic [31:0] overflow_count;
  logic [31:0] cap_count;
  logic [31:0] dropped_count;
  logic [MODULES-1:0][31:0] mismatch_count;
  logic        write_now;
  logic        clear_refused;
  logic        clear_overflows;
  logic        clear_caps;
  logic        clear_dropped;
  logic [MODULES-1:0] clear_mismatches;

  logic register_write;

  assign register_write  = write_now && !table_entry;
  assign clear_refused   = register_write && offset == TABLE_REFUSED;
  assign clear_overflows = register_write && offset == OVERFLOWS;
  assign clear_caps      = register_write && offset == CAPS;
  assign clear_dropped   = register_write && offset == DROPPED_CELLS;

  tpg_event_counter refused_counter (
    .clk, .reset, .clear (clear_refused), .step (table_request_refused), .count (refused_count)
  );

  tpg_event_counter overflow_counter (
    .clk, .reset, .clear (clear_overflows), .step (overflow_pulse), .count (overflow_count)
  );

  tpg_event_counter cap_counter (
    .clk, .reset, .clear (clear_caps), .step (cap_pulse), .count (cap_count)
  );

  tpg_event_counter #(.STEP_W (4)) dropped_counter (
    .clk, .reset, .clear (clear_dropped), .step (4'($countones(dropped_pulse))), .count (dropped_count)
  );

  for (genvar m = 0; m < MODULES; m++) begin : mismatches
    assign clear_mismatches[m] = register_write && mismatch_counter && offset[2:0] == 3'(m);

    tpg_event_counter counter (
      .clk, .reset, .clear (clear_mismatches[m]), .step (mismatch_pulse[m]), .count (mismatch_count[m])
    );
  end

  // access sequencing
  // A table write or commit goes to the controller in the clock that answers
  // it, and the controller's ready level says whether it is taken. The write
  // and the acknowledge then fall on one clock edge, so a core reset cannot
  // come between them. A table read is answered once the copy has been read.
  logic       access_taken;
  logic       table_access;
  logic [1:0] read_clocks;
  logic       answer;
  logic       answer_ready;

  assign table_access = (table_entry && entry_present) || (!table_entry && offset == TABLE_COMMIT);

  always_comb
    if (table_access && !access_write && table_entry)
      answer_ready = read_clocks == 2'(TABLE_READ_CLOCKS);
    else
      answer_ready = 1'b1;

  assign answer              = access_valid && !access_taken && answer_ready;
  assign write_now           = answer && access_write;
  assign table_request_valid = write_now && table_access;

  always_ff @(posedge clk)
    if (reset) begin
      access_taken <= 1'b0;
      read_clocks  <= '0;
    end else begin
      access_taken <= access_valid && (access_taken || answer);
      if (!access_valid || access_taken)
        read_clocks <= '0;
      else if (read_clocks != 2'(TABLE_READ_CLOCKS))
        read_clocks <= read_clocks + 2'd1;
    end

  assign table_request_commit = !table_entry;
  assign table_request_data   = access_data[30:0];

  // read data and status
  logic [31:0] read_value;
  logic [2:0]  answer_status;

  always_comb begin
    read_value    = '0;
    answer_status = REG_OK;
    if (table_entry) begin
      // The controller's copy serves host reads only while no refresh runs
      if (!entry_present)
        answer_status = REG_BAD_ADDRESS;
      else if (!access_write && !tables_ready)
        answer_status = REG_REFUSED;
      else if (!access_write)
        read_value = access_address[9] ? 32'(table_read_data) : 32'(table_read_data[CAL_W-1:0]);
      else if (!tables_ready)
        answer_status = REG_REFUSED;
    end else if (mismatch_counter)
      read_value = mismatch_count[offset[2:0]];
    else
      case (offset)
        CORE_STATUS: begin
          read_value = {29'd0, tables_ready, active_version, synced};
          if (access_write)
            answer_status = REG_READ_ONLY;
        end
        MODULE_ENABLE:  read_value = 32'(module_enable);
        SEED_THRESHOLD: read_value = 32'(seed_threshold);
        TABLE_COMMIT:
          if (access_write && !tables_ready)
            answer_status = REG_REFUSED;
        TABLE_REFUSED:  read_value = refused_count;
        OVERFLOWS:      read_value = overflow_count;
        CAPS:           read_value = cap_count;
        DROPPED_CELLS:  read_value = dropped_count;
        default:        answer_status = REG_BAD_ADDRESS;
      endcase
  end

  // The target takes the answer in the clock that carries out a write, so a
  // domain reset can never fall between the write and its acknowledge.
  assign access_done      = answer;
  assign access_status    = answer_status;
  assign access_read_data = read_value;

  // settings
  always_ff @(posedge clk)
    if (reset) begin
      module_enable  <= '1;
      seed_threshold <= ENERGY_W'(100);
    end else if (register_write) begin
      if (offset == MODULE_ENABLE)
        module_enable <= access_data[MODULES-1:0];
      if (offset == SEED_THRESHOLD)
        seed_threshold <= access_data[ENERGY_W-1:0];
    end

endmodule
