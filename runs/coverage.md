# Line coverage of the RTL by the top-level testbench

The release criteria ask that the testbench covers 90 % of the RTL's lines. `make coverage` measures it on the
top-level testbench alone. `tb/top/run.sh` builds a second model with Verilator's `--coverage-line` when
`COVERAGE_DIR` is set, and keeps the data of every run that passes. `tb/top/coverage.sh` runs the short run of
`tb/top/short.sh` on that model with all five single-domain resets, merges the data with `verilator_coverage`,
annotates the sources and hands the lcov file to `tools/line_coverage.py`, which writes the per-file table and fails
below 90 %. A line counts as covered when its count in the merged lcov file is above zero. Only the files of
`rtl/files.f` are counted, so the testbench and the `sim/ecp5` models are left out.

Thirteen runs leave data: the seven cases, five resets and the reference reset followed by a core reset. The
corrupted expectation and the lock bound at crossing 150 must fail, so they add nothing. From a clean build the
target took 4 min 25 s with Verilator 5.046, of which the coverage model took about 3.3 min to build on two jobs,
and 1 min 23 s once the model was built. A run is about as fast as without coverage (the clean case ran 624
crossings in 4.0 s).

```
coverage: 13 runs with data
line coverage 97.26 % (1777 of 1827 lines over 13 runs) meets the bar of 90 %
line_coverage: build/coverage/truncated/top_busy.ZrdMtr.dat and build/coverage/truncated/top_busy-reset.1zOfiG.dat differ in 1094 points, so one of them is incomplete or from another build
coverage: the truncated run was refused
```

## Result

| file | covered | lines | % |
| --- | ---: | ---: | ---: |
| `rtl/tpg_clocks.sv` | 69 | 69 | 100.0 |
| `rtl/tpg_rx_pins.sv` | 7 | 7 | 100.0 |
| `rtl/tpg_timing.sv` | 64 | 77 | 83.1 |
| `rtl/tpg_crossing_timer.sv` | 34 | 34 | 100.0 |
| `rtl/tpg_rx_pair.sv` | 51 | 51 | 100.0 |
| `rtl/tpg_rx_search.sv` | 172 | 172 | 100.0 |
| `rtl/tpg_rx_counters.sv` | 14 | 19 | 73.7 |
| `rtl/tpg_rx_module.sv` | 151 | 162 | 93.2 |
| `rtl/tpg_input_slots.sv` | 6 | 6 | 100.0 |
| `rtl/tpg_slot_reader.sv` | 71 | 71 | 100.0 |
| `rtl/tpg_decode.sv` | 55 | 57 | 96.5 |
| `rtl/tpg_sort12.sv` | 100 | 100 | 100.0 |
| `rtl/tpg_stitch.sv` | 39 | 39 | 100.0 |
| `rtl/tpg_tables.sv` | 80 | 92 | 87.0 |
| `rtl/tpg_histogram_bank.sv` | 65 | 65 | 100.0 |
| `rtl/tpg_histogram_maxima.sv` | 148 | 148 | 100.0 |
| `rtl/tpg_histogram_rank.sv` | 135 | 135 | 100.0 |
| `rtl/tpg_histogram.sv` | 52 | 57 | 91.2 |
| `rtl/tpg_cluster_recip.sv` | 9 | 9 | 100.0 |
| `rtl/tpg_cluster_delay.sv` | 11 | 11 | 100.0 |
| `rtl/tpg_cluster_lane.sv` | 44 | 44 | 100.0 |
| `rtl/tpg_cluster_slot.sv` | 104 | 105 | 99.0 |
| `rtl/tpg_cluster_final.sv` | 69 | 69 | 100.0 |
| `rtl/tpg_cluster.sv` | 85 | 86 | 98.8 |
| `rtl/tpg_core_carry.sv` | 11 | 11 | 100.0 |
| `rtl/tpg_core.sv` | 39 | 39 | 100.0 |
| `rtl/tpg_output_slots.sv` | 6 | 6 | 100.0 |
| `rtl/tpg_framer.sv` | 79 | 79 | 100.0 |
| `rtl/fjord_tpg_top.sv` | 7 | 7 | 100.0 |
| total | 1777 | 1827 | 97.26 |

The three packages, `tpg_rx_links.sv`, `tpg_rx_side.sv` and `tpg_tx_pins.sv` hold no line points and are listed
in the script's table with 0 of 0. The clean case alone reaches 1776 lines, and the other twelve runs add one line
of `tpg_rx_search.sv`.

