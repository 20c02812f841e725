# Histogram ranking by tournament, out of context

The ranking merge of the histogram was replaced by two tournament engines that take turns by crossing (step 1 of
`doc/area_replan.rst`, specification section Seeding, Ranking structure). The unit went from 20,580 to 18,012 LUT
cells and from 10,969 to 14,520 flip-flops, and it routes alone at 80.39 MHz on grade 8 and 71.63 MHz on grade 7
(seed 1, target 64 MHz). The first build of the engines missed 64 MHz on grade 7 by 0.07 MHz, on the maxima's count
of blocks under the cap, and a balanced sum of that count fixed it.

## Why

The merge was 6,599 of the unit's 20,580 LUT cells. Its list-to-list loop limited the core clock, and in the whole
image it carried about 17 % of the router's overuse (`pnr_g8_routed.md`).

## Change

Each row pair's maxima are ranked among themselves as they arrive and kept as a run in one of two engines. Once row
pair 8 is in, the engine merges its eight runs through two half trees, two two-entry queues and a final comparison,
one seed per clock. Each engine has its own payload store, which holds two crossings so that the engine's next
crossing writes the other half, and its own bank of sixteen seeds, and a registered 2:1 select hands the full bank
over. The engine start empties the queues and clears the seed count. The histogram's latency went from 35 to 50
clocks and the cluster unit's record delay from 36 to 51. The output still leaves the pins 5193 ns after the input
arrives in every case of the short top-level run.

The first build routed at 75.51 MHz on grade 8 and 63.93 MHz on grade 7, where the worst path ran from a block's
maximum flag through the serial sum of the six group counts to the cap flag, 15.64 ns with 11.73 ns of routing. The
maxima themselves were not changed by step 1, so the new placement only moved that path over the edge. The counts
ahead of the groups are now a balanced sum (at most three adds instead of five), for 58 LUT cells.

## Results

`flow/ooc_histogram.sh`, seed 1, target 64 MHz. "Before" is the tree at commit 0d359bc, "first build" commit 632a817,
"after" commit cae9dd9.

| grade | run | LUT4 | CCU2C | DPR16X4 | FF | LUT cells | routed arcs | Fmax |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 8 | before | 11,390 | 4,163 | 144 | 10,969 | 20,580 | 89,656 | 78.70 MHz |
| 8 | first build | 10,512 | 3,505 | 72 | 14,520 | 17,954 | 84,860 | 75.51 MHz |
| 8 | after | 10,580 | 3,500 | 72 | 14,520 | 18,012 | 84,938 | 80.39 MHz |
| 7 | before | 11,390 | 4,163 | 144 | 10,969 | 20,580 | 89,531 | 68.43 MHz |
| 7 | first build | 10,512 | 3,505 | 72 | 14,520 | 17,954 | 84,839 | 63.93 MHz, missed |
| 7 | after | 10,580 | 3,500 | 72 | 14,520 | 18,012 | 84,886 | 71.63 MHz |

Worst paths from nextpnr's report:

```
before, grade 8:  Source rank.entry_sum[4]_TRELLIS_FF_Q_9.Q ... rank.list_TRELLIS_FF_Q_155.DI
                  3.09 ns logic, 9.62 ns routing
before, grade 7:  Source bank[4].bank.fill_memory.0.0.DOB0 ... bank[4].bank.group[6].memory.0.0.DIB10
                  7.09 ns logic, 7.52 ns routing
first, grade 7:   Source maxima.block_found[3]_TRELLIS_FF_Q.Q ... maxima.final_capped_TRELLIS_FF_Q.DI
                  3.91 ns logic, 11.73 ns routing
after, grade 8:   Source rank.engine[1].head[1]_TRELLIS_FF_Q_27.Q ... rank.engine[1].head[1]_TRELLIS_FF_Q_4.LSR
                  4.46 ns logic, 7.98 ns routing
after, grade 7:   Source bank[1].bank.fill_memory.0.0.DOB3 ... bank[1].bank.group[5].memory.0.0.DIB10
                  7.03 ns logic, 6.93 ns routing
```

On grade 8 the worst path is now a half's loop in the ranking (head, two comparisons, the pop, the head's
synchronous reset input), on grade 7 the bank's fill copy into its sweep copy, as before the change.

The ranking alone, counted by instance name in the netlist of the after run, takes 4,032 LUT cells: 1,358 in the
sixteen next-entry selects, 782 in the bank select, 686 in the payload stores with their read selects and the seed
words, 664 in the half trees, queues and finals, 294 in the entry-stage ranks, 146 in the heads and pointers and 102
in control and flags.

## Whole image

`make synth` and `make pack` (grade 8, pack only) on the tree before the change and on commit cae9dd9:

| tree | netlist LUT cells | histogram in the netlist | packed LUT cells | packed flip-flops |
| --- | --- | --- | --- | --- |
| before, commit 0d359bc | 65,556 | 20,420 | 70,962 (84.8 %) | 43,250 (51.7 %) |
| after, commit cae9dd9 | 62,764 | 17,613 | 67,830 (81.1 %) | 46,289 (55.3 %) |

The whole image loses 2,792 netlist and 3,132 packed LUT cells. In the image netlist the histogram loses 2,807,
a little more than out of context, because abc maps it differently there.

## Not checked

Only seed 1 was run on each grade. nextpnr reports the worst path of the clock only, so the margin of the final's
payload read (comparison, select, distributed RAM read, 6:1 select) is known only to lie inside the unit's worst
path. The whole image was not placed or routed with the change, and its packed figure comes from the pack-only run.
