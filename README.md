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
| `doc/area_replan.rst` | area re-plan of the histogram, seeding and cluster units |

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
registers), `make powerup-seeds` (the power-up run on seeds 1 to 20), `make coverage` (line coverage of the RTL by the short top-level run, bar 90 %), `make model` (Murphi
models, needs the `rumur` package), `make rx-seeds` (the receiver testbench over its seed sweeps, with the drift
allowance), `make cases` (regenerates the top-level cases) and `make readback-time` (the spy windows' answer times
and the input spy's read-back time at the bridge pins). `make release` runs the test command, the figures,
the netlist, four-state and coverage checks, and `make pnr-seeds` on grade 8 and grade 7.

## Layout

| folder | content |
| --- | --- |
| `rtl/` | the image; `rtl/files.f` lists it in compile order, `rtl/tables/` holds the default tables |
| `sim/ecp5/` | our own simulation models of the ECP5 clock, I/O and block RAM cells used |
| `model/tpgmodel/` | bit-exact model, crossing generator, floating-point reference, figures, vector and host-case writers |
| `host/fjord_host/` | host-side Python package: register map read from `doc/interface.rst`, packets, client |
| `model/tests/`, `tools/tests/`, `host/tests/` | pytest suites |
| `model/murphi/` | protocol models |
| `tb/` | unit testbenches (`io`, `front`, `framer`, `histogram`, `cluster`, `rx`, `rxcounters`, `host`, `spy`), the fabric cell models (`netlist`), the four-state run (`fourstate`) and the top-level testbench (`top`) |
| `tests/cases/` | generated top-level cases, with `generate.sh` |
| `constraints/`, `flow/`, `tools/` | LPF, synthesis and place-and-route scripts, checks |
| `runs/` | records of the runs that decided something |

## Status

Figures below come from commit 2e7d556 unless a line names another; this text is of commit 0399b77 and its run records. The RTL has changed since in the rx register
block's retrain decode (bb609fa), in the mends of power-up state, crossing numbers across a crossing zero, the
seed threshold inside a sweep, counter clears by table entry writes, the spy re-arm and the spy freeze before the
first crossing start (up to 0fac2fb), in the registered slot and spy reads and rx counter increment (a9431a9,
ad7ff50), and in the spies' whole output frames and requests kept through a core reset (9bc3197), and not after it. The test command passes on main. The netlists of these sources were placed and routed
in three attempts (the floorplan of 91483f0, the input spy's block RAMs on row 22 in 3229182, and the registered
reads of ad7ff50) and once more on 9bc3197 (`runs/pnr_seeds_9bc3197.md`), and no route finished, so every routed figure below is of an older netlist and the release
checks fail on the current one (known issues).

Met:
- Model: 98.09 % of the floating-point clusters found (bar 97 %) and an effective-RMS ratio of 1.017 (bar 1.05) over
  10,000 crossings, with the mix stated in `runs/model_figures.md` (commit 429b972, model unchanged since 6c067cf).
  The ordinary and seam crossings meet both bars alone, and the busy crossings do not (known issues).
- The whole image, with the register bus, host bridge and spies, passes the top-level testbench on all short cases
  (44 runs in `make top-short`, commit 0399b77): every output word equals the model's, and every checked crossing takes 5193 ns from
  input to output, 20 crossings. Checking starts once every module is in lock, and a case fails if the modules are
  not in lock by crossing 600.
- Each domain reset alone in mid-traffic (reference, rx left, rx right, core, tx, host) and a reference reset
  followed by a core reset keep the latency and the words; after an rx reset only that side's modules are invalid,
  over one run of crossings each, and the first frame after every reset is checked (`tb/top/short.sh`).
- Power-up from seeded flip-flops and RAM contents (`make top-powerup`, seeds 2, 6 and 12 in CI, and `make
  powerup-seeds`, seeds 1 to 20, all passing on 9bc3197): every counter and register and the 768 table entries of
  version 1 read as after configuration, and 2,000 crossings match the model word for word. The cluster unit
  started from seeded contents with its reset held for three clocks, and the rx link counters read through their
  power-on clear, pass their unit runs, and the output slot buffer is never written while the core reset is
  asserted (`runs/powerup_seeds.md`).
- Crossing numbers across a crossing zero (also after a core reset), a seed threshold written inside a sweep, table
  entry writes beside the core counters, the spy re-armed within a crossing, a spy freeze asked for during
  the table load or just after a core reset, whole output spy frames at a freeze and across re-arms at every clock
  of a crossing in busy traffic, and register freeze and playback requests written while the core is held in reset
  (`top_spy_frames`, `top_spy_reset_requests`, `tb/spy`) each have a top-level case or unit run that failed on the sources
  before its mend and passes now (`doc/verification.rst`).
- `flow/pnr_seeds.sh` fails a seed on a non-zero exit of `flow/pnr.sh` or a missing bitstream, `flow/pnr.sh`
  stamps only a passing run, the route times `usb_clk` at its 60 MHz as a required clock, and a placement or
  route that runs past its time limit fails the run (`tools/tests/test_release_flow.py`, 23 tests, in CI).
- Host access through the bridge pins, with the bridge clock drifting against the reference and the host stalling
  both FIFO directions: every register class read and written; an access to each domain while it is held in reset
  answered status 1 and never carried out, and a sweep of accesses across the end of each reset refused and then
  carried out in full; a core reset swept across a table write in flight (a write answered 0 is done, a write
  answered 1 never); the reference stopped; a table update in mid-traffic with the first crossing on the new
  version checked word for word against the model and a write after the commit refused; spy freezes by lost link
  and by fast command read back against the model; a playback checked word for word (`doc/verification.rst`, Host
  traffic). The bridge testbench (`make unit-host`) covers every packet and status code, stalls, drift, target
  resets before, during and after a transfer, and capture and launch at both ends of the pin plan's delays.
- The receiver testbench reaches the retrain paths (link reset and retrain request while a module trains, a missed
  marker at deskew, a failed check frame), and the two scan points that failed inside the eye were found to sample
  a CRC bit, not the header bit (`runs/rx_retrain.md`, `runs/rx_scan_points.md`).
- The synthesized netlist passes the clean case word for word at the RTL's latency from crossing 600 on
  (`make netlist-smoke`, with our own models of every fabric cell, RTL of 9bc3197), and the start-up in Icarus
  shows no unknown value on 64 control signals and the output pins after their domain's reset, with every RAM but
  the input and output slot buffers starting unknown (`make fourstate`, RTL of 9bc3197).
- The whole image of a28d219 routes on grade 8 with the committed seed 5, the route weighing every arc against its
  clock's target, and meets every clock: core 72.25 MHz (48), rx word 134.54 and 125.87 MHz (120), tx word 121.77
  MHz (100), reference 145.24 MHz (40), no hold violation, every clock-domain crossing within its bound, and the
  configuration packs (`runs/pnr_g8_routed.md`). The netlist of 72df23c routed on seeds 5 and 8 and meets every
  clock. The netlist of 3a59961, the last before this round of work, routed through `flow/pnr_seeds.sh` on seeds 1
  and 2, which had never finished before, in 203 and 206 minutes, and meets every clock with the targets in the
  route run: core 78.19 and 79.18 MHz, rx word 121.79 and 129.35 / 127.89 and 126.47 MHz, tx word 114.69 and
  121.23 MHz, no hold violation, every crossing within its bound, and the configuration packs
  (`runs/pnr_g8_seeds_3a59961.md`). The committed seed 5 of that netlist did not finish (known issues).
- `tools/cdc_report.py` checks the routed delay of every clock-domain crossing against the specification's bounds,
  now with the classes of the register bus, reset requests and spies, and fails on an unlisted crossing.
  `tools/pnr_report.py` fails a routed clock checked below its specified frequency.
- Out of context on grade 7, every unit changed for grade 7 runs a third above its clock: a receiver side at 169.1
  MHz (160, ad7ff50), the framer with its slot buffer at 163.88 MHz (133), the histogram with the tournament ranking
  at 71.63 MHz (64), the spies at 150.2 MHz (64) on the core side and 106.7 MHz (80) on the host side (9bc3197), and
  the bridge and bus modules at 129.8 MHz or more (80) (`runs/ooc_units.md`, `runs/ooc_g7_paths.md`, `runs/ooc_histogram_tournament.md`).
- The whole image packs to 73,091 of 83,640 LUT cells (87.4 %), 50,759 flip-flops (60.7 %), 157 of 208 block RAMs
  and 108 of 156 multipliers (`make pack` on 9bc3197, `runs/pnr_seeds_9bc3197.md`). The histogram's ranking by two tournament engines took that unit from 20,580 to
  18,012 LUT cells out of context with every output bit unchanged, and the register bus, bridge and spies take
  2,829 LUT cells and 29 block RAMs (`doc/specification.rst`, Resources).
- Lint is clean (five recorded waivers in `flow/lint.vlt`), the model's, host package's and tools' unit tests pass
  (`make model-test`), and the protocol models pass with their counterexamples reproduced, the register transfer now
  with the bridge's reset flag (`doc/protocols.rst`).
- The short top-level run covers 97.80 % of the RTL's lines (2,846 of 2,910 Verilator line points, bar 90 %) over
  its 29 passing runs (`make coverage` on 81104fe, `runs/coverage.md`).
- CI plants the faults of `tests/mutants.csv` (in the LPF, the module sort, the seeding, the bridge pins, the bus
  master and the aligner's header compare) in copies of the tree, and each is caught by its check; rows whose line
  has gone stay listed.
- A frame whose header differs from the crossing number in bits 12 to 15 only is a header mismatch of its own
  crossing, counted, with the module in lock and the frames either side written (`top_header_mismatch`). With the
  aligner's header compare taken one clock early (row 9 of `tests/mutants.csv`), which passed every other check in
  CI, the case fails at crossings 608, 609, 611 and 612 (`runs/header_mismatch.md`).

Open: see the known issues below.

## Known issues

| issue | reason |
| --- | --- |
| The image fills 87.5 % of the LUT cells, and routing is slow and depends on the seed | the histogram and cluster unit take 17,670 and 22,788 LUT cells against the customer's 6,000 and 14,100. The area re-plan (`doc/area_replan.rst`) reaches about 76 % of the LUT cells on its own estimates with all four of its steps, not the 75 % aimed at, and only its first step (the tournament ranking) is built; steps 2 to 4 (coarse seed-bin energy, 10-bit coarse bins, slot moments in ALU54B blocks) are not. With all steps the image would still be about 15 % over the customer's figure of about 51,000 LUTs. Of the four seeds of `make pnr-seeds` on the netlist of 3a59961 (85 % of the LUT cells), seeds 1 and 2 routed in about 205 minutes, seed 3 stalled with 68,269 arcs queued, and the committed seed 5 still had 20,094 queued when it was stopped after 232 minutes, so the release rule (the committed seed and one other) is not met on that netlist; on the netlist of 72df23c seed 5 had routed in 163 minutes (`runs/pnr_g8_seeds_3a59961.md`) |
| The current sources do not route, and the release checks fail on them | on 9bc3197 `flow/pnr_seeds.sh` gives 0 of 4 seeds on grade 8 and on grade 7: of sixteen placements nine stayed in strict legalisation until the 3,600 s limit, and every one of the seven routes reached its limit, the best with 51,797 arcs queued (grade 7, seed 2) and 92,554 (grade 8, seed 7) after 260 and 210 minutes (`runs/pnr_seeds_9bc3197.md`). Before that, three attempts were placed and routed on grade 8 with router1: floorplan regions for the spy control, the domain reset flip-flops and the input slot buffers (91483f0, seven seeds, `runs/pnr_g8_seeds_91483f0.md`), the input spy's block RAMs on the empty block-RAM row 22 (3229182, five seeds), and registered slot and spy reads with a pipelined rx counter increment (ad7ff50, ten seeds, `runs/pnr_g8_seeds_ad7ff50.md`). No route finished: the best of 91483f0, seed 2, still had 73,847 of about 322,000 arcs queued after 218 minutes, and on ad7ff50 the best, seed 4, had 71,699 queued after 224 minutes, and seeds 6, 2 and 10 had 93,210 to 114,439 queued after 188 to 226 minutes when they were stopped. router2 diverged on three placements (overuse down to 63,000 to 69,000 and rising). The limit is the fill: the image takes 87.5 % of the LUT cells (73,192), the receiver regions are as full as the rest of the die (about 90 %), the overuse gathers along block-RAM rows 46 and 70 and in the receiver regions, and the static placer's strict legalisation did not finish on 10 of 21 placement runs of 3229182 and ad7ff50, among them the committed seed 5 of ad7ff50 (the heap placer found no site for an rx flip-flop). The netlist of 3a59961 (85 %, without the register bus, bridge and spies, 610,000 of wire against 780,000) routed on two of four seeds in about 205 minutes. In the placer's estimate the ad7ff50 placements reach the core clock on four of five seeds (45.71 to 59.27 MHz against 48), the bridge clock on three (40.33 to 71.38 against 60) and rx right on one (103.40 to 123.90 against 120); seed 10 misses rx right alone (113.75). The paths left are the crossing start through the spy control's freeze and capture decisions, the rx register block's wait on the counter's visit index, and an aligner's flag across its region; none is registered yet. No grade-7 route of any netlist with the register bus has finished |
| Grade 7 has not been routed with the grade-7 paths in | the first grade-7 route (seed 1, netlist of a28d219, routed without the derived targets) missed both rx word clocks (116.09 and 106.02 MHz) on the aligner's CRC check. That check, the pair search and the tx slot-buffer read are now pipelined and run a third above their clocks out of context on grade 7, but a whole-image grade-7 placement of the pipelined sources still estimates the rx word clocks at 113.05 and 114.31 MHz, limited by the rx domain reset driven from one flip-flop far from the pairs and by an aligner flip-flop placed away from its logic (`runs/ooc_g7_paths.md`). A grade-7 route with the targets in the route run was started on the netlist of 3a59961 and stopped, stalled, after 142 minutes with 122,826 arcs queued (`runs/pnr_g8_seeds_3a59961.md`). On ad7ff50 a grade-7 placement (seed 6) estimates the core at 38.16 MHz and the rx word clocks at 105.01 and 113.47 MHz, and four other grade-7 seeds did not leave strict legalisation (`runs/pnr_g8_seeds_ad7ff50.md`); the rx counter increment now has a clock of its own, and a receiver side runs at 169.1 MHz out of context on grade 7 |
| The phase drift that the receivers hold is 77 ps, not 0.5 ns | the receivers do not track the phase after lock, and the centring sets the sampling margin no more finely than one scan step plus the points past an edge that pass by chance. In the receiver testbench every one of 68 seeds took 77 ps of drift either way after lock without an error, but only 2 took 0.5 ns, so `make rx-seeds` fails (specification, Input frame, Phase drift; `runs/rx_drift.md`). A centring that finds each edge to a tap during training is proposed, not built (`runs/rx_centring_proposal.md`) |
| Busy crossings miss both model bars | the 1,944 crossings of 17 to 24 showers in the figure run give 96.24 % (bar 97 %) and a resolution ratio of 1.081 (bar 1.05), so `make figures` fails. The module sort's twelve cells per module, which the requirements fix, is the limit: with all 48 kept the same crossings give 99.59 % and 1.009 (`runs/model_figures.md`) |
| The bridge's routed pin timing is not checked | R4's capture and launch are simulated at both ends of the pin plan's delays (`tb/host`, top-level host cases), but the routed insertion delay of `usb_clk` and the I/O buffer delays, which nextpnr does not model, are not checked on any seed; the budget in `doc/pins.rst` argues that the clock and data input buffers cancel |
| Spy read-back is slow and read only in part by the tests | the bridge writes one byte per two clocks, and a block read of the input window moves one byte every 4.26 clocks (1,024 words in 291.4 µs), so the input spy's 128 crossings take about 4.7 ms (`make readback-time` on 9bc3197, `runs/spy_readback.md`); the top-level cases read entries around the newest crossing only |
| Power-up rests on a running bridge clock and on configured block RAM | the RTL's own resets set every register that can write, count or request before the power-on reset has cleared it (`runs/powerup_seeds.md`), with these exceptions. The host-domain flip-flops, among them the spies' `armed` bit, are reset on `usb_clk` edges, so until the bridge clock runs they hold whatever the device gives them at configuration (the FPGA sets them to their reset values; silicon would not). The default tables are loaded from block RAM that configuration fills, and the slot buffers' tag checks rely on block RAM that configuration zeroes. `PAIR_SETTING` shows the previous or arbitrary tap for about 30 rx clocks after every rx reset. The top-level power-up run gives every domain about 30 reset edges, because the PLL model runs before lock, so a reset of only the three release edges is checked in the unit runs alone |
| An output spy entry whose frame a core reset cuts holds parts of two frames | the output slot writer stops at the core reset in the middle of the frame, and the spy keeps the entries written before it beside older ones (specification, Spy buffers, Capture); no test reaches this |
| The clock at which the aligner takes its header compare is not checked at the ports | a compare one clock early or late gives the same tag for every header that matches its own crossing; only a header one crossing off whose compare meets the rx domain's crossing start between the two clocks tells them apart, and no case places one there (`runs/header_mismatch.md`) |
| Hold is checked without clock skew | nextpnr gives the ECP5 global clock nets no delay, so its hold check on the routed image leaves skew out |
| The STOP path of the tx edge clock cannot be checked from nextpnr's report | the fixed tx restart depends on its routed delay staying clear of the ECLKSYNCB's sampling edge (`doc/pins.rst`, Gearing start-up), but nextpnr has no timing model for that edge and reports no clock insertion delay; the crossing check prints the path as not checked |
| A phase move of the crossing-zero command by an odd number of reference cycles moves the output by 5 ns | the tx word clock lines up with the reference only every second cycle; the output stays within the 160 to 240 ns window of ``D`` and 20 crossings, and a reset never moves it |
| Lock times are measured, not bounded | in the receiver testbench over 48 seeds a first lock took up to 481 crossings and a relock up to 432 (specification, Retrain time). The top-level testbench starts checking once every module is in lock and fails a case that is not in lock by crossing 600, or not back within 600 crossings of a fault |
| Line coverage counts Verilator line points only | plain continuous assignments, declarations and instances carry no line point; the unit testbenches (which reach the receivers' retrain paths) are not merged into the figure, and toggle and branch coverage are not measured |
