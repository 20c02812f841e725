Pins and clocks
===============

The image talks to the board through 38 LVDS pairs on the left and right banks and a 15-pin host bridge on the
bottom. Three PLLs turn the 40 MHz reference into the receive, core and transmit clocks. Each high-speed side runs
its pairs through the PIO gearing cells (IDDRX2F and ODDRX2F) on a bank edge clock, with a word clock at half that
rate from a CLKDIVF. The RTL is in ``rtl/tpg_clocks.sv``, ``rtl/tpg_rx_pins.sv`` and ``rtl/tpg_tx_pins.sv``, and
the pins are in ``constraints/fjord_tpg.lpf``.

Pins and banks
--------------

Every differential port names only its true (P) pin, and the tools take the complement pin of the same pair. The
LPF uses ``IO_TYPE=LVDS``, which is the ECP5 name for true LVDS at 2.5 V. nextpnr 0.11.1 stops with an assertion on
an ``LVDS25`` output and writes an ``INPUT_LVDS25`` setting for an input that ecppack cannot pack, so that spelling
must not be used.

Only the A/B pairs of the left and right banks have true LVDS output drivers. We therefore put all twelve outputs of
bank 3 on its twelve A/B pairs and the four right modules on its twelve C/D pairs, which the device database shows
with IDDRX2F and DELAYF as well. Bank 6 takes the four left modules on its A/B pairs, so its C/D pairs stay free for
the reference and the fast commands. The reference sits on W2, the lower-left PLL input (``LLC_GPLL0T_IN``). Note
that W25/W24 in bank 3 is the lower-right PLL input pair. We use it as an ordinary receive pair, because both right
PLLs take their reference from the global network.

The bridge needs 15 pins and bank 4 has 14, so ``usb_siwu_n`` goes to bank 8 on AA1. That pin is D7 of the
configuration port, which only the parallel configuration modes use, so it is a free user pin after an SPI
configuration. Neither bottom bank has a clock-capable pin, and ``usb_clk`` reaches the global network through
fabric routing.

========== ===== ============== =============================================================================
Bank       VCCIO Pins used      Use
========== ===== ============== =============================================================================
6 (left)   2.5 V 14 of 24 pairs reference, fast commands, modules 0 to 3 on the A/B pairs
3 (right)  2.5 V 24 of 24 pairs tx data and forwarded clock on the A/B pairs, modules 4 to 7 on the C/D pairs
4 (bottom) 3.3 V 14 of 14 pins  bridge clock, data and handshakes
8 (bottom) 3.3 V 1 of 13 pins   ``usb_siwu_n``
2 and 7    2.5 V none           spare
========== ===== ============== =============================================================================

Receive pair ``rx_data_p[3*m+p]`` is pair p of module m. The full plan follows.

