# Grade-8 seeds of the mended sources (91483f0)

The sources of 91483f0 carry the mends of power-up state (4816f41, 0fac2fb), crossing numbers across a crossing
zero, the seed threshold inside a sweep, table entry writes, the spy re-arm and the spy freeze before the first
crossing start, and the checked release scripts. Their RTL is that of 0fac2fb and has not changed since. The
netlist was placed and routed with `flow/pnr_seeds.sh 8` (the committed seed 5 and seeds 1, 2 and 3, one core
each), with three more seeds (4, 6 and 7) and a grade-7 run of seed 5 through `flow/pnr.sh` beside them. It packs
to 73,169 of 83,640 LUT cells (87 %), 50,159 flip-flops (59 %), 157 of 208 block RAMs and 108 of 156 multipliers.

## Placement

A first placement, of 381cb5d, added one floorplan region, for the spy control and the select between slot data
and playback, to the floorplan of the first placement with the spies (`pnr_g8_unit2_first.md`). Its estimates
did not improve on that run, and `tools/placed_paths.py` on seed 5 found three other causes. The core's and rx
right's worst paths started at their domain reset flip-flops, which the placer had put beside the PLLs at the top
edge (X114/Y24 and X118/Y25), and two input slot buffers of the right side sat on the left half (X28/Y82,
X64/Y82), one of the left side at X93/Y70:

```
seed 5, 381cb5d
core_clk       25.36 ns (39.4 MHz) to spy.spy_input.banks[5].memory.0.0.RSTA at (64, 70)
                0.50  clocks.core_domain.reset_out_TRELLIS_FF_Q.Q at (114, 24)
               12.07  core.lanes[0].reader.read_enable_LUT4_Z.F at (19, 65)
rx_right_sclk  13.79 ns (72.5 MHz) to input_slots[5].slots.memory.0.0.ADA3 at (28, 82)
                0.50  clocks.rx_right_domain.reset_out_TRELLIS_FF_Q.Q at (118, 25)
```

Those runs were stopped after placement. 91483f0 puts the rx and tx reset flip-flops in their regions, the core's
in the die's centre, and the input slot block RAMs on row 70 at the inner edge of their side's region.

| run | wire | core | rx left | rx right | tx | usb | reference |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 381cb5d, seed 5 | 781,562 | 45.95 | 107.15 | 86.01 | 138.10 | 54.90 | 78.37 |
| 381cb5d, seed 1 | 782,909 | 49.67 | 89.84 | 87.88 | 111.54 | 47.61 | 73.01 |
| 381cb5d, seed 2 | 777,388 | 40.14 | 117.27 | 100.93 | 103.66 | 61.15 | 68.11 |
| 381cb5d, seed 3 | 783,265 | 46.10 | 124.36 | 92.70 | 126.41 | 60.00 | 86.59 |
| 91483f0, seed 5 | 769,319 | 40.63 | 116.13 | 94.38 | 130.09 | 62.37 | 77.62 |
| 91483f0, seed 1 | 773,028 | 38.23 | 84.50 | 97.82 | 135.67 | 51.35 | 65.62 |
| 91483f0, seed 2 | 759,337 | 39.16 | 88.37 | 91.18 | 147.99 | 57.03 | 75.98 |
| 91483f0, seed 3 | 763,464 | 49.35 | 97.61 | 109.66 | 128.02 | 69.94 | 69.58 |
| 91483f0, seed 4 | 781,512 | 40.86 | 99.69 | 102.16 | 153.63 | 60.95 | 84.53 |
| 91483f0, seed 7 | 773,872 | 39.93 | 103.18 | 104.13 | 134.43 | 57.44 | 77.58 |
| 91483f0, grade 7, seed 5 | 796,548 | 46.79 | 93.20 | 84.27 | 130.34 | 46.12 | 73.96 |

Placer estimates in MHz, against 48, 120, 120, 100, 60 and 40. Seed 6 did not leave strict legalisation in 65
minutes and was stopped. The wire after placement is 20 to 25 % above that of the netlist of 3a59961 (610,000 to
638,000, `pnr_g8_seeds_3a59961.md`), and every seed but grade-8 seed 3 misses the core clock, every seed both rx word clocks
and most seeds the bridge clock in the estimate.

`tools/placed_paths.py` on seed 1 of 91483f0 gives the remaining causes:

