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

## Still limiting

On the three bands router2 stalls near 27,000 overused wires. The map of seed 1 at iteration 7 puts 19 % of the
overuse on the histogram's ranking (`rank.merged` 3,921, `rank.entry_sum` 2,436, `rank.list` 1,699), 13 % on the
histogram maxima (the candidate selection, `candidate_energy` 1,519 and `candidate_col` 1,359), 12 % on the lanes
and 8 % each on the cluster slots and merge lanes. The placement put the ranking in the cluster's band, between
the histogram and the slots, where it is the densest spot left.

Not run yet: a completed route on this layout.
