# Release checks of the mended spies (9bc3197)

The netlist of 9bc3197 (the output spy's capture decided per frame, register requests kept through a core reset)
packs to 73,091 of 83,640 LUT cells (87.4 %), 50,759 flip-flops (60.7 %), 157 block RAMs and 108 multipliers
(`make pack`). It was placed and routed once, with `flow/pnr_seeds.sh 8` and `flow/pnr_seeds.sh 7` (seeds 5, 1, 2
and 3 each) and, beside them, grade-8 seeds 4, 6, 7, 8, 9 and 10 and grade-7 seeds 6 and 10 through `flow/pnr.sh`,
one core a run. Placement was limited to 3,600 s (`PNR_PLACE_SECONDS`) and routing to 15,600 s, or 12,600 s for
the runs started an hour later (`PNR_ROUTE_SECONDS`), so that every run ended inside the working time.

## Placement

Nine of sixteen placements stayed in the static placer's strict legalisation until the limit: grade-8 seeds 2, 3,
4, 8, 9 and 10 and grade-7 seeds 3, 5 and 10. The committed seed 5 placed
this time. Placer estimates in MHz (targets core 48, rx 120 and 120, tx 100, usb 60, reference 40):

| run | wire | core | rx left | rx right | tx | usb | reference |
| --- | --- | --- | --- | --- | --- | --- | --- |
| grade 8, seed 1 | 784,203 | 48.77 | 109.06 | 110.23 | 143.00 | 63.06 | 88.98 |
| grade 8, seed 5 | 820,429 | 46.79 | 120.29 | 118.44 | 117.04 | 61.15 | 74.09 |
| grade 8, seed 6 | 814,684 | 49.80 | 113.52 | 102.03 | 107.03 | 56.84 | 107.14 |
| grade 8, seed 7 | 821,271 | 55.48 | 128.75 | 106.06 | 119.75 | 55.12 | 87.18 |
| grade 7, seed 1 | 778,076 | 49.35 | 108.28 | 87.88 | 104.03 | 52.12 | 96.28 |
| grade 7, seed 2 | 765,440 | 38.05 | 105.69 | 83.67 | 108.17 | 47.78 | 70.63 |
| grade 7, seed 6 | 805,849 | 42.92 | 102.01 | 94.99 | 127.98 | 40.38 | 72.07 |

`tools/placed_paths.py` shows the paths named in the record of ad7ff50: an aligner's measuring flag across its
region (rx right, seed 1, 10.06 ns), the rx register block's wait on the counters' visit index (rx left, seed 1,
10.69 ns), and on seed 5 the histogram ranking engine's seed key into its place memories (core, 25.02 ns). The
spy control no longer leads the core list. The placement picture `pnr_seeds_9bc3197_g8_s1_placement.png` is of
grade-8 seed 1.

## Route

Arcs still queued in router1 by minutes of routing, from `nextpnr.log`:

| run | 60 min | 120 min | 180 min | 240 min | when stopped |
| --- | --- | --- | --- | --- | --- |
| grade 8, seed 1 | 137,121 | 115,967 | 95,164 | 95,093 | 95,093 at 252 min |
| grade 8, seed 5 | 183,477 | 184,170 | 183,548 | 147,422 | 147,422 at 246 min |
| grade 8, seed 6 | 229,218 | 213,514 | 205,501 | 197,693 | 196,832 at 258 min |
| grade 8, seed 7 | 137,852 | 115,052 | 98,599 | | 92,554 at 210 min |
| grade 7, seed 1 | 135,855 | 96,932 | 76,514 | 66,500 | 64,208 at 260 min |
| grade 7, seed 2 | 128,820 | 94,880 | 72,220 | 57,147 | 51,797 at 260 min |
| grade 7, seed 6 | 175,138 | 147,239 | 136,723 | | 136,381 at 207 min |

Every route reached its time limit, so no run has routed figures, hold or crossing results or a bitstream. The
grade-7 seeds ran ahead of the grade-8 ones; grade-7 seed 2 left the fewest arcs of any run of the current
sources so far, and still fell by only about 250 arcs a minute at the end.

## Release checks

```
seed   exit   bitstream  timing
5      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
1      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
2      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
3      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
grade 8: 0 of 4 seeds met every clock, hold and crossing and packed
```

`flow/pnr_seeds.sh 7` gave the same table for grade 7 (0 of 4), and every other run ended with exit status 1 from
`flow/pnr.sh`. The fill remains the limit, as in the record of ad7ff50.
