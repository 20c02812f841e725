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
Full-size runs are separate targets: `make figures` (model figures over 10,000 crossings), `make pnr` (place and
route, grade 8, seed 1), `make pnr SPEED=7`, `make pnr-seeds` (the committed seed and three others side by side),
`make netlist-smoke` (the clean case on the synthesized netlist), `make fourstate` (start-up in Icarus with unknown
registers), `make model` (Murphi models, needs the `rumur` package) and `make cases` (regenerates the top-level
cases). `make release` runs them all.

## Layout

| folder | content |
| --- | --- |
| `rtl/` | the image; `rtl/files.f` lists it in compile order, `rtl/tables/` holds the default tables |
| `sim/ecp5/` | our own simulation models of the ECP5 clock and I/O cells used |
| `model/tpgmodel/` | bit-exact model, crossing generator, floating-point reference, figures, vector writer |
| `model/tests/`, `tools/tests/` | pytest suites |
| `model/murphi/` | protocol models |
| `tb/` | unit testbenches (`io`, `front`, `histogram`, `cluster`, `rx`) and the top-level testbench (`top`) |
| `tests/cases/` | generated top-level cases, with `generate.sh` |
| `constraints/`, `flow/`, `tools/` | LPF, synthesis and place-and-route scripts, checks |
| `runs/` | records of the runs that decided something |

## Status

Figures below come from commit 6c067cf unless a line names another.

Met:
- Model: 98.09 % of the floating-point clusters found (bar 97 %) and an effective-RMS ratio of 1.017 (bar 1.05) over
  10,000 crossings, with the mix stated in `runs/model_figures.md`.
- The whole main path at full width (24 receivers, 8 lanes, histogram and seeding, 16 slots and merge, framer on
  11 pairs) passes the top-level testbench on all seven short cases: every output word equals the model's, and every
  checked crossing takes 5193 ns from input to output, 20 crossings. A core reset alone, a reference reset alone, and
  a reference reset followed by a core reset, all in mid-traffic, keep the latency and the words.
- Out of context on grade 8, every unit runs a third or more above its clock (`runs/ooc_units.md`).
- Lint is clean (three recorded waivers in `flow/lint.vlt`), the model's 211 unit tests pass, and the protocol models
  pass with their counterexamples reproduced (`doc/protocols.rst`).
- CI plants the three faults of `tests/mutants.csv` (one in the LPF, one in the module sort, one in the seeding) in
  copies of the tree, and each is caught by its check.

Open: see the known issues below.

## Known issues

| issue | reason |
| --- | --- |
| The image does not fit yet with room for the bridge and spies | whole-image packing gives 77,351 LUT cells of 83,640 (92.5 %) after the area re-plan, against 94,980 (113 %) at the first attempt (`runs/pnr_g8_first.md`); the histogram (29,591) and cluster unit (20,274) are still well over their budgets, and the specification's resource table says where the cells go |
| Whole-image timing is not closed on grade 8, and grade 7 has not been run | after the re-plan the image places at 92.5 % (seed 2, static placer), but the placer's estimate misses the rx word clocks (57 and 73 MHz against 120) and the tx word clock (91 against 100), and routing did not finish in the session (`runs/pnr_g8_replan.md`); the full device spreads the receivers away from their pins, so the area has to come down further first |
| Register bus, host bridge, register path of the fast commands and spy buffers are not built | later build step; the bridge pins are driven idle, status and counters cannot be read, and the tables load from `rtl/tables` only |
| Design-review findings R3, R4, R11 and R12 have no RTL test | they belong to the register bus, the bridge and the spies; R3 is covered by the Murphi model only |
| rx and tx resets alone are not in the short top-level run | an rx reset needs expected lines for every valid mask of four modules, which the vector writer does not yet write; a tx reset of 100 ns lost no frame, which the testbench's expectation requires, and moved the output by one edge-clock period (5 ns, still 20 crossings) |
| Receivers do not track drift actively | one sampler cannot find an eye edge without corrupting a frame; the receivers take 0.5 ns of drift from the lock point and retrain beyond it (specification, Input frame) |
| The four-state Icarus run and the netlist smoke test are not set up | Icarus 13 cannot read unpacked-array localparams and some `automatic` constructs used in the histogram, the geometry package and the receivers |
| The routed delay of the clock-domain crossings is not checked | the specification lists every crossing with its bound, but no routed design exists yet to read the delays from |
| The cluster unit's out-of-context Fmax after moving its queues to block RAM was not measured | its routing did not finish within the time given to it; before the change it met 90.6 MHz |
| First lock can exceed the 400 crossings that the short cases leave | first lock took up to 488 crossings in the receiver testbench; the committed cases lock in time, but another generator seed or phase could fail the first checked crossings |
| The model's margins are thin on harder mixes | with busy crossings only the efficiency was 94.6 % and the resolution ratio 1.086 (cap of 4, 2,000 crossings); the bars are met on the stated mix |
