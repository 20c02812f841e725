// Partition image: pins, clocks, receivers, core and framer
module fjord_tpg_top
  import tpg_pkg::*;
(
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

  tpg_clocks clocks (
    .ref_clk_pad (ref_clk_p),
    .host_clk_pad (usb_clk),
    .ref_reset_request (1'b0),
    .rx_left_reset_request (1'b0),
    .rx_right_reset_request (1'b0),
    .core_reset_request (1'b0),
    .tx_reset_request (1'b0),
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

  // timing block
  logic             ref_strobe;
  logic [TAG_W-1:0] ref_tag;
  logic [BX_W-1:0]  ref_bx;
  logic             ref_zero, ref_resync, ref_link_reset, ref_spy_freeze, ref_spy_playback;

  tpg_timing timing (
    .clk (ref_clk),
    .power_on_reset (ref_power_on_reset),
    .reset (ref_reset),
    .command_line (fast_cmd_p),
    .sample_rising (1'b0),
    .issue_valid (1'b0),
    .issue_code (6'd0),
    .unknown_clear (1'b0),
    .phase (),
    .strobe (ref_strobe),
    .tag (ref_tag),
    .bx (ref_bx),
    .zero (ref_zero),
    .resync (ref_resync),
    .link_reset (ref_link_reset),
    .spy_freeze (ref_spy_freeze),
    .spy_playback (ref_spy_playback),
    .aligned (),
    .unknown_count (),
    .alignment_loss_count ()
  );

  // receivers
  logic [MODULES-1:0]       slot_write_enable;
  logic [MODULES-1:0][8:0]  slot_write_address;
  logic [MODULES-1:0][35:0] slot_write_data;
  logic [MODULES-1:0]       module_locked;

  for (genvar side = 0; side < 2; side++) begin : rx
    tpg_rx_side #(.SIDE_MODULES(4)) receivers (
      .eclk (side == 0 ? rx_left_eclk : rx_right_eclk),
      .clk (side == 0 ? rx_left_sclk : rx_right_sclk),
      .gearing_reset (side == 0 ? rx_left_gearing_reset : rx_right_gearing_reset),
      .reset (side == 0 ? rx_left_reset : rx_right_reset),
      .pad (rx_data_p[12 * side +: 12]),
      .ref_strobe, .ref_tag, .ref_bx, .ref_zero, .ref_resync, .ref_link_reset,
      .ref_spy_freeze, .ref_spy_playback,
      .module_enable (4'hF),
      .retrain_request (4'h0),
      .counter_clear (1'b0),
      .slot_write_enable (slot_write_enable[4 * side +: 4]),
      .slot_write_address (slot_write_address[4 * side +: 4]),
      .slot_write_data (slot_write_data[4 * side +: 4]),
      .synced (),
      .module_locked (module_locked[4 * side +: 4]),
      .pair_locked (),
      .tap_address (4'd0),
      .tap (),
      .tap_slip (),
      .tap_word_phase (),
      .counter_address (4'd0),
      .counter_data (),
      .counter_clear_one (1'b0),
      .counter_clear_done ()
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

  // core
  logic         out_write_enable;
  logic [8:0]   out_write_address;
  logic [127:0] out_write_data;

  tpg_core core (
    .clk (core_clk),
    .power_on_reset (core_power_on),
    .reset (core_reset),
    .ref_strobe, .ref_tag, .ref_bx, .ref_zero, .ref_resync,
    .slot_read_enable, .slot_read_address, .slot_read_data,
    .out_write_enable, .out_write_address, .out_write_data,
    .module_enable ('1),
    .seed_threshold (ENERGY_W'(100)),
    .synced (),
    .active_version (),
    .tables_ready (),
    .last_valid (),
    .mismatch_pulse (),
    .overflow_pulse (),
    .cap_pulse (),
    .dropped_pulse ()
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
  logic [BX_W-1:0]  tx_bx;
  logic             tx_synced;

  tpg_crossing_timer #(.CLOCKS(TX_CLOCKS)) tx_timer (
    .clk (tx_sclk), .reset (tx_reset),
    .ref_strobe, .ref_tag, .ref_bx, .ref_zero, .ref_resync,
    .ref_link_reset (1'b0), .ref_spy_freeze (1'b0), .ref_spy_playback (1'b0),
    .crossing_start (), .phase (tx_phase), .tag (tx_tag), .bx (tx_bx),
    .tag_previous (), .bx_previous (), .synced (tx_synced),
    .zero (), .resync (), .link_reset (), .spy_freeze (), .spy_playback ()
  );

  logic [3:0] pair_bits [11];
  logic [43:0] tx_words;

  tpg_framer framer (
    .clk (tx_sclk),
    .reset (tx_reset),
    .phase (tx_phase),
    .tag (tx_tag),
    .bx (tx_bx),
    .synced (tx_synced),
    .read_enable (out_read_enable),
    .read_address (out_read_address),
    .read_data (out_read_data),
    .pair_bits,
    .not_delivered_pulse ()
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

  // host bridge, not built yet: outputs idle, data lines released
  assign usb_rd_n   = 1'b1;
  assign usb_wr_n   = 1'b1;
  assign usb_oe_n   = 1'b1;
  assign usb_siwu_n = 1'b1;
  assign usb_data   = 8'bz;

endmodule
