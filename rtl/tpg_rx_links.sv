// Pair logic, search engine, module aligners, counters and rx crossing timer of one side
module tpg_rx_links
  import tpg_pkg::*;
#(
  parameter int SIDE_MODULES = 4,
  parameter int PAIRS        = 3 * SIDE_MODULES
) (
  input  logic                             clk,
  input  logic                             reset,

  input  logic [4*PAIRS-1:0]               pair_data,
  output logic [PAIRS-1:0]                 delay_load_n,
  output logic [PAIRS-1:0]                 delay_move,
  output logic [PAIRS-1:0]                 delay_direction,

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

  // Local crossing
  logic [TAG_W-1:0] tag;
  logic [BX_W-1:0]  bx;
  logic [TAG_W-1:0] tag_previous;
  logic [BX_W-1:0]  bx_previous;
  logic             link_reset;

  // The receivers need neither the local phase nor the spy commands
  /* verilator lint_off PINCONNECTEMPTY */
  tpg_crossing_timer #(
    .CLOCKS (RX_CLOCKS)
  ) timer (
    .clk              (clk),
    .reset            (reset),
    .ref_strobe       (ref_strobe),
    .ref_tag          (ref_tag),
    .ref_bx           (ref_bx),
    .ref_zero         (ref_zero),
    .ref_resync       (ref_resync),
    .ref_link_reset   (ref_link_reset),
    .ref_spy_freeze   (ref_spy_freeze),
    .ref_spy_playback (ref_spy_playback),
    .crossing_start   (),
    .phase            (),
    .tag              (tag),
    .bx               (bx),
    .tag_previous     (tag_previous),
    .bx_previous      (bx_previous),
    .synced           (synced),
    .zero             (),
    .resync           (),
    .link_reset       (link_reset),
    .spy_freeze       (),
    .spy_playback     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Search engine shared by the pairs
  logic [PAIRS-1:0][3:0] sample;
  logic [PAIRS-1:0]      sample_valid;
  logic [PAIRS-1:0]      retrain_pending;
  logic [PAIRS-1:0]      consume;
  logic [PAIRS-1:0]      set_enable;
  logic [4:0]            set_boundary;
  logic [1:0]            set_slip;
  logic                  set_slip_enable;
  logic [6:0]            set_steps;
  logic                  set_load;
  logic                  set_locked;

  tpg_rx_search #(
    .PAIRS (PAIRS)
  ) search (
    .clk             (clk),
    .reset           (reset),
    .sample          (sample),
    .sample_valid    (sample_valid),
    .retrain_pending (retrain_pending),
    .consume         (consume),
    .set_enable      (set_enable),
    .set_boundary    (set_boundary),
    .set_slip        (set_slip),
    .set_slip_enable (set_slip_enable),
    .set_steps       (set_steps),
    .set_load        (set_load),
    .set_locked      (set_locked),
    .tap_address     (tap_address),
    .tap             (tap)
  );

  // Settings of the pairs for the registers
  // These copies follow the pairs' own slip and boundary flops, which the
  // engine writes through set_enable, and are read at the tap address.
  logic [PAIRS-1:0][1:0] slip_copy;
  logic [PAIRS-1:0][4:0] boundary_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      slip_copy     <= '0;
      boundary_copy <= '0;
    end else
      for (int n = 0; n < PAIRS; n++)
        if (set_enable[n]) begin
          boundary_copy[n] <= set_boundary;
          if (set_slip_enable)
            slip_copy[n] <= set_slip;
        end

    tap_slip       <= slip_copy[tap_address];
    tap_word_phase <= boundary_copy[tap_address];
  end

  // Modules and their pairs
  logic [4 * SIDE_MODULES - 1:0] count_event;

  for (genvar m = 0; m < SIDE_MODULES; m++) begin : gen_module
    logic [4:0] word_phase;
    logic       retrain;
    logic [3:0] pair_word [3];
    logic [2:0] marker;

    for (genvar p = 0; p < 3; p++) begin : gen_pair
      localparam int N = 3 * m + p;

      tpg_rx_pair pair (
        .clk             (clk),
        .reset           (reset),
        .data            (pair_data[4 * N +: 4]),
        .word_phase      (word_phase),
        .retrain         (retrain),
        .set_enable      (set_enable[N]),
        .set_boundary    (set_boundary),
        .set_slip        (set_slip),
        .set_slip_enable (set_slip_enable),
        .set_steps       (set_steps),
        .set_load        (set_load),
        .set_locked      (set_locked),
        .consume         (consume[N]),
        .sample          (sample[N]),
        .sample_valid    (sample_valid[N]),
        .retrain_pending (retrain_pending[N]),
        .word            (pair_word[p]),
        .marker          (marker[p]),
        .locked          (pair_locked[N]),
        .delay_load_n    (delay_load_n[N]),
        .delay_move      (delay_move[N]),
        .delay_direction (delay_direction[N])
      );
    end

    tpg_rx_module aligner (
      .clk                (clk),
      .reset              (reset),
      .word_phase         (word_phase),
      .pair_word          (pair_word),
      .marker             (marker),
      .pair_locked        (pair_locked[3 * m +: 3]),
      .pair_retrain       (retrain),
      .synced             (synced),
      .tag                (tag),
      .bx                 (bx),
      .tag_previous       (tag_previous),
      .bx_previous        (bx_previous),
      .link_reset         (link_reset && module_enable[m]),
      .retrain_request    (retrain_request[m]),
      .slot_write_enable  (slot_write_enable[m]),
      .slot_write_address (slot_write_address[m]),
      .slot_write_data    (slot_write_data[m]),
      .locked             (module_locked[m]),
      .crc_error          (count_event[4 * m]),
      .retrained          (count_event[4 * m + 1]),
      .mismatch           (count_event[4 * m + 2]),
      .written            (count_event[4 * m + 3])
    );
  end

  // Counter 4 m + k of module m: CRC errors, retrains, header mismatches, frames written
  tpg_rx_counters #(
    .COUNTERS (4 * SIDE_MODULES)
  ) counters (
    .clk           (clk),
    .clear         (counter_clear),
    .count_event   (count_event),
    .clear_one     (counter_clear_one),
    .clear_address (counter_address),
    .clear_done    (counter_clear_done),
    .read_address  (counter_address),
    .read_data     (counter_data)
  );

endmodule