```
core_clk       30.34 ns (33.0 MHz) to spy.spy_input.banks[0].memory.0.1.RSTA at (13, 82)
                0.50  core_power_on_TRELLIS_FF_Q.Q at (58, 57)
                6.37  core.lanes[0].reader.start_LUT4_Z.F at (100, 76)
                9.06  spy.spy_input.capturing_LUT4_C_1_Z_LUT4_Z.F at (88, 69)
               15.01  spy.spy_input.play_now_LUT4_Z.F at (21, 69)
               23.91  spy.spy_input.core_zero_LUT4_Z_3.F at (85, 81)
               23.48 ns (42.6 MHz) to core.histogram.rank.bank[0]_TRELLIS_FF_Q_373.M at (69, 30)
rx_left_sclk   12.97 ns (77.1 MHz) to rx[0].receivers.links.counters.counts.0.6$DPRAM_COMB3.WD at (15, 53)
usb_clk        22.88 ns (43.7 MHz) to spy.spy_input.banks[6].memory.0.1.CEB at (19, 82)
```

The input spy's 21 block RAMs sit at both ends of rows 70 and 82, because the histogram takes the middle of those
rows, and one chain of spy control (capture, playback, the RAM resets and enables) runs from the slot readers to
both ends of the die in one core clock; the same holds for its host side at 60 MHz. The tournament ranking's seed
bank is spread over 50 columns, and the rx counter's 32-bit increment runs into its distributed RAM with no
register between. These are RTL structure, not placement: the spy control registered once more at its block RAMs
and a register after the playback select (both proposed in `pnr_g8_unit2_first.md`), and a pipelined rx counter
increment, are not built.

The placement picture of seed 1 that stood here (`pnr_g8_seeds_91483f0_s1_placement.png`, since given way to the
picture of `pnr_g8_seeds_ad7ff50.md`) showed the cluster unit (blue) on top, the lanes (green) in the middle, the
histogram (red) at the bottom with the ranking in the cluster's band, the receivers (orange) beside their banks, and
the spy control (pink) with other small blocks (grey) right of centre.

## Route

Arcs still queued in router1, out of about 322,000, by minutes of routing:

| run | 20 min | 40 min | 60 min | 80 min | 100 min | 120 min | 140 min | 160 min | 180 min | 200 min | when stopped |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| grade 8, seed 5 | 232,713 | 210,831 | 149,094 | 128,489 | 109,305 | 97,770 | 99,715 | 100,261 | 93,640 | 86,750 | 83,026 at 212 min |
| grade 8, seed 1 | 173,036 | 139,524 | 124,907 | 118,429 | 110,241 | 110,789 | 102,632 | 97,390 | 91,561 | 86,648 | 81,204 at 217 min |
| grade 8, seed 2 | 173,171 | 150,681 | 133,510 | 123,557 | 111,046 | 103,394 | 94,340 | 87,583 | 83,554 | 76,500 | 73,847 at 218 min |
| grade 8, seed 3 | 183,668 | 184,263 | 175,712 | 153,970 | 143,170 | 142,655 | 133,659 | 134,072 | 134,105 | 133,324 | 133,324 at 207 min |
| grade 8, seed 4 | 178,380 | 154,789 | 135,563 | 123,152 | 117,569 | 109,311 | 104,634 |  |  |  | 102,993 at 145 min |
| grade 8, seed 7 | 196,567 | 182,873 | 180,153 | 171,746 | 155,430 | 141,446 | 135,384 |  |  |  | 131,961 at 153 min |
| grade 7, seed 5 | 205,980 | 167,278 | 157,790 | 157,489 | 157,620 |  |  |  |  |  | 155,871 at 107 min |

Seed 3 stalled from about 120 minutes (133,000 to 134,000 arcs queued) and the grade-7 run from about 60 minutes
(155,000 to 158,000); the grade-7 run was stopped at 107 minutes. The other runs fell by about 300 arcs a minute at
the end, so at that pace the best, seed 2, would have needed about four hours more. The grade-8 runs were stopped
after 145 to 218 minutes of routing, to land the work. The netlist of 3a59961 had 24,461 and 19,429 arcs queued
on seeds 1 and 2 at 180 minutes and routed in about 205.

A route through router2 of the placement of seed 1 (four threads) was tried for a figure: its overused wires fell
from 127,986 to 64,252 in five iterations and then rose again to 85,087 at the tenth, and it was stopped. On the three-band floorplan
the netlist of 0269436 had come down to 26,915 to 28,923 in router2 (`pnr_g8_layout.md`).

## Release checks

`flow/pnr_seeds.sh 8` judged the four seeds after their routes were stopped:

```
seed   exit   bitstream  timing
5      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
1      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
2      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
3      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
grade 8: 0 of 4 seeds met every clock, hold and crossing and packed
```

Seeds 4 and 7 and the grade-7 run ended with the same exit status 1 from `flow/pnr.sh`.

## Not run

No seed finished its route, so this netlist has no routed timing, hold, crossing or pack figure, and the release
rule is not met. The grade-7 route was stopped before the others, stalled.
