// Partition image: pins, clocks, receivers, core, framer, host bridge and registers
module fjord_tpg_top
  import tpg_pkg::*;
#(
  parameter logic [31:0] BUILD_NUMBER = 32'd0
) (
  input  logic        ref_clk_p,
  input  logic        fast_cmd_p,
  input  logic [23:0] rx_data_p,
  output logic [10:0] tx_data_p,
  output logic        tx_clk_p,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // clocks and resets
  logic ref_clk, rx_left_eclk, rx_left_sclk, rx_right_eclk, rx_right_sclk;
  logic core_clk, tx_eclk, tx_sclk, host_clk;
  logic left_pll_locked, right_pll_locked, tx_pll_locked;
  logic rx_left_gearing_reset, rx_right_gearing_reset, tx_gearing_reset;
  logic rx_left_gearing_ready, rx_right_gearing_ready, tx_gearing_ready;
  logic ref_power_on_reset, ref_reset, rx_left_reset, rx_right_reset;
  logic core_reset, tx_reset, host_reset;

  logic [REG_TARGETS-1:0] reset_request;

  tpg_clocks clocks (
    .ref_clk_pad (ref_clk_p),
    .host_clk_pad (usb_clk),
    .ref_reset_request (reset_request[TARGET_REF]),
    .rx_left_reset_request (reset_request[TARGET_RX_LEFT]),
    .rx_right_reset_request (reset_request[TARGET_RX_RIGHT]),
    .core_reset_request (reset_request[TARGET_CORE]),
    .tx_reset_request (reset_request[TARGET_TX]),
    .host_reset_request (1'b0),
    .rx_left_gearing_restart (1'b0),
    .rx_right_gearing_restart (1'b0),
    .tx_gearing_restart (1'b0),
    .ref_clk, .rx_left_eclk, .rx_left_sclk, .rx_right_eclk, .rx_right_sclk,
    .core_clk, .tx_eclk, .tx_sclk, .host_clk,
    .left_pll_locked, .right_pll_locked, .tx_pll_locked,
    .rx_left_gearing_reset, .rx_right_gearing_reset, .tx_gearing_reset,
    .rx_left_gearing_ready, .rx_right_gearing_ready, .tx_gearing_ready,
    .ref_power_on_reset, .ref_reset, .rx_left_reset, .rx_right_reset,
    .core_reset, .tx_reset, .host_reset
  );

  // register bus lines, shared by every target
  logic                               ref_present;
  logic                               ref_target_reset;
  logic [15:0]                        target_address;
  logic                               target_write;
  logic [31:0]                        target_data;
  logic [REG_TARGETS-1:0]             target_request;
  logic [REG_TARGETS-1:0]             target_acknowledge;
  logic [REG_TARGETS-1:0][31:0]       target_read_data;
  logic [REG_TARGETS-1:0][2:0]        target_status;

  // timing block
  logic             ref_strobe;
  logic [TAG_W-1:0] ref_tag;
  logic [BX_W-1:0]  ref_bx;
  logic [BX_W-1:0]  ref_bx_read;
  logic [BX_W-1:0]  ref_bx_frame;
  logic             ref_zero, ref_resync, ref_link_reset, ref_spy_freeze, ref_spy_playback;
  logic [3:0]       ref_phase;
  logic             ref_aligned;
  logic             ref_sample_rising;
  logic             ref_issue_valid;
  logic [5:0]       ref_issue_code;
  logic [31:0]      ref_unknown_count;
  logic             ref_unknown_clear;

  tpg_timing timing (
    .clk (ref_clk),
    .power_on_reset (ref_power_on_reset),
    .reset (ref_reset),
    .command_line (fast_cmd_p),
    .sample_rising (ref_sample_rising),
    .issue_valid (ref_issue_valid),
    .issue_code (ref_issue_code),
    .unknown_clear (ref_unknown_clear),
    .phase (ref_phase),
    .strobe (ref_strobe),
    .tag (ref_tag),
    .bx (ref_bx),
    .bx_read (ref_bx_read),
    .bx_frame (ref_bx_frame),
    .zero (ref_zero),
    .resync (ref_resync),
    .link_reset (ref_link_reset),
    .spy_freeze (ref_spy_freeze),
    .spy_playback (ref_spy_playback),
    .aligned (ref_aligned),
    .unknown_count (ref_unknown_count),
    .alignment_loss_count ()
  );

  tpg_regs_ref ref_registers (
    .clk (ref_clk),
    .reset (ref_target_reset),
    .request (target_request[TARGET_REF]),
    .address (target_address),
    .write (target_write),
    .data (target_data),
    .acknowledge (target_acknowledge[TARGET_REF]),
    .read_data (target_read_data[TARGET_REF]),
    .status (target_status[TARGET_REF]),
    .aligned (ref_aligned),
    .phase (ref_phase),
    .bx (ref_bx),
    .tag (ref_tag),
    .unknown_count (ref_unknown_count),
    .unknown_clear (ref_unknown_clear),
    .sample_rising (ref_sample_rising),
    .issue_valid (ref_issue_valid),
    .issue_code (ref_issue_code)
  );

  // receivers and their registers
  logic [MODULES-1:0]       slot_write_enable;
  logic [MODULES-1:0][8:0]  slot_write_address;
  logic [MODULES-1:0][35:0] slot_write_data;
  logic [MODULES-1:0]       module_locked;
  logic [MODULES-1:0]       module_enable;

  for (genvar side = 0; side < 2; side++) begin : rx
    localparam int TARGET = side == 0 ? TARGET_RX_LEFT : TARGET_RX_RIGHT;

    logic        clk;
    logic        reset;
    logic [3:0]  enable;
    logic [3:0]  retrain_request;
    logic [11:0] pair_locked;
    logic [3:0]  tap_address;
    logic [6:0]  tap;
    logic [1:0]  tap_slip;
    logic [4:0]  tap_word_phase;
    logic [3:0]  counter_address;
    logic [31:0] counter_data;
    logic        counter_clear_one;
    logic        counter_clear_done;

    assign clk   = side == 0 ? rx_left_sclk : rx_right_sclk;
    assign reset = side == 0 ? rx_left_reset : rx_right_reset;

    // side power-on flag
    // The link counters sit in RAM without a reset, so a flag like the core's
    // power-on flag clears them once, at the first clock after the side's
    // first reset release. A later rx reset keeps them.
    logic power_on = 1'b1;

    always_ff @(posedge clk)
      if (!reset)
        power_on <= 1'b0;

    tpg_rx_side #(.SIDE_MODULES(4)) receivers (
      .eclk (side == 0 ? rx_left_eclk : rx_right_eclk),
      .clk,
      .gearing_reset (side == 0 ? rx_left_gearing_reset : rx_right_gearing_reset),
      .reset,
      .pad (rx_data_p[12 * side +: 12]),
      .ref_strobe, .ref_tag, .ref_bx, .ref_zero, .ref_resync, .ref_link_reset,
      .ref_spy_freeze, .ref_spy_playback,
      .module_enable (enable),
      .retrain_request,
      .counter_clear (power_on),
      .slot_write_enable (slot_write_enable[4 * side +: 4]),
      .slot_write_address (slot_write_address[4 * side +: 4]),
      .slot_write_data (slot_write_data[4 * side +: 4]),
      .synced (),
      .module_locked (module_locked[4 * side +: 4]),
      .pair_locked,
      .tap_address,
      .tap,
      .tap_slip,
      .tap_word_phase,
      .counter_address,
      .counter_data,
      .counter_clear_one,
      .counter_clear_done
    );

    tpg_regs_rx registers (
      .clk,
      .reset,
      .request (target_request[TARGET]),
      .address (target_address),
      .write (target_write),
      .data (target_data),
      .acknowledge (target_acknowledge[TARGET]),
      .read_data (target_read_data[TARGET]),
      .status (target_status[TARGET]),
      .module_enable_async (module_enable[4 * side +: 4]),
      .module_enable (enable),
      .retrain_request,
      .module_locked (module_locked[4 * side +: 4]),
      .pair_locked,
      .tap_address,
      .tap,
      .tap_slip,
      .tap_word_phase,
      .counter_address,
      .counter_data,
      .counter_clear_one,
      .counter_clear_done
    );
  end

  // input slot buffers
  logic [MODULES-1:0]       slot_read_enable;
  logic [MODULES-1:0][8:0]  slot_read_address;
  logic [MODULES-1:0][35:0] slot_read_data;

  for (genvar module_index = 0; module_index < MODULES; module_index++) begin : input_slots
    tpg_input_slots slots (
      .write_clk (module_index < 4 ? rx_left_sclk : rx_right_sclk),
      .write_enable (slot_write_enable[module_index]),
      .write_address (slot_write_address[module_index]),
      .write_data (slot_write_data[module_index]),
      .read_clk (core_clk),
      .read_enable (slot_read_enable[module_index]),
      .read_address (slot_read_address[module_index]),
      .read_data (slot_read_data[module_index])
    );
  end

  // core power-on flag
  // An initialised flip-flop stands in for a power-on cell: it clears at the
  // first core clock after the first core reset release, and the tables load
  // their default contents then. A later core reset keeps the tables.
  logic core_power_on = 1'b1;

  always_ff @(posedge core_clk)
    if (!core_reset)
      core_power_on <= 1'b0;

  // core and its registers
  logic         out_write_enable;
  logic [8:0]   out_write_address;
  logic [127:0] out_write_data;
  logic [ENERGY_W-1:0] seed_threshold;
  logic                core_synced;
  logic                active_version;
  logic                tables_ready;
  logic [MODULES-1:0]  last_valid;
  logic [MODULES-1:0]  mismatch_pulse;
  logic                overflow_pulse;
  logic                cap_pulse;
  logic [MODULES-1:0]  dropped_pulse;
  logic                table_request_valid, table_request_commit, table_request_table;
  logic [2:0]          table_request_module;
  logic [5:0]          table_request_cell;
  logic [30:0]         table_request_data;
  logic                table_request_refused;
  logic [GEO_W-1:0]    table_read_data;
  logic                read_start;
  logic [TAG_W-1:0]    crossing_tag;
  logic [BX_W-1:0]     crossing_bx;
  logic                spy_freeze, spy_playback;
  logic                frame_valid_strobe;
  logic [MODULES-1:0]  frame_valid;
  logic                playback_active;
  logic [MODULES-1:0][35:0] playback_data;
  logic [63:0]         out_last_word;
  logic [6:0]          out_write_index;

  tpg_core core (
    .clk (core_clk),
    .power_on_reset (core_power_on),
    .reset (core_reset),
    .ref_strobe, .ref_tag, .ref_bx_read, .ref_zero, .ref_resync, .ref_spy_freeze, .ref_spy_playback,
    .slot_read_enable, .slot_read_address, .slot_read_data,
    .out_write_enable, .out_write_address, .out_write_data,
    .read_start, .crossing_tag, .crossing_bx, .spy_freeze, .spy_playback,
    .frame_valid_strobe, .frame_valid, .playback_active, .playback_data,
    .out_last_word, .out_write_index,
    .table_request_valid, .table_request_commit, .table_request_table,
    .table_request_module, .table_request_cell, .table_request_data,
    .table_request_done (), .table_request_refused,
    .table_clear_refused (1'b0),
    .table_refused_count (),
    .table_read_data,
    .module_enable,
    .seed_threshold,
    .synced (core_synced),
    .active_version,
    .tables_ready,
    .last_valid,
    .mismatch_pulse,
    .overflow_pulse,
    .cap_pulse,
    .dropped_pulse
  );

  tpg_regs_core core_registers (
    .clk (core_clk),
    .reset (core_reset),
    .request (target_request[TARGET_CORE]),
    .address (target_address),
    .write (target_write),
    .data (target_data),
    .acknowledge (target_acknowledge[TARGET_CORE]),
    .read_data (target_read_data[TARGET_CORE]),
    .status (target_status[TARGET_CORE]),
    .synced (core_synced),
    .active_version,
    .tables_ready,
    .module_enable,
    .seed_threshold,
    .overflow_pulse,
    .cap_pulse,
    .dropped_pulse,
    .mismatch_pulse,
    .table_request_valid,
    .table_request_commit,
    .table_request_table,
    .table_request_module,
    .table_request_cell,
    .table_request_data,
    .table_request_refused,
    .table_read_data
  );

  // output slot buffer
  logic         out_read_enable;
  logic [8:0]   out_read_address;
  logic [127:0] out_read_data;

  tpg_output_slots output_slots (
    .write_clk (core_clk),
    .write_enable (out_write_enable),
    .write_address (out_write_address),
    .write_data (out_write_data),
    .read_clk (tx_sclk),
    .read_enable (out_read_enable),
    .read_address (out_read_address),
    .read_data (out_read_data)
  );

  // tx crossing and framer
  logic [4:0]       tx_phase;
  logic [TAG_W-1:0] tx_tag;
  logic [BX_W-1:0]  tx_frame_bx;
  logic             tx_synced;

  tpg_crossing_timer #(.CLOCKS(TX_CLOCKS)) tx_timer (
    .clk (tx_sclk), .reset (tx_reset),
    .ref_strobe, .ref_tag, .ref_bx (ref_bx_frame), .ref_zero, .ref_resync,
    .ref_link_reset (1'b0), .ref_spy_freeze (1'b0), .ref_spy_playback (1'b0),
    .crossing_start (), .phase (tx_phase), .tag (tx_tag), .bx (tx_frame_bx),
    .tag_previous (), .bx_previous (), .synced (tx_synced),
    .zero (), .resync (), .link_reset (), .spy_freeze (), .spy_playback ()
  );

  logic [3:0] pair_bits [11];
  logic [43:0] tx_words;
  logic        not_delivered_pulse;

  tpg_framer framer (
    .clk (tx_sclk),
    .reset (tx_reset),
    .phase (tx_phase),
    .tag (tx_tag),
    .frame_bx (tx_frame_bx),
    .synced (tx_synced),
    .read_enable (out_read_enable),
    .read_address (out_read_address),
    .read_data (out_read_data),
    .pair_bits,
    .not_delivered_pulse
  );

  tpg_regs_tx tx_registers (
    .clk (tx_sclk),
    .reset (tx_reset),
    .request (target_request[TARGET_TX]),
    .address (target_address),
    .write (target_write),
    .data (target_data),
    .acknowledge (target_acknowledge[TARGET_TX]),
    .read_data (target_read_data[TARGET_TX]),
    .status (target_status[TARGET_TX]),
    .synced (tx_synced),
    .not_delivered_pulse
  );

  always_comb
    for (int pair = 0; pair < 11; pair++)
      tx_words[4 * pair +: 4] = pair_bits[pair];

  tpg_tx_pins #(.PAIRS(11)) tx_pins (
    .eclk (tx_eclk),
    .sclk (tx_sclk),
    .gearing_reset (tx_gearing_reset),
    .data (tx_words),
    .pad (tx_data_p),
    .clock_pad (tx_clk_p)
  );

  // host bridge pins
  logic [7:0] usb_data_out;
  logic       usb_data_drive;

  assign usb_data   = usb_data_drive ? usb_data_out : 8'bz;
  assign usb_siwu_n = 1'b1;

  logic       rx_valid, rx_ready, tx_valid, tx_ready;
  logic [7:0] rx_byte, tx_byte;

  tpg_host_fifo fifo (
    .clk (host_clk),
    .reset (host_reset),
    .data_in (usb_data),
    .data_out (usb_data_out),
    .data_drive (usb_data_drive),
    .rxf_n (usb_rxf_n),
    .txe_n (usb_txe_n),
    .rd_n (usb_rd_n),
    .wr_n (usb_wr_n),
    .oe_n (usb_oe_n),
    .rx_valid, .rx_byte, .rx_ready,
    .tx_valid, .tx_byte, .tx_ready
  );

  // packets and register master
  logic        access_valid, access_write, access_done;
  logic [15:0] access_address;
  logic [31:0] access_data, access_read_data;
  logic [2:0]  access_status;
  logic        bridge_error_pulse;

  tpg_host_packets packets (
    .clk (host_clk),
    .reset (host_reset),
    .rx_valid, .rx_byte, .rx_ready,
    .tx_valid, .tx_byte, .tx_ready,
    .access_valid, .access_address, .access_write, .access_data,
    .access_done, .access_status, .access_read_data,
    .bridge_error_pulse
  );

  logic        local_valid, local_write, local_done;
  logic [15:0] local_address;
  logic [31:0] local_data, local_read_data;
  logic [2:0]  local_status;
  logic [REG_TARGETS-1:0] target_reset;

  assign target_reset = {tx_reset, core_reset, rx_right_reset, rx_left_reset, ref_target_reset};

  tpg_reg_master master (
    .clk (host_clk),
    .reset (host_reset),
    .access_valid, .access_address, .access_write, .access_data,
    .access_done, .access_status, .access_read_data,
    .local_valid, .local_address, .local_write, .local_data,
    .local_done, .local_status, .local_read_data,
    .target_address, .target_write, .target_data,
    .target_request, .target_acknowledge, .target_read_data, .target_status,
    .target_reset
  );

  // host-local port: registers at 0x00xx, spy control and windows above
  logic        host_regs_select;
  logic        host_regs_done, spy_done;
  logic [2:0]  host_regs_status, spy_status;
  logic [31:0] host_regs_read_data, spy_read_data;

  assign host_regs_select = local_address[15:8] == 8'h00;
  assign local_done       = host_regs_select ? host_regs_done : spy_done;
  assign local_status     = host_regs_select ? host_regs_status : spy_status;
  assign local_read_data  = host_regs_select ? host_regs_read_data : spy_read_data;

  // spy buffers
  // Every lane reads its slot word in step, so lane 0's read stands for all.
  tpg_spy_host spy (
    .host_clk,
    .host_reset,
    .local_valid (local_valid && !host_regs_select),
    .local_address,
    .local_write,
    .local_data,
    .local_done (spy_done),
    .local_status (spy_status),
    .local_read_data (spy_read_data),
    .core_clk,
    .core_power_on_reset (core_power_on),
    .core_reset,
    .read_start,
    .crossing_tag,
    .crossing_bx,
    .spy_freeze,
    .spy_playback,
    .module_enable,
    .slot_read_enable (slot_read_enable[0]),
    .slot_read_word (slot_read_address[0][3:0]),
    .slot_read_data,
    .frame_valid_strobe,
    .frame_valid,
    .playback_active,
    .playback_data,
    .out_write_enable,
    .out_write_entry (out_write_address[3:0]),
    .out_write_data,
    .out_last_word,
    .out_write_index
  );

  logic [REG_TARGETS-1:0] reset_toggle;

  tpg_host_regs #(.BUILD_NUMBER (BUILD_NUMBER)) host_registers (
    .clk (host_clk),
    .reset (host_reset),
    .local_valid (local_valid && host_regs_select),
    .local_address (local_address[7:0]),
    .local_write,
    .local_data,
    .local_done (host_regs_done),
    .local_status (host_regs_status),
    .local_read_data (host_regs_read_data),
    .pll_locked_async ({tx_pll_locked, left_pll_locked, right_pll_locked, left_pll_locked, 1'b1}),
    .domain_reset_async ({tx_reset, core_reset, rx_right_reset, rx_left_reset, ref_reset}),
    .gearing_ready_async ({tx_gearing_ready, rx_right_gearing_ready, rx_left_gearing_ready}),
    .module_locked_async (module_locked),
    .module_valid_async (last_valid),
    .reset_request (reset_toggle),
    .bridge_error_pulse,
    .ref_clk,
    .ref_present
  );

  // reset requests, carried into the reference domain and held there for 16 cycles
  tpg_reset_stretch reset_stretch (
    .ref_clk,
    .power_on_reset (ref_power_on_reset),
    .request_toggle (reset_toggle),
    .reset_request,
    .ref_reset,
    .ref_present,
    .target_reset (ref_target_reset)
  );

endmodule
