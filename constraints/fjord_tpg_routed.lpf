# fjord-tpg clock targets on the global nets, for the route of a placed netlist
# A netlist read with --no-pack keeps no PLL-derived constraint, so every PLL clock
# would be checked at nextpnr's default of 12 MHz. The frequencies are the
# specification's clock table.

FREQUENCY NET "$glbnet$ref_clk_p$TRELLIS_IO_IN" 40 MHZ;
FREQUENCY NET "$glbnet$rx_left_sclk" 120 MHZ;
FREQUENCY NET "$glbnet$rx_right_sclk" 120 MHZ;
FREQUENCY NET "$glbnet$core_clk" 48 MHZ;
FREQUENCY NET "$glbnet$tx_sclk" 100 MHZ;
FREQUENCY NET "$glbnet$usb_clk$TRELLIS_IO_IN" 60 MHZ;