============= ==== ============= ======== ==== ===== =============
Port          Pin  Pair          I/O type Bank VCCIO Direction
============= ==== ============= ======== ==== ===== =============
ref_clk_p     W2   W2/W3 (C/D)   LVDS     6    2.5 V input
fast_cmd_p    U1   U1/T1 (C/D)   LVDS     6    2.5 V input
rx_data_p[0]  H3   H3/J3 (A/B)   LVDS     6    2.5 V input
rx_data_p[1]  K2   K2/J1 (A/B)   LVDS     6    2.5 V input
rx_data_p[2]  L2   L2/M1 (A/B)   LVDS     6    2.5 V input
rx_data_p[3]  N1   N1/N2 (A/B)   LVDS     6    2.5 V input
rx_data_p[4]  P4   P4/P5 (A/B)   LVDS     6    2.5 V input
rx_data_p[5]  R4   R4/T5 (A/B)   LVDS     6    2.5 V input
rx_data_p[6]  V4   V4/U5 (A/B)   LVDS     6    2.5 V input
rx_data_p[7]  W4   W4/V6 (A/B)   LVDS     6    2.5 V input
rx_data_p[8]  T3   T3/U3 (A/B)   LVDS     6    2.5 V input
rx_data_p[9]  P2   P2/P1 (A/B)   LVDS     6    2.5 V input
rx_data_p[10] V1   V1/U2 (A/B)   LVDS     6    2.5 V input
rx_data_p[11] V3   V3/W1 (A/B)   LVDS     6    2.5 V input
rx_data_p[12] H25  H25/H26 (C/D) LVDS     3    2.5 V input
rx_data_p[13] K24  K24/L24 (C/D) LVDS     3    2.5 V input
rx_data_p[14] K26  K26/L26 (C/D) LVDS     3    2.5 V input
rx_data_p[15] N24  N24/M24 (C/D) LVDS     3    2.5 V input
rx_data_p[16] P21  P21/N23 (C/D) LVDS     3    2.5 V input
rx_data_p[17] R21  R21/T23 (C/D) LVDS     3    2.5 V input
rx_data_p[18] U21  U21/U23 (C/D) LVDS     3    2.5 V input
rx_data_p[19] W22  W22/W21 (C/D) LVDS     3    2.5 V input
rx_data_p[20] R24  R24/P24 (C/D) LVDS     3    2.5 V input
rx_data_p[21] T25  T25/R26 (C/D) LVDS     3    2.5 V input
rx_data_p[22] U26  U26/T26 (C/D) LVDS     3    2.5 V input
rx_data_p[23] W25  W25/W24 (C/D) LVDS     3    2.5 V input
tx_data_p[0]  H24  H24/J24 (A/B) LVDS     3    2.5 V output
tx_data_p[1]  K25  K25/J26 (A/B) LVDS     3    2.5 V output
tx_data_p[2]  L25  L25/M26 (A/B) LVDS     3    2.5 V output
tx_data_p[3]  N26  N26/N25 (A/B) LVDS     3    2.5 V output
tx_data_p[4]  P23  P23/P22 (A/B) LVDS     3    2.5 V output
tx_data_p[5]  R23  R23/T22 (A/B) LVDS     3    2.5 V output
tx_data_p[6]  W23  W23/V21 (A/B) LVDS     3    2.5 V output
tx_data_p[7]  T24  T24/U24 (A/B) LVDS     3    2.5 V output
tx_data_p[8]  P25  P25/P26 (A/B) LVDS     3    2.5 V output
tx_data_p[9]  V26  V26/U25 (A/B) LVDS     3    2.5 V output
tx_data_p[10] V24  V24/W26 (A/B) LVDS     3    2.5 V output
tx_clk_p      V23  V23/U22 (A/B) LVDS     3    2.5 V output
usb_clk       AF25 single-ended  LVCMOS33 4    3.3 V input
usb_data[0]   AA22 single-ended  LVCMOS33 4    3.3 V bidirectional
usb_data[1]   AA23 single-ended  LVCMOS33 4    3.3 V bidirectional
usb_data[2]   AB24 single-ended  LVCMOS33 4    3.3 V bidirectional
usb_data[3]   AA24 single-ended  LVCMOS33 4    3.3 V bidirectional
usb_data[4]   AB25 single-ended  LVCMOS33 4    3.3 V bidirectional
usb_data[5]   AA25 single-ended  LVCMOS33 4    3.3 V bidirectional
usb_data[6]   AE25 single-ended  LVCMOS33 4    3.3 V bidirectional
usb_data[7]   AD25 single-ended  LVCMOS33 4    3.3 V bidirectional
usb_rxf_n     AE26 single-ended  LVCMOS33 4    3.3 V input
usb_txe_n     AD26 single-ended  LVCMOS33 4    3.3 V input
usb_rd_n      AC26 single-ended  LVCMOS33 4    3.3 V output
usb_wr_n      AB26 single-ended  LVCMOS33 4    3.3 V output
usb_oe_n      AA26 single-ended  LVCMOS33 4    3.3 V output
usb_siwu_n    AA1  single-ended  LVCMOS33 8    3.3 V output
============= ==== ============= ======== ==== ===== =============

``tools/check_pins.py`` checks the LPF against this plan and the Trellis device database. It fails unless every port
of the list in the script has exactly one LOCATE and an IO_TYPE, every LVDS port is on the P pin of a pair in its
bank, every output pair is an A/B pair, banks 2, 3, 6 and 7 carry only 2.5 V standards and banks 4 and 8 only
3.3 V, no pin (complement pins included) is used twice, the reference is on ``LLC_GPLL0T_IN``, and the bank-8 pin is
one that only parallel configuration uses. A statement it cannot parse is an error.

