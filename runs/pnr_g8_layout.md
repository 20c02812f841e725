# Whole-image layout, grade 8

The netlist of 0269436 was placed again with several floorplans, and router2 was run on each placement for a few
iterations to compare the overused wires. Router2 and its congestion maps (`--router2-heatmap`) show within
fifteen minutes whether a placement is better, where router1 needs hours.

## What the maps showed

With the histogram block RAMs placed (`pnr_g8_third.md`), router2 on seed 3 bottomed out at 39,772 overused wires
in iteration 7 and then rose again. Its map put the worst spot where the histogram's ranking and the cluster slots
meet, and the placed netlist showed why the slots were so spread: their multipliers were scattered over two rows.

```
core.cluster.slot[10] 4 MULT34:83 MULT34:92 MULT58:4 MULT58:50
core.cluster.slot[12] 4 MULT34:35 MULT34:88 MULT34:109 MULT58:62
core.lanes[2].decode  6 MULT10:82 MULT10:88 DP1622:64 DP1622:89 MULT34:74 MULT34:82
```

Each slot's pipeline therefore ran across the die, and the cluster unit shared rows 34 to 58 with the histogram.

## Floorplans tried

| floorplan | seed | wire after placement | overused wires (router2 iteration) | kept |
| --- | --- | --- | --- | --- |
| histogram block RAMs on rows 22 and 46 (committed before) | 3 | 696,085 | 42,544 (5), 39,772 (7), 42,750 (9) | replaced |
| same, block RAMs only between columns 22 and 102 | 1 | 703,026 | 42,048 (6), 44,961 (8) | no |
| same as the first, placement not timing-driven | 3 | 663,239 | 45,048 (5), 45,954 (6) | no |
| keep-out box for the ranking (x 66 to 107, y 24 to 45) | 3 | legalisation unfinished after 45 minutes | | no |
| slots' multiplier blocks on rows 58 and 34, histogram unchanged | 3 | 721,867 | 53,638 (4) | no |
| three bands: cluster top, lanes middle, histogram bottom | 3 | 624,027 | 35,957 (5), 29,376 (7), 28,024 (8), 28,923 (10) | yes |
| three bands | 1 | 613,247 | 34,341 (5), 28,237 (7), 26,915 (9) | yes |

With the block RAMs restricted to columns 22 to 102, the receiver estimates fell on seed 2 (rx right 82.49 MHz,
rx left 89.84 MHz), so that variant was dropped. Without timing-driven placement the histogram was split into two
parts at opposite ends of the die. The keep-out box needed every other logic cell in a region of 160,000 sites,
and nextpnr's strict legalisation did not finish.

The three-band layout (`doc/pins.rst`, Floorplan) gives every large unit its own block-RAM or multiplier rows:
the cluster unit rows 10 and 34 with one DSP block per slot, the lanes row 58 with one block per decoder, and
the histogram block-RAM rows 70 and 82. Wire fell by about 11 % and router2's overuse by about 30 %. Every clock
passed in the placer's estimate on both seeds:

| clock | target | seed 1 | seed 3 |
| --- | --- | --- | --- |
| rx left word | 120 MHz | 144.53 | 134.93 |
| rx right word | 120 MHz | 141.50 | 138.43 |
| tx word | 100 MHz | 143.53 | 117.05 |
| core | 48 MHz | 69.58 | 63.80 |
| reference | 40 MHz | 93.23 | 105.42 |

Router2's alternative weights (`--router2-alt-weights`) used fewer wires and kept falling for longer on the old
layout (36,403 at iteration 15, 33,866 at 21) but stopped near 35,000 by iteration 30. On seed 1 of the three bands
they stood at 36,312 after 8 iterations, behind the default weights.

The placement picture of seed 1 on 745b4bf that stood here gave the same arrangement by unit: the cluster unit
in the upper band, the lanes in the middle, the histogram in the lower band with its ranking as an island in the
cluster's band, and the receivers and the framer in their regions beside the banks. It was replaced by the
picture of the routed placement in `pnr_g8_routed.md`.

## Output slot buffer and lanes

