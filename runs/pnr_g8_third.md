# Whole-image place and route after the queue and sort changes, grade 8

Three netlists were placed and routed on grade 8 with the floorplan, the committed one of each step on several
seeds side by side, one core each. None finished routing inside the session, so there are still no routed clock
or hold figures and no bitstream. The placements and the routers' progress are below, and what limits the route
is at the end.

| netlist | change | LUT cells (netlist) | packed LUT cells | flip-flops | DPR16X4 | block RAMs | multipliers |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 5b3e46a | area cut (`pnr_g8_area.md`) | 64,282 | 69,688 (83 %) | 55,041 | 276 | 192 | 92 |
| 3284342 | cluster queues in distributed RAM, lane copies per four slots, histogram sweep groups by column | 66,934 | 72,340 (86 %) | 57,250 | 804 | 128 | 108 |
| 0269436 | module sort holds each crossing once, in distributed RAM | 65,599 | 71,005 (84 %) | 43,250 | 1,284 | 128 | 108 |

## 5b3e46a, placements and routers tried again

Router1 on the saved static placements of seeds 2 and 3 repeated the last session's figures exactly (215,338 and
215,468 arcs left at 4,230 seconds), so router1 is deterministic on a given placement. HeAP placed this netlist once
its cell placement timeout was lifted (`--placer-heap-cell-placement-timeout 0`, 30 minutes), with more wire than
the static placer (1,048,000 against 890,000) and these estimates: tx 104.44, rx right 145.94, rx left 123.99,
core 53.35 and reference 117.73 MHz. Router1 on it left 272,265 of 304,486 arcs after 587 seconds, behind the
static placements, and router2 went from 150,066 to 131,089 and 128,142 overused wires in three iterations. A HeAP
run with `--placer-heap-beta 0.75` matched the default one iteration for iteration and was stopped. A synthesis
without `-nowidelut` packed to 70,066 LUT cells against 69,688, so it was not used.

A placed netlist keeps the router of its placement run in its settings, and nextpnr takes that setting over
`--router` when it loads the netlist. The last session's router2 runs from saved placements were therefore router1
runs. `flow/pnr.sh` now places first, rewrites the setting and routes the saved placement.

## 3284342, cluster unit routable alone

The cluster unit routes alone at 92.09 MHz (`ooc_units.md`). In the whole image the placer's estimates were:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 | seed 7 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| rx left word | 120 MHz | 110.84 | 132.64 | 140.98 | 117.37 | 137.38 | 127.40 | 138.56 |
| rx right word | 120 MHz | 111.87 | 121.37 | 143.91 | 121.02 | 132.22 | 137.53 | 142.39 |
| tx word | 100 MHz | 127.37 | 141.82 | 139.61 | 120.79 | 113.96 | 134.64 | 127.47 |
| core | 48 MHz | 57.16 | 62.35 | 61.51 | 55.07 | 59.19 | 64.89 | 53.93 |
| reference | 40 MHz | 81.80 | 83.93 | 100.81 | 77.54 | 80.17 | 95.39 | 112.79 |

Router2 on seeds 2 and 3 came down from about 133,000 overused wires to 81,639 and 78,421 in four iterations of two
minutes, and then rose again (83,029 and 82,139 at iterations 5 and 6), so both were stopped. Router1 on seed 4
made no progress, as seed 1 of the earlier netlist had not. Router1 on the other seeds, out of 322,466 arcs:

| seed | seconds | arcs left | last 1,000 arcs (seconds) |
| --- | --- | --- | --- |
| 2 | 4,881 | 195,008 | 11.7 |
| 3 | 4,883 | 182,971 | 8.0 |
| 5 | 2,411 | 228,894 | 32.4 |
| 6 | 2,248 | 256,892 | 9.7 |
| 7 | 2,294 | 207,573 | 9.2 |

Seed 3, the furthest, went from 240,269 to 213,362 arcs left in its third ten minutes (about 45 arcs a second) but
only from 194,759 to 182,971 in the 36 minutes after that (about 5 a second), with 57 % of the arcs still queued.

## 0269436, a third fewer flip-flops

The sorter change took 14,000 flip-flops out of the image and 1,335 LUT cells, for 480 more DPR16X4. Every seed
placed in about 18 minutes, with these estimates:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| rx left word | 120 MHz | 133.07 | 119.92 | 121.73 | 123.67 |
| rx right word | 120 MHz | 127.50 | 135.08 | 118.16 | 119.02 |
| tx word | 100 MHz | 103.98 | 129.25 | 128.65 | 127.18 |
| core | 48 MHz | 58.85 | 60.59 | 49.51 | 62.89 |
| reference | 40 MHz | 95.44 | 96.12 | 87.66 | 137.02 |