Clocks
------

All clocks come from the 40 MHz reference. With CLKOP as the feedback path, an output runs at
f_ref × CLKFB_DIV × CLKOP_DIV / (CLKI_DIV × CLKOx_DIV), and the VCO at f_ref × CLKFB_DIV × CLKOP_DIV / CLKI_DIV. The
VCO must stay between 400 and 800 MHz (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL timing table). The dividers
below are the ones ``ecppll`` computes. The tx PLL runs its VCO at 600 MHz with CLKOP_DIV 3 rather than at 800 MHz,
because 800 MHz is the top of the specified range and 600 MHz gives the same 200 MHz. Every output has zero phase, which
is CPHASE = DIV − 1 and FPHASE = 0. The loop filter attributes are the ``ecppll`` values (ICP_CURRENT 12,
LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2).

======== ===================== ======== ========= ========= ========= ======= ==================================
PLL      Site                  CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV VCO     Outputs
======== ===================== ======== ========= ========= ========= ======= ==================================
left     X2/Y94, lower left    1        6         2         10        480 MHz CLKOP 240 MHz, CLKOS 48 MHz (core)
right rx X124/Y94, lower right 1        6         2         unused    480 MHz CLKOP 240 MHz
tx       X125/Y4, upper right  1        5         3         unused    600 MHz CLKOP 200 MHz
======== ===================== ======== ========= ========= ========= ======= ==================================

The PLL sites are fixed with BEL attributes in ``tpg_clocks``, because 240 and 200 MHz cannot share one VCO and both
right edge clocks need a PLL on the right side. All three PLLs take CLKI from the global copy of the reference. The
reference pad is the dedicated lower-left PLL input, but nextpnr routes the left PLL through the global network too,
since the same net feeds the fabric. That adds insertion delay and some jitter ahead of the PLL, which no interface
depends on, because domains meet only through slot buffers.

Each edge clock is an ECLKSYNCB in its bank, fed by the CLKOP of its PLL, and its CLKDIVF (DIV "2.0") makes the word
clock. nextpnr chose the sites below, and ``flow/io_place.sh`` checks the banks.

============== ================ ================= ================== ========= ==========
Edge clock     Source           ECLKSYNCB         CLKDIVF            ECLK      SCLK
============== ================ ================= ================== ========= ==========
rx left        left CLKOP       bank 6, ECLK0     left, CLKDIV0      240 MHz   120 MHz
rx right       right rx CLKOP   bank 3, ECLK1     right, CLKDIV1     240 MHz   120 MHz
tx             tx CLKOP         bank 3, ECLK0     right, CLKDIV0     200 MHz   100 MHz
============== ================ ================= ================== ========= ==========

The word clocks, the core clock, the reference and ``usb_clk`` go on global nets. The reference and ``usb_clk`` are
not primary clock pins, so both enter the global network through fabric routing.

Gearing start-up
----------------

An IDDRX2F or ODDRX2F counts its word phase on ECLK from the release of its reset, and so does the CLKDIVF. If the
gearing reset is released through fabric routing while the edge clock runs, cells and their divider can start one
ECLK period apart. A receiver then delivers words that straddle the SCLK boundary, and transmit lanes leave two bits
apart from each other and from the forwarded clock. We avoid this by releasing every reset of an edge clock while
that clock is stopped. Note that the reference edges coincide with PLL output edges, so a release timed by the
reference alone would race the edge clock.

One sequencer per edge clock runs on the reference, which has no PLL behind it, and steps as follows.

====================== ================ ============== ============= ============= =============
State                  Length           ECLKSYNCB STOP CLKDIVF RST   Gearing reset Gearing ready
====================== ================ ============== ============= ============= =============
wait for lock          16 cycles locked 0              0             1             0
stop edge clock        4 cycles         1              0             1             0
reset divider          4 cycles         1              1             1             0
release                4 cycles         1              0             0             0
start edge clock       4 cycles         0              0             0             0
ready                  until unlock     0              0             0             1
====================== ================ ============== ============= ============= =============

