# fjord-tpg

FPGA prototype of the stage-1 clustering partition of a calorimeter trigger ASIC: eight silicon modules in, up to
sixteen clusters out every 250 ns crossing, at a fixed latency of 20 crossings, on an LFE5U-85F in CABGA554. The RTL
is SystemVerilog written as it would go to silicon, and a bit-exact Python model is the reference for every output bit.

| document | content |
| --- | --- |
| `doc/specification.rst` | formats, rules, latency budget, clocks, resets, clock-domain crossings, resources |
| `doc/interface.rst` | ports, host packets, register map, outcomes where requests meet |
| `doc/pins.rst` | pin and bank plan, clock plan and gearing start-up |
| `doc/design_review.rst` | review findings with their fixes and covers |
| `doc/verification.rst` | test levels and top-level cases |
| `doc/protocols.rst` | model checking of the register transfer and the table versions |

## Test command

```
make -j6 test
```

It lints the RTL, runs the model's unit tests, the unit testbenches and the top-level testbench on the short cases,
synthesizes the whole image with yosys and packs it with nextpnr-ecp5. `.ci/run` installs what it needs and calls it.
Every stage and script writes under `build/`, or under the folder given as `BUILD` (`make -j6 test BUILD=/tmp/tpg`).
Full-size runs are separate targets: `make figures` (model figures over 10,000 crossings), `make pnr` (place and
route, grade 8, seed 5), `make pnr SPEED=7`, `make pnr-seeds` (the committed seed and three others side by side),
`make netlist-smoke` (the clean case on the synthesized netlist), `make fourstate` (start-up in Icarus with unknown
registers), `make coverage` (line coverage of the RTL by the short top-level run, bar 90 %), `make model` (Murphi
models, needs the `rumur` package) and `make cases` (regenerates the top-level cases). `make release` runs them all.

## Layout

| folder | content |
| --- | --- |
| `rtl/` | the image; `rtl/files.f` lists it in compile order, `rtl/tables/` holds the default tables |
| `sim/ecp5/` | our own simulation models of the ECP5 clock and I/O cells used |
| `model/tpgmodel/` | bit-exact model, crossing generator, floating-point reference, figures, vector writer |
| `model/tests/`, `tools/tests/` | pytest suites |
| `model/murphi/` | protocol models |
| `tb/` | unit testbenches (`io`, `front`, `framer`, `histogram`, `cluster`, `rx`), the fabric cell models (`netlist`), the four-state run (`fourstate`) and the top-level testbench (`top`) |
| `tests/cases/` | generated top-level cases, with `generate.sh` |
| `constraints/`, `flow/`, `tools/` | LPF, synthesis and place-and-route scripts, checks |
| `runs/` | records of the runs that decided something |

## Status

Figures below come from commit b06f5a4 unless a line names another.

Met:
- Model: 98.09 % of the floating-point clusters found (bar 97 %) and an effective-RMS ratio of 1.017 (bar 1.05) over
  10,000 crossings, with the mix stated in `runs/model_figures.md` (commit 429b972, model unchanged since 6c067cf).
  The ordinary and seam crossings meet both bars alone, and the busy crossings do not (known issues).
- The whole main path at full width (24 receivers, 8 lanes, histogram and seeding, 16 slots and merge, framer on
  11 pairs) passes the top-level testbench on all short cases: every output word equals the model's, and every
  checked crossing takes 5193 ns from input to output, 20 crossings. Checking starts once every module is in lock,
  and a case fails if the modules are not in lock by crossing 600.
- Each domain reset alone in mid-traffic (reference, rx left, rx right, core, tx) and a reference reset followed by
  a core reset keep the latency and the words; after an rx reset only that side's modules are invalid, over one run
  of crossings each, and the first frame after every reset is checked (`tb/top/short.sh`).
- The synthesized netlist passes the clean case word for word at the RTL's latency from crossing 600 on, since the
  netlist keeps no lock flags (`make netlist-smoke`, with our own models of every fabric cell), and the start-up in Icarus shows no unknown value on 64 control signals and the
  output pins after their domain's reset, with every RAM but the input and output slot buffers starting unknown
  (`make fourstate`).
- The whole image routes on grade 8 with the committed seed 5, the route weighing every arc against its clock's
  target, and meets every clock: core 72.25 MHz (48), rx word 134.54 and 125.87 MHz (120), tx word 121.77 MHz
  (100), reference 145.24 MHz (40). nextpnr reports no hold violation, every clock-domain crossing passes its bound
  in `tools/cdc_report.py`, and ecppack packs the configuration. Router1 took 110 minutes. Seeds 5, 7 and 8 also
  routed without the derived targets and meet every clock in a sign-off with them, the rx left word clock of seed 8
  by 0.1 ns (`runs/pnr_g8_routed.md`, netlist of a28d219).
- `tools/cdc_report.py` checks the routed delay of every clock-domain crossing against the specification's bounds
  and fails on an unlisted crossing; its tests route a small two-clock design and show each bad input failing.
  `tools/pnr_report.py` fails a routed clock checked below its specified frequency.
- Out of context on grade 8, every unit runs a third or more above its clock: the histogram at 78.70 MHz, the
  cluster unit at 92.09 MHz and one module sorter at 102.99 MHz against 64 MHz (`runs/ooc_units.md`, commit
  0269436).
- The whole image packs to 70,989 of 83,640 LUT cells (84 %), 43,250 flip-flops (51 %), 128 of 208 block RAMs and
  108 of 156 multipliers. It places on grade 8 in three bands (cluster unit, lanes, histogram) with the receivers
  and the transmitter beside their banks (`doc/pins.rst`, Floorplan).
