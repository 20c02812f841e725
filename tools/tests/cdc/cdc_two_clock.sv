// Two-clock design for the crossing report tests: the timing block on the reference and one crossing timer on a PLL clock
module cdc_two_clock
  import tpg_pkg::*;
(
  input  logic       ref_clk_p,
  input  logic       fast_cmd_p,
  output logic [3:0] probe
);

  logic core_clk, pll_op, locked;

  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "240", FREQUENCY_PIN_CLKOS = "48" *)
  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (6), .CLKOP_DIV (2), .CLKOP_CPHASE (1), .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"), .CLKOS_DIV (10), .CLKOS_CPHASE (9), .CLKOS_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"), .FEEDBK_PATH ("CLKOP")
  ) pll (
    .CLKI (ref_clk_p), .CLKFB (pll_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (pll_op), .CLKOS (core_clk), .CLKOS2 (), .CLKOS3 (), .LOCK (locked),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // reference domain
  logic [3:0] power_on_count = 4'd0;
  logic       power_on_reset = 1'b1;

  always_ff @(posedge ref_clk_p) begin
    if (power_on_count != 4'hF)
      power_on_count <= power_on_count + 4'd1;
    power_on_reset <= power_on_count != 4'hF;
  end

  logic             ref_strobe;
  logic [TAG_W-1:0] ref_tag;
  logic [BX_W-1:0]  ref_bx;
  logic             ref_zero, ref_resync, ref_link_reset, ref_spy_freeze, ref_spy_playback;

  tpg_timing timing (
    .clk (ref_clk_p), .power_on_reset, .reset (1'b0),
    .command_line (fast_cmd_p), .sample_rising (1'b0),
    .phase (), .strobe (ref_strobe), .tag (ref_tag), .bx (ref_bx),
    .zero (ref_zero), .resync (ref_resync), .link_reset (ref_link_reset),
    .spy_freeze (ref_spy_freeze), .spy_playback (ref_spy_playback),
    .aligned (), .unknown_count (), .alignment_loss_count ()
  );

  // core domain
  logic core_reset;

  tpg_clocks_reset core_domain (
    .clk (core_clk), .reset_in (power_on_reset | ~locked), .reset_out (core_reset)
  );

  logic             crossing_start, synced, zero, resync, link_reset, spy_freeze, spy_playback;
  logic [TAG_W-1:0] tag, tag_previous;
  logic [BX_W-1:0]  bx, bx_previous;

  tpg_crossing_timer #(.CLOCKS (CORE_CLOCKS)) timer (
    .clk (core_clk), .reset (core_reset),
    .ref_strobe, .ref_tag, .ref_bx, .ref_zero, .ref_resync, .ref_link_reset,
    .ref_spy_freeze, .ref_spy_playback,
    .crossing_start, .phase (), .tag, .bx, .tag_previous, .bx_previous, .synced,
    .zero, .resync, .link_reset, .spy_freeze, .spy_playback
  );

  always_ff @(posedge core_clk)
    probe <= {^{tag, tag_previous}, ^{bx, bx_previous}, crossing_start ^ synced,
              zero ^ resync ^ link_reset ^ spy_freeze ^ spy_playback};

endmodule