A cycle is 25 ns, so the gearing is ready 0.8 µs after the synchronised lock. Loss of lock or a high
``*_gearing_restart`` input sends the sequencer back to the first state at once. ECLKSYNCB takes STOP on its own
falling edges, so the edge clock stops and starts without a runt pulse. The gearing reset goes to every IDDRX2F and
ODDRX2F of the edge clock, and gearing ready releases the reset of the word-clock domain. The paths from the
sequencer into the edge and word clocks never change while those clocks run, so they need no routed-delay bound
beyond the 100 ns step.

The tx sequencer leaves the release state only on every second reference cycle, counted from configuration. A
reference cycle holds 2.5 tx word clocks, and CLKDIVF takes its phase from the first edge after the start, so
starting on any reference cycle could bring the word clock back one edge-clock period (5 ns) off after a tx reset.
With the start slot every restart lands on the same edges, and the output keeps its ``D``. This holds only while the
STOP release reaches the tx ECLKSYNCB at the same point of its sampling cycle on every start, so the routed delay of
that path must stay clear of the ECLKSYNCB's falling edge. The flow does not check that delay yet.

Domain resets
-------------

Each domain reset is asserted asynchronously and released by three flops on the domain clock. It is held while any
of its causes is present.

========== ================= ===========================================================================
Reset      Released on       Held by
========== ================= ===========================================================================
ref        ``ref_clk``       power-on reset, ``ref_reset_request``
rx_left    ``rx_left_sclk``  power-on reset, request, left PLL unlocked, rx left gearing not ready
rx_right   ``rx_right_sclk`` power-on reset, request, right rx PLL unlocked, rx right gearing not ready
core       ``core_clk``      power-on reset, request, left PLL unlocked
tx         ``tx_sclk``       power-on reset, tx PLL unlocked, tx gearing not ready (a request restarts the gearing)
host       ``host_clk``      power-on reset, ``host_reset_request``
========== ================= ===========================================================================

The power-on reset (``ref_power_on_reset``) is a counter that the bitstream initialises. It is asserted for the
first 16 reference cycles after configuration and never again. The raw PLL lock asserts the PLL domain resets, so
they also hold while the reference is stopped and the sequencers have no clock. A request input must come from a
flop, because any pulse on it resets the domain. The lock outputs of ``tpg_clocks`` are the raw PLL LOCK signals
and must be synchronised by their reader.

Receive and transmit gearing
----------------------------

``tpg_rx_pins`` passes each pair through a DELAYF and an IDDRX2F. Q0 of the IDDRX2F is the earliest bit, and
``data[4k]`` is the earliest bit of pair k in each word. For example, a pair that receives 1, 1, 0, 1 in that order
gives ``data[4k+3:4k] = 4'b1011``. The word register behind the IDDRX2F and the registers on the delay controls each
add one word clock of latency.

The DELAYF has 128 taps of 25 ps nominal, about 3.2 ns or 1.5 bits at 480 Mb/s (ECP5 and ECP5-5G High-Speed I/O
Interface, FPGA-TN-02035, section on the input and output delay cells). LOADN low loads DEL_VALUE
(``DELAY_TAPS``), a rising edge on MOVE steps one tap, DIRECTION low adds delay and high removes it, and CFLAG
(``delay_limit``) is high at tap 127 moving up or tap 0 moving down. The controls come from the word clock domain.

Bit and word slip are done in fabric, and ALIGNWD is tied low on both IDDRX2F and CLKDIVF. A slip through CLKDIVF
moves the word clock of every pair on that edge clock at once and only by a whole ECLK period (two bits), but each
pair needs its own slip of any number of bits. It would also undo the common word phase that the start-up sequence
sets.

``tpg_tx_pins`` drives each output pair from an ODDRX2F, with D0 sent first, so ``data[4k]`` leaves first on pair
k. The forwarded clock comes from a twelfth ODDRX2F with the fixed word D0 to D3 = 1, 0, 1, 0. Its rising edges
therefore leave with bits 0 and 2 of every word and its falling edges with bits 1 and 3, which makes it edge aligned
to the data at 200 MHz.