Note what Verilator counts as a line. Statements of procedural blocks and functions are line points, and so are
continuous assignments with a conditional operator. Plain continuous assignments, declarations and instances are
not, so 1827 of the 6041 lines in `rtl/` are counted. The summary line that `verilator_coverage --annotate` prints
(2398 of 2711 points, 88 %) counts branch arms and the testbench and models as well, and is not this figure.

## Uncovered lines

We read the annotated sources (`build/coverage/annotated`) for the 50 lines. Line numbers are those of the sources.

| file | lines | what they do | reachable by the existing top-level cases |
| --- | --- | --- | --- |
| `tpg_timing.sv` | 120 to 124, 126 | loss of alignment of the fast-command stream after missing markers | no, the streams carry no broken command word |
| `tpg_timing.sv` | 136 to 142 | resync, link reset, spy freeze, spy playback and unknown commands | no, the cases send only idle and crossing-zero words |
| `tpg_tables.sv` | 91, 92, 94 to 96, 109, 110, 183, 185, 214, 215, 217 | table writes, commit, drain, refused requests and their count | no, `tpg_core` ties the request port off until the register bus is built |
| `tpg_rx_module.sv` | 227 to 229 | link reset or retrain request while a module trains | no, retrain requests are tied off and no case sends a link reset |
| `tpg_rx_module.sv` | 241 to 243 | deskew that misses the marker of a pair | no, needs a marker that is not seen in the measuring window, for example skew beyond the limit |
| `tpg_rx_module.sv` | 251 to 255 | CRC or frame-count failure in the check frames after deskew | no, every fault in the cases meets modules in lock |
| `tpg_rx_counters.sv` | 28 to 30, 40, 41 | counter clear | no, `fjord_tpg_top` ties `counter_clear` low |
| `tpg_histogram.sv` | 159, 163 | saturation of a bin summed over two modules | no, the cases never fill an overlap bin that high |
| `tpg_histogram.sv` | 199, 200, 202 | seed thresholds of zero and beyond the coarse range | no, the image sets the threshold to 100 |
| `tpg_cluster.sv` | 112 | claims cleared at beat 12 after a gap in the crossings | no, the image has no gap between crossings |
| `tpg_cluster_slot.sv` | 233 | simulation check that two lanes of one port claim in one clock | no, it must never be set |
| `tpg_decode.sv` | 39, 41 | early returns of `decode_code` for exponents 0 and 1 | yes, see below |

The two lines of `tpg_decode.sv` are reached, and Verilator does not count them. The function is called 4,238,336
times, but the line before the first `return` has a false count of 1,263,091 and a true count of 0, and the two
should add up to the calls. A 16-input test function with the same shape showed the same thing, where 8 of 32 calls
took the first `return` and its line counted 0. We kept Verilator's figure. Counting the two lines would give
1779 of 1827 (97.37 %).

To see which of these lines a unit testbench reaches, we also built `tb_timing`, `tb_rx`, `tb_tables`,
`tb_histogram` and `tb_cluster` once with `--coverage-line` and ran their usual vectors. That data is not merged into
the figure, and `make coverage` does not repeat it. They reach 35 of the 50 lines: all of `tpg_timing.sv`,
`tpg_tables.sv` and `tpg_rx_counters.sv`, the saturation and zero-threshold lines of `tpg_histogram.sv` and the
line of `tpg_cluster.sv`. The 11 lines of `tpg_rx_module.sv`, the port-clash check, the threshold beyond the coarse
range and the two decode lines are reached by no testbench. The retrain paths of `tpg_rx_module.sv` are the real
gap, because no testbench makes a module fail its deskew or its check frames, or sends a link reset while a module
trains.

Later, the receiver testbench's retrain case reached all 11 of those lines (`tpg_rx_module.sv` 162 of 162 lines in
its own line count, `runs/rx_retrain.md`). `make coverage` counts the short top-level run only, so its figure above
does not include them.

## Bad inputs

`verilator_coverage` 5.046 accepts an empty file, a file of text that is not coverage data and a file cut in the
middle of a line, and exits 0. `tools/line_coverage.py` therefore checks every line of every run and requires all
runs of one model to hold the same points. Every `make coverage` ends by cutting one run to half its lines, which
must be refused. The other rows were run once on the data above, the first five with `tools/line_coverage.py`
alone.