- Lint is clean (three recorded waivers in `flow/lint.vlt`), the model's and tools' 238 unit tests pass, and the
  protocol models pass with their counterexamples reproduced (`doc/protocols.rst`).
- The short top-level run covers 97.27 % of the RTL's lines (1780 of 1830 Verilator line points, bar 90 %) over its
  13 passing runs (`make coverage`, `runs/coverage.md`).
- CI plants the faults of `tests/mutants.csv` (one in the LPF, one in the module sort, one in the seeding) in copies
  of the tree, and each is caught by its check.

Open: see the known issues below.

## Known issues

| issue | reason |
| --- | --- |
| Routing the whole image is slow and depends on the seed | with 85 % of the LUT cells in use, router1 needs one to several hours, and of eight seeds on the three-band floorplan seeds 5, 7 and 8 finished (102 to 119 minutes) while the other five still had 24,000 to 142,000 arcs of 306,452 queued after 107 to 127 minutes (`runs/pnr_g8_routed.md`). Seeds 1, 2 and 3, the other three of `make pnr-seeds`, were among those. About three quarters of the two-tile wires are in use across the die. The histogram and cluster unit are 20,432 and 22,807 LUT cells against the plan's 12,000 and 14,100, and the histogram's ranking carries twice its share of the congestion and the core's critical path |
| Hold is checked without clock skew | nextpnr gives the ECP5 global clock nets no delay, so its hold check on the routed image leaves skew out |
| The latest RTL has not been placed and routed | the routed figures come from the netlist of a28d219. The netlist of 72df23c (the pair search's retry taps) routed on seed 8 in 104 minutes and on the committed seed 5 in 163 minutes, and both meet every clock in the sign-off (core 79.85 and 80.41 MHz). The centring rule of 2521fb9 (about 5 LUTs) has not been through place and route. `flow/pnr.sh` with the targets in its route run was run as its nextpnr command on an equal placement, and end to end only in its earlier form, which routed without the targets and signed off afterwards (`runs/pnr_g8_routed.md`) |
| Grade 7 misses on the receivers' word clocks | the first grade-7 route (seed 1, netlist of a28d219, routed in 207 minutes without the derived targets) reaches rx left 116.09 and rx right 106.02 MHz against 120 MHz, on the aligner's CRC check with three quarters of the path in routing; tx word passes by 0.03 ns (100.28 MHz) and the core has room (70.47 MHz). A timing-driven grade-7 route has not been run (`runs/pnr_g7_first.md`) |
| Register bus, host bridge, register path of the fast commands and spy buffers are not built | later build step; the bridge pins are driven idle, status and counters cannot be read, and the tables load from `rtl/tables` only |
| R4 has no routed check, and R12 is read back only in part | R3 and the simulated capture and launch of R4 are covered by the bridge testbench (`tb/host`) and the top-level host cases, but the routed insertion delay of `usb_clk` is not checked on any seed; the top-level spy cases read back entries around the newest one, because a whole spy takes about 4 ms of bridge time |
| Two top-level cases fail | `write_interrupted`: a table write answered with status 1 during a core reset was carried out; `clock_stopped`: `CLOCK_STATUS` bit 8 reads 0 while the reference is absent (`doc/verification.rst`, Host traffic) |
| Receivers do not track drift actively | one sampler cannot find an eye edge without corrupting a frame; the receivers take 0.5 ns of drift from the lock point and retrain beyond it (specification, Input frame) |
| The STOP path of the tx edge clock cannot be checked from nextpnr's report | the fixed tx restart depends on its routed delay staying clear of the ECLKSYNCB's sampling edge (`doc/pins.rst`, Gearing start-up), but nextpnr has no timing model for that edge and reports no clock insertion delay; the crossing check prints the path as not checked |
| A phase move of the crossing-zero command by an odd number of reference cycles moves the output by 5 ns | the tx word clock lines up with the reference only every second cycle; the output stays within the 160 to 240 ns window of ``D`` and 20 crossings, and a reset never moves it |
| Lock times are measured, not bounded | in the receiver testbench over 48 seeds a first lock took up to 476 crossings and a relock up to 432 (specification, Retrain time, `tb/rx/lock_times.py`). The top-level testbench starts checking once every module is in lock and fails a case that is not in lock by crossing 600, or not back within 600 crossings of a fault |
| The centring does not keep the whole drift allowance | the centring finds each edge of the eye only to within a scan step (200 ps) and the taps past it that pass their four crossings by chance, so it cannot hold the sampling point within 0.1 ns of the centre that the drift allowance of the specification (Input frame, Phase drift) needs. A cut run is set 32 taps inside its far edge, and the receiver testbench checks that every pair locks outside the reach of its jitter (smallest margin 22 ps over 68 seeds), but 31 % of the pairs lock less than 500 ps inside their passing range (specification, Centring) |
| The receiver's retrain paths are not simulated | 11 lines of `tpg_rx_module.sv` (a link reset or retrain request while a module trains, a missed marker at deskew, a failed check frame) are reached by no testbench, unit or top level; the coverage bar is met without them (`runs/coverage.md`) |
| Line coverage counts Verilator's line points only | plain continuous assignments, declarations and instances carry no line point, so about 1,830 of the 6,041 lines of `rtl/` are measured; the unit testbenches are not merged into the figure, and toggle and branch coverage are not measured |
| Busy crossings miss both model bars | the 1,944 crossings of 17 to 24 showers in the figure run give 96.24 % (bar 97 %) and a resolution ratio of 1.081 (bar 1.05), so `make figures` fails. The module sort's twelve cells per module, which the requirements fix, is the limit: with all 48 kept the same crossings give 99.59 % and 1.009 (`runs/model_figures.md`) |