Host bridge timing
------------------

The bridge launches its outputs on the rising edge of its clock. The image samples them on the falling edge, half a
period later, and launches its own outputs on the rising edge, where the bridge takes them a full period later. The
clock reaches the image's flip-flops through fabric routing, so each of the image's edges comes ``t_clk`` after the
bridge's. We take the board traces of clock and data as equal, so they cancel. The figures marked assumed are not
measured on this board.

=============================================================== ============ ===================
Figure                                                          Value        Source
=============================================================== ============ ===================
``usb_clk`` period                                              16.67 ns     60 MHz
bridge output valid after its clock (data, RXF#, TXE#)          1 to 7.15 ns assumed
bridge output valid after its OE# falls                         1 to 7.15 ns assumed
bridge input setup before its clock (data, RD#, WR#, OE#)       8 ns         assumed
bridge input hold after its clock                               0 ns         assumed
clock insertion to the image's flip-flops, ``t_clk``            1 to 5 ns    assumed
=============================================================== ============ ===================

The strobes (``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``) leave from flip-flops in their I/O cells. The data and
their output enable leave from fabric flip-flops one cycle before the strobe that makes the bridge take them, so they
have two cycles. The samples are taken by fabric flip-flops on the falling edge. An I/O cell has one clock polarity
for its flip-flops, so a data pin cannot sample on the falling edge and launch on the rising edge from its cell.
nextpnr 0.11.1 also places an input flip-flop on the falling edge in an I/O cell (it sets the cell's clock inversion)
but times it as a rising-edge flip-flop, so the half period from the sample into the image's logic would go
unchecked.

In the table below, ``t_in`` is the delay from a pin to the sampling flip-flop with that flip-flop's setup time,
``t_io`` the delay from an I/O-cell flip-flop to its pin, and ``t_co`` the delay from a fabric flip-flop to a pin.
The input budget is worst at the smallest clock insertion, and the output budgets at the largest.

=========================== ================================================= ============================
Path                        Condition                                         Left for the image
=========================== ================================================= ============================
input setup                 7.15 + ``t_in`` < 8.33 + 1                        ``t_in`` < 2.18 ns
input hold                  16.67 + 1 > 8.33 + 5                              4.33 ns, met for any delay
strobe setup                5 + ``t_io`` < 16.67 − 8                          ``t_io`` < 3.67 ns
data and enable setup       5 + ``t_co`` < 2 × 16.67 − 8                      ``t_co`` < 20.33 ns
output hold                 1 + ``t_io`` > 0                                  met for any delay
first byte after OE#        5 + ``t_io`` + 7.15 + ``t_in`` < 16.67 + 8.33 + 1 ``t_io`` + ``t_in`` < 13.85 ns
=========================== ================================================= ============================

The image keeps its first byte of a burst at the falling edge of the cycle in which ``usb_rd_n`` is first low, one
cycle after ``usb_oe_n`` falls, which gives the last row its full cycle. Each turn of the bus leaves one cycle in
which neither side drives it, so a driver has 16.67 ns to release the bus.

``flow/io_bridge.sh`` places the FIFO module alone on the bridge pins of the LPF and fails unless the three strobes
sit in their I/O cells. On grade 7 (seed 1) nextpnr gives 1.26 ns of routing from the pins to the sampling
flip-flops and 2.77 ns from the launching flip-flops to the data pins and their enables (1.20 and 2.41 ns on
grade 8). Its timing model has no delay for the I/O buffers, so ``t_in`` and ``t_io`` are larger than these by the
buffer delays, which we have no figure for. The input setup is therefore the tight path. Note that ``usb_clk`` enters
through the same kind of input buffer as the data before its own routing to the global network, so the two buffer
delays cancel in that path, and it holds when the clock's routing from its buffer to the flip-flops is longer than
the data's 1.26 ns less 1.18 ns. The flow does not check the pin paths of the whole image or the routed clock
insertion yet.

Floorplan
---------

The receive pins sit in rows 47 to 92 of the left and right edges (column 0 and column 126 of the device grid), and
the transmit pairs share the right edge with the right receivers. Left to itself, the placer spreads the receivers'
120 MHz logic over a full device, and the paths from the pins' gearing cells to the aligners become longer than a
word-clock period. ``flow/floorplan.py`` therefore holds each side's receiver logic, and the framer with the tx
timer, in a rectangle beside its bank before placement:

=============== ===================== ================================================
Region          Grid (x, y)           Logic held there
=============== ===================== ================================================
rx_left         1 to 18, 40 to 94     ``rx[0]``, the left receivers (modules 0 to 3),
                                      and the rx left reset flip-flops
rx_right        108 to 125, 40 to 94  ``rx[1]``, the right receivers (modules 4 to 7),
                                      and the rx right reset flip-flops
tx              100 to 125, 40 to 94  ``framer``, ``tx_timer``, ``tx_pins`` and the tx
                                      reset flip-flops
core_reset      54 to 72, 40 to 60    the core reset flip-flops, in the die's centre
=============== ===================== ================================================

The select between slot data and playback sits in each slot reader after the register of the slot word, and the
input spy's core side takes registered copies of the read, so neither has a region. Only LUT, flip-flop and
distributed-RAM cells are constrained in these regions. Each region has room for about
twice the logic given to it, so the constraint sets where the logic goes without crowding it. The script stops
nextpnr with an error when a region matches no cell, so a renamed instance cannot silently leave a region empty.

The core is laid out in three bands, one for each large unit, so that no two of them share a block-RAM or
multiplier row. The cluster unit takes the upper third with multiplier rows 10 and 34, the lanes (slot readers,
decoders, sorters and stitching) take the middle with multiplier row 58, and the histogram takes the lower third
with block-RAM rows 70 and 82. Only the block RAMs and multipliers are placed by the script. The logic follows them.

Each cluster slot and each decoder gets a DSP block of its own, which holds four multipliers:

========== ================= =============================================
Row        Blocks            Multipliers
========== ================= =============================================
10         0 to 11           cluster slots 0 to 11
34         3 to 6            cluster slots 12 to 15
34         7, 8 and 9        finalizer, merge lanes 0 to 3, merge lanes 4 to 7
58         2 to 9            decoders of lanes 0 to 7
========== ================= =============================================

Left to the placer, a slot's four multipliers landed up to 80 columns and two rows apart. The multipliers are
bound to their sites, because single-site regions left the static placer with an overlap it never cleared.

The 72 block RAMs of the histogram banks are placed as well, because the placer spread each bank's nine over up
to 90 columns and its write data and sweep outputs then crossed the die. Banks 0 to 3 (tile row 0) take block-RAM
row 70 and banks 4 to 7 take row 82, between columns 19 and 107, clear of the receiver regions. Along each row the
sweep RAMs stand in partition-column order, read from the tile origins in ``rtl/tpg_geometry_pkg.sv``, with each
bank's fill RAM in the middle of its own eight columns, so the two banks that cover one partition column sit one
above the other. The four block RAMs of the output slot buffer are bound to row 46 inside the tx region,
because the framer reads them at 100 MHz and the placer once put one of them 50 columns away from it. The eight
input slot buffers are bound to row 70 at the inner edge of their side's receiver region, because each is written
at the rx word rate and the placer put three of them on the far half of the die. The input spy's 21 block RAMs are
bound to row 22, which otherwise holds only the cluster unit's five tables: the banks of modules 0 to 3 (main banks
0 to 3, shared bank 8) and the valid bits from the left edge, those of modules 4 to 7 (main banks 4 to 7, shared
bank 9) from the right edge, each bank's two halves side by side. Rows 70 and 82 are full and row 46 nearly so, a
router2 congestion map of a placement of 91483f0 put the most overused wires along rows 46 and 70 and inside the
receiver regions, and the placer had put the spy's block RAMs there, with the two halves of one bank up to 92
columns apart. The other block RAMs are placed freely. The whole-image runs with this layout are recorded in
``runs/pnr_g8_layout.md``, and those with the spy, reset and input slot constraints in
``runs/pnr_g8_seeds_91483f0.md``.

``flow/pnr.sh`` places with the static placer and this floorplan, then routes the placed netlist with router1
in a run of its own, so that a placement can be routed again without placing it anew. A netlist read with
``--no-pack`` keeps no PLL-derived clock constraint, and nextpnr would then check every PLL clock at its default
of 12 MHz. The route therefore also reads ``constraints/fjord_tpg_routed.lpf``, which puts every global clock net
at its target, and ``tools/pnr_report.py`` fails any routed clock that was checked below the frequency of the
specification's clock table. The committed seed is 5. On the netlist of a28d219 it routed in 110 minutes of
router1 and met every clock, the first of eight seeds to finish (``runs/pnr_g8_routed.md``). Placement stops
after 9,000 s and routing after 36,000 s (``PNR_PLACE_SECONDS``, ``PNR_ROUTE_SECONDS``), and a step stopped there
fails the run, because the static placer's strict legalisation has run on for hours on some seeds.


Simulation models
-----------------

``sim/ecp5/`` holds our own behavioural models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F and ODDRX2F, with the
port and parameter names of the yosys ECP5 cell library. They run in Verilator 5 with ``--timing`` and in Icarus
with ``-g2012``, and they model only what the image uses. A model stops the simulation with ``$fatal`` on a mode it
does not model.

* EHXPLLL measures the CLKI period and places the VCO edges by dividing each phase-detector period, starting again
  from every phase-detector edge, so its outputs never drift from CLKI. It supports CLKOP feedback and zero phase.
  LOCK rises after 32 stable reference cycles (the macro ``ECP5_PLL_LOCK_CYCLES`` changes that) and falls when the
  period moves by more than 1% or two reference periods pass without an edge. ENCLKx inputs are ignored.
* ECLKSYNCB gates ECLKI with STOP taken on two falling edges.
* CLKDIVF supports DIV "2.0". Its first rising edge comes on the first ECLK rising edge after RST is released, and a
  rising edge on ALIGNWD holds it for one ECLK period.
* DELAYF is a transport delay of 25 ps per tap with the tap control described above.
* IDDRX2F samples on both ECLK edges and presents the four bits sampled in one SCLK period after the next SCLK rising
  edge. ODDRX2F takes its word on an SCLK edge and starts sending it on the next SCLK edge, D0 first. Both count
  their word phase from the release of RST, so they reproduce the start-up hazard above.

We could not confirm the pipeline depth of the gearing cells from public documentation, so the latencies above are
the model's own. The receivers find bit and word alignment from the data and must not depend on them.

Checks
------

=========================== ========================================================================================
Command                     What it checks
=========================== ========================================================================================
``tools/check_pins.py``     the LPF against the port list, the package and the bank rules above
``tools/tests/``            ``check_pins.py`` on the LPF and on ten copies, each corrupted at test time in one way
``tb/io/run.sh``            ``tb/io/tpg_io_tb.sv`` in Verilator and Icarus, and once with a wrong expected pattern
``flow/io_place.sh``        synthesis, placement, routing and packing of ``tb/io/tpg_io_place.sv`` with the LPF
=========================== ========================================================================================

The testbench drives a 480 Mb/s PRBS-15 pattern into all 24 receive pairs, with its bits placed from the reference
edges, and loops the eleven tx pairs and the forwarded clock back into a receiver on the tx clocks. It checks the
clock frequencies, every received word after alignment, equal alignment of all pairs of an edge clock, the forwarded
clock against the data, the release of every gearing reset inside a gap of at least 20 ns in its edge clock, the delay
line limit flag, a domain reset alone, a gearing restart and a 2 µs stop of the reference. Run with
``+wrong_expected`` it must fail.

``flow/io_place.sh`` places the full I/O layer with token logic behind it on the LFE5U-85F in CABGA554 (speed grade
8, or ``SPEED=7``). It fails unless the three PLLs, the three edge clocks and every gearing cell land on the sites
above and ecppack accepts the configuration. Note that nextpnr 0.11.1 accepts an LVDS output on a C/D pair, and only
ecppack refuses it.
