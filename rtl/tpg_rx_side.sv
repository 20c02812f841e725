// Receivers of one side: twelve pairs of four modules on one edge clock
module tpg_rx_side
  import tpg_pkg::*;
#(
  parameter int SIDE_MODULES = 4,
  parameter int PAIRS        = 3 * SIDE_MODULES
) (
  input  logic                             eclk,
  input  logic                             clk,
  input  logic                             gearing_reset,
  input  logic                             reset,

  input  logic [PAIRS-1:0]                 pad,

  input  logic                             ref_strobe,
  input  logic [TAG_W-1:0]                 ref_tag,
  input  logic [BX_W-1:0]                  ref_bx,
  input  logic                             ref_zero,
  input  logic                             ref_resync,
  input  logic                             ref_link_reset,
  input  logic                             ref_spy_freeze,
  input  logic                             ref_spy_playback,

  input  logic [SIDE_MODULES-1:0]          module_enable,
  input  logic [SIDE_MODULES-1:0]          retrain_request,
  input  logic                             counter_clear,

  output logic [SIDE_MODULES-1:0]          slot_write_enable,
  output logic [SIDE_MODULES-1:0][8:0]     slot_write_address,
  output logic [SIDE_MODULES-1:0][35:0]    slot_write_data,

  output logic                             synced,
  output logic [SIDE_MODULES-1:0]          module_locked,
  output logic [PAIRS-1:0]                 pair_locked,
  input  logic [3:0]                       tap_address,
  output logic [6:0]                       tap,
  output logic [1:0]                       tap_slip,
  output logic [4:0]                       tap_word_phase,
  input  logic [3:0]                       counter_address,
  output logic [31:0]                      counter_data,
  input  logic                             counter_clear_one,
  output logic                             counter_clear_done
);

  logic [4*PAIRS-1:0] pair_data;
  logic [PAIRS-1:0]   delay_load_n;
  logic [PAIRS-1:0]   delay_move;
  logic [PAIRS-1:0]   delay_direction;

  // Every move starts from a load and ends at tap 127 at most, so the limit
  // flag of the delay is not needed
  /* verilator lint_off PINCONNECTEMPTY */
  tpg_rx_pins #(
    .PAIRS (PAIRS)
  ) pins (
    .eclk            (eclk),
    .sclk            (clk),
    .gearing_reset   (gearing_reset),
    .pad             (pad),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_limit     (),
    .data            (pair_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tpg_rx_links #(
    .SIDE_MODULES (SIDE_MODULES)
  ) links (
    .clk                (clk),
    .reset              (reset),
    .pair_data          (pair_data),
    .delay_load_n       (delay_load_n),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .ref_strobe         (ref_strobe),
    .ref_tag            (ref_tag),
    .ref_bx             (ref_bx),
    .ref_zero           (ref_zero),
    .ref_resync         (ref_resync),
    .ref_link_reset     (ref_link_reset),
    .ref_spy_freeze     (ref_spy_freeze),
    .ref_spy_playback   (ref_spy_playback),
    .module_enable      (module_enable),
    .retrain_request    (retrain_request),
    .counter_clear      (counter_clear),
    .slot_write_enable  (slot_write_enable),
    .slot_write_address (slot_write_address),
    .slot_write_data    (slot_write_data),
    .synced             (synced),
    .module_locked      (module_locked),
    .pair_locked        (pair_locked),
    .tap_address        (tap_address),
    .tap                (tap),
    .tap_slip           (tap_slip),
    .tap_word_phase     (tap_word_phase),
    .counter_address    (counter_address),
    .counter_data       (counter_data),
    .counter_clear_one  (counter_clear_one),
    .counter_clear_done (counter_clear_done)
  );

endmodule