On the netlist of a28d219 (the pair-search change, 15 LUT cells fewer) the three bands gave tx word estimates of
98.47 and 89.71 MHz on seeds 1 and 3, below the 100 MHz target. One of the output slot buffer's four block RAMs
had been placed at x 64, 50 columns from the framer that reads it at 100 MHz. Binding the four inside the tx region
(745b4bf) fixed it, and the wire fell as well:

| seed | wire before | wire after | tx word before | tx word after | core after | overused wires (router2 iteration) |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 625,045 | 603,267 | 98.47 MHz | 130.84 MHz | 64.31 MHz | 38,401 (4), 21,102 (9), 20,249 (10), 20,761 (12) |
| 3 | 612,778 | 616,926 | 89.71 MHz | 128.75 MHz | 62.08 MHz | not run |

Router2 on seed 1 rose again after iteration 10 (31,066 at iteration 17) and was stopped.

Three more floorplans were placed on seed 1 and dropped: the sixteen slots' blocks as two rows of eight with the
merge lanes at the ends (wire 641,678 against 613,247), a keep-out box of 50 by 26 tiles for the ranking
(strict legalisation again unfinished after 20 minutes), and every lane's block RAMs bound on row 46 above its
decoder block (wire 643,445 and 655,931 on seeds 1 and 3, with the tx word estimate down to 69.29 MHz because the
lanes took the row-46 sites of the output slot buffer).

A grade-7 placement of 0269436's netlist with the three bands (seed 1) passed every clock in the placer's
estimate: tx word 104.03, rx right 124.97, rx left 125.93, core 62.56 and reference 86.68 MHz. It was not routed.

## Router1

Router1 was run on the best placements of each layout, three threads each.

Arcs still queued, out of 306,604 on 0269436 and 306,452 on a28d219:

| netlist, floorplan | seed | 10 min | 20 min | 40 min | 60 min | 80 min | 100 min | 120 min | 140 min | 160 min | 180 min | last figure |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 0269436, three bands (a43cc52) | 3 | 197,024 | 145,546 | 133,225 | 123,902 | 89,420 | 56,333 | 35,829 | 31,686 | 24,555 | 19,090 | 6,846 at 198 min |
| a28d219, output slot RAMs bound (745b4bf) | 3 | 214,882 | 194,191 | 170,416 | 117,757 | 74,065 | 51,527 |  |  |  |  | 44,781 at 114 min |
| a28d219, output slot RAMs bound (745b4bf) | 1 | 256,070 | 227,264 | 207,280 | 171,121 | 113,203 | 64,054 | 53,887 |  |  |  | 50,803 at 122 min |

Router1 moves in bursts. On the first run it stalled from the 23rd to the 54th minute, then routed about 20 arcs a
second for an hour, slowed to a few arcs a second with about 20,000 arcs queued, cleared 10,000 more between the
188th and the 198th minute, and then stalled again with 6,846 queued. The seed-3 run on 745b4bf was
ahead of it from the 60th to the 100th minute (51,527 arcs queued against 56,333) and level with it after that. None of the runs
finished inside the session, and they were stopped there.

## Still limiting

On 745b4bf router2 stalls near 20,000 overused wires (seed 1). Its map at iteration 10 puts 17 % of the overuse on
the histogram's ranking (`rank.merged` 2,052, `rank.entry_sum` 1,498, `rank.list` 1,039), 15 % on the maxima (the
candidate selection, `candidate_col` 1,149 and `candidate_energy` 1,055), 15 % on the lanes and 7 % and 6 % on
the cluster slots and merge lanes. The ranking is about 8 % of the image's LUT cells, so it carries twice its
share. The placement puts it in the cluster's band, between the histogram and the slots.

In the same iteration three quarters of the two-tile wires (H02 146,006 of 191,008, V02 143,314 of 192,000) and
two thirds of the six-tile wires are in use across the whole die, so the overuse is not a local spot that a
floorplan could move. A route needs less wire: the histogram's ranking and candidate selection first, then the
cluster unit towards its planned size.

Not run: a completed route, hence no routed clock, hold or crossing figures and no bitstream, and no grade-7 route.