Router2 on seed 3 came down to 60,226 overused wires at iteration 5 and stayed there (60,710 at iteration 6).
Router1, out of 306,425 arcs:

| seed | seconds | arcs left | last 1,000 arcs (seconds) |
| --- | --- | --- | --- |
| 1 | 934 | 252,379 | 5.9 |
| 2 | 1,039 | 244,506 | 23.3 |
| 3 | 1,007 | 249,093 | 4.6 |
| 4 | 1,080 | 255,774 | 5.7 |

After 17 minutes the four seeds are where seeds 2 and 3 of 3284342 were, about a fifth of the arcs routed.

The seed-2 placement had the histogram in the upper right, the cluster unit down the left side and in bands
across the middle, the lanes between them and in the lower half, and the receivers and the framer in their regions
beside the banks. Its picture was replaced by that of the three-band layout (`pnr_g8_layout.md`).

## 0269436 with the histogram block RAMs placed

The placement of 0269436 showed each histogram bank's nine block RAMs spread over up to 90 columns (bank 1 from
x 6 to 89 on seed 2), so every bank's write data and sweep outputs crossed the die. `flow/floorplan.py` now puts
banks 0 to 3 on block-RAM row 22 and banks 4 to 7 on row 46, in partition-column order (`doc/pins.rst`, Floorplan).
On the same netlist and seeds:

| | seed 3 before | seed 3 after | seed 2 after |
| --- | --- | --- | --- |
| wire after placement | about 790,000 | 696,085 | 733,248 |
| rx left word estimate | 121.73 MHz | 145.33 MHz | 118.13 MHz |
| rx right word estimate | 118.16 MHz | 92.41 MHz | 132.33 MHz |
| tx word estimate | 128.65 MHz | 130.29 MHz | 116.21 MHz |
| core estimate | 49.51 MHz | 61.84 MHz | 49.35 MHz |
| reference estimate | 87.66 MHz | 87.80 MHz | 102.08 MHz |
| router2 overused wires, iterations 3, 5, 7 | 70,162, 60,226, stalled | 57,532, 41,917, 39,122 | not run |
| router1 arcs left after about 9 minutes | 263,797 | 216,677 | |

Router2 again turned back up after iteration 7 (40,355 and 42,462 at iterations 8 and 9) and was stopped. In its map
the block-RAM outputs fell from 7,445 to 2,152 and the bank write data from 5,265 to 1,585, and the histogram's
ranking (`rank.merged`, `entry_sum`, `list`, together 11,491) now carries most of the overuse. On seed 3 the rx right
estimate fell to 92.41 MHz, because bank 7's block RAMs reach x 120 on row 46, inside the rx right region; keeping
the rows clear of the receiver regions is the next floorplan step. Router1 on the seed-3 placement left 216,677 of
306,425 arcs after 539 seconds and 187,407 after 979 seconds, about 66 arcs a second by then and falling, ahead of
every earlier placement at the same time but on the same course. The run was stopped when the machine was shut
down.

## What limits the route

Router2's congestion map of seed 3 at iteration 5 counts overuse per net (a wire that two nets share counts for
both). It is spread over the two large units, not one hot spot:

| unit | share | | net | overuse |
| --- | --- | --- | --- | --- |
| histogram and seeding | 36.7 % | | `core.histogram.bank_bins` (sweep block-RAM outputs) | 7,445 |
| cluster unit | 36.5 % | | `core.histogram.rank.merged` | 5,445 |
| lanes | 12.7 % | | `core.histogram.bank[*].bank.write_data` | 5,265 |
| stitched records (`core.energy`) | 3.2 % | | `core.energy` | 4,158 |
| receivers | 2.9 % | | `core.histogram.pair_coarse` | 3,539 |
| rest | 8.0 % | | `core.cluster.group_claims` (the new lane copies) | 3,259 |

By wire type the overuse sits on the general routing, mostly the two-tile wires (V02 14,953, H02 7,698), the
six-tile wires (H06 11,419, V06 3,349) and the switch-box wires nextpnr types as NONE (12,050), while no slice input
wire is overused. Three quarters of the two-tile wires are in use in that iteration. The image needs more wire than the
device has where the histogram and the cluster unit sit, so the route waits on less logic in those two units, which
are 20,446 and 22,742 LUT cells against the plan's 12,000 and 14,100, rather than on the placer or the router.

Next steps, in order: cut the histogram's ranking and maxima and the cluster slots towards their planned size, with
the sums of the sixteen slots to the finalizer and the lane copies as the first cluster nets to shorten; then route
again on several seeds with router1 and allow several hours; grade 7 after that.

Not run: a completed route, hence no routed clock, hold or crossing figures, no bitstream, and no grade-7 run.