| input | exit | message |
| --- | ---: | --- |
| bar of 98 % (`--minimum 98`) | 2 | `line coverage 97.26 % (1777 of 1827 lines over 13 runs) is below the bar of 98 %` |
| one run cut after 100,000 bytes | 1 | `... .dat line 737 is not a coverage point: ...` |
| one run emptied | 1 | `... .dat is empty` |
| one run cut to half its lines (every `make coverage`) | 1 | `... differ in 1094 points, so one of them is incomplete or from another build` |
| merged lcov file cut after 20,000 bytes | 1 | `... ends inside the file record of rtl/tpg_histogram_bank.sv` |
| `make coverage` with `verilator_coverage` not on the path | 2 | `coverage: FAILED`, `coverage: verilator_coverage not found` |
| `tb/top/coverage.sh` with Debian's Verilator 5.032 first on the path | 1 | the build stops on the unknown lint code `PROCASSINIT`, `coverage: the short run failed` |

`tools/tests/test_line_coverage.py` checks the script on small files in CI, the first five cases among them.

## Not measured

Toggle, branch-arm and expression coverage are not measured. The unit testbenches are not merged, and the
synthesized netlist is not measured.

## Rerun after the centring change

`make coverage` was run again on the RTL of 2521fb9, whose pair search has three more line points. It gives
97.27 % (1780 of 1830 lines over 13 runs), with `tpg_rx_search.sv` at 175 of 175 and every other file as in the table above.

## With the register bus, bridge and spies

On the sources of 2e7d556, with the top-level host cases added, `make coverage` gives 97.43 % (2,762 of 2,835 line
points over 22 runs, bar 90 %). The run before missed 50 of 1,830 line points, and this one misses 73 of 2,835.
The per-file misses were not listed for this run.

## With the mends of power-up state, crossing numbers, seed threshold, table entries and spy freezes

On 953385d (RTL of 0fac2fb) `make coverage` gives 97.76 % (2,793 of 2,857 line points over 27 runs, bar 90 %), and
the truncated run is refused. The per-file misses were not listed for this run.

## With the registered slot and spy reads and the rx counter increment

On ad7ff50 `make coverage` gives 97.78 % (2,822 of 2,886 line points over 27 runs, bar 90 %), and the truncated run
is refused. `tpg_slot_reader.sv` (75 of 75), `tpg_spy_input.sv` (182 of 182), `tpg_rx_counters.sv` (26 of 26) and
`tpg_core.sv` (39 of 39) are covered in full. Files below 100 %:

| file | covered | lines | % |
| --- | ---: | ---: | ---: |
| `rtl/tpg_timing.sv` | 84 | 99 | 84.8 |
| `rtl/tpg_rx_search.sv` | 188 | 193 | 97.4 |
| `rtl/tpg_rx_module.sv` | 168 | 174 | 96.6 |
| `rtl/tpg_decode.sv` | 55 | 57 | 96.5 |
| `rtl/tpg_tables.sv` | 96 | 98 | 98.0 |
| `rtl/tpg_histogram.sv` | 53 | 56 | 94.6 |
| `rtl/tpg_cluster_slot.sv` | 104 | 105 | 99.0 |
| `rtl/tpg_cluster.sv` | 85 | 86 | 98.8 |
| `rtl/tpg_event_counter.sv` | 5 | 6 | 83.3 |
| `rtl/tpg_host_packets.sv` | 159 | 182 | 87.4 |
| `rtl/tpg_reg_master.sv` | 93 | 94 | 98.9 |
| `rtl/tpg_host_regs.sv` | 62 | 63 | 98.4 |
| `rtl/tpg_regs_ref.sv` | 32 | 33 | 97.0 |
| `rtl/tpg_regs_rx.sv` | 29 | 30 | 96.7 |
| `rtl/tpg_regs_core.sv` | 51 | 52 | 98.1 |
| total | 2822 | 2886 | 97.78 |

## With whole output spy frames and requests kept through a core reset

On 81104fe (RTL of 9bc3197, with `top_spy_frames` and `top_spy_reset_requests`) `make coverage` gives 97.80 %
(2,846 of 2,910 line points over 29 runs, bar 90 %), and the truncated run is refused. `tpg_spy_host.sv` (142 of
142), `tpg_spy_output.sv` (54 of 54) and `tpg_spy_input.sv` (182 of 182) are covered in full, and the files below
100 % are those of the table above with the same counts.
