# Whole-image place and route after the second area cut, grade 8

The image of commit 6c067cf packed to 77,351 LUT cells (92.5 %) and did not route (`runs/pnr_g8_replan.md`). Two
more runs of that netlist with router2 (static placer, seeds 2 and 3, no floorplan) confirmed it: the overuse went
from 211,010 to 167,841 wires in three iterations of about ten minutes each, and both were stopped.

## Area cut

The units were cut without changing any output bit, port or unit latency. Figures are LUT cells of the whole-image
netlist counted by instance name (LUT4, two per CCU2C, six per DPR16X4), before and after:

| unit | before (6c067cf) | after (5b3e46a) | how |
| --- | --- | --- | --- |
| slot readers, 8 | 2,720 | 2,120 | four-word delay line and a shifter instead of the 360-bit frame |
| framer and output slot write | 2,110 | 1,416 | entries read just before their bits leave, not held twice |
| histogram and seeding | 26,792 | 20,444 | sweep copy in block RAM (+64 block RAMs), leading bin per 2x2 block, ranking by shifts |
| whole netlist | 71,957 | 64,282 | |
| packed by nextpnr | 77,351 (92.5 %), 63,812 FF, 128 DP16KD | 69,688 (83.3 %), 55,041 FF, 192 DP16KD | |

A cluster version that cleared its selects through the synchronous reset of registers took the image to 65,992
LUT cells (78.9 %) and 58,615 flip-flops, but it could not be placed: the static placer was still in strict
legalisation after 55 minutes on seeds 1 and 2, and HeAP stopped twice on its flip-flops:

```
ERROR: Unable to find legal placement for cell 'core.cluster.lane[1].merge.masked_1[1]_TRELLIS_FF_Q_12' of type 'TRELLIS_FF' after 10001 attempts
ERROR: Unable to find legal placement for cell 'core.cluster.finalizer.half[1].staged[0]_TRELLIS_FF_Q_174' of type 'TRELLIS_FF' after 10001 attempts
```

The cluster unit therefore stays at its block-RAM queue version.

## Floorplan

`flow/floorplan.py` now holds each receiver side, and the framer with the tx timer, beside its bank (doc/pins.rst,
Floorplan). The placer's estimates before routing, at 92.5 % without the floorplan and at 83 % with it:

| clock | target | 92.5 %, seed 2 | 83 %, seed 1 | 83 %, seed 2 |
| --- | --- | --- | --- | --- |
| rx left word | 120 MHz | 73.38 | 104.37 | 114.78 |
| rx right word | 120 MHz | 57.16 | 123.90 | 139.06 |
| tx word | 100 MHz | 91.06 | 119.66 | 114.85 |
| core | 48 MHz | 58.06 | 61.18 | 59.42 |
| reference | 40 MHz | 81.16 | 79.45 | 84.05 |

## Router

At 83 % router2 still stalled: seed 1 went from 169,072 overused wires to 102,303 in four iterations of about six
minutes and barely moved in the last one. Router2 congestion maps of the cluster unit alone put the overuse on the
lane-to-slot claim buses, which reach all sixteen slots. With the slot queues in distributed RAM the unit alone came
within 167 overused wires at iteration 38, and then the overuse grew again to 3,825 at iteration 78; router1 routed
the same placement completely at 95.9 MHz in 13 minutes. The flow now uses router1.

## Router1 on the whole image

The netlist of commit 5b3e46a (69,688 LUT cells, 83 %) was placed with the static placer and the floorplan on seeds
1 to 5; every seed placed in about 22 minutes. Router1 then ran on all five (seed 3 from its saved placement).
Router1 lists the arcs still queued, and an arc that rips up another puts that one back. The last progress lines,
out of 304,486 arcs:

```
seed    iterations |  w/ripup  wo/ripup |  w/r  wo/r |  remaining | batch(sec) total(sec)
1             6000 |     5926        73 |  993     7 |     304486 |     155.02     520.45
2           436000 |   128279    307720 |  445   555 |     215311 |       9.02    4277.55
3           344000 |   103978    240021 |  278   722 |     227154 |      16.79    3192.25
4           309000 |    89098    219901 |  293   707 |     230531 |      12.77    2454.54
5           278000 |    77843    200156 |  353   647 |     227094 |      15.89    2466.74
```

Seed 1 made no progress (every arc ripped up another) and was stopped. The other four drained their queues at 21
to 31 arcs a second, which would take another two to three hours, more than the session had left, so they were
stopped there. There are therefore no routed clock figures, no hold figures and no bitstream yet. The placer's
estimates for seeds 2 and 3:

| clock | target | seed 2 | seed 3 |
| --- | --- | --- | --- |
| rx left word | 120 MHz | 114.78 | 128.62 |
| rx right word | 120 MHz | 139.06 | 118.44 |
| tx word | 100 MHz | 114.85 | 122.62 |
| core | 48 MHz | 59.42 | 61.34 |
| reference | 40 MHz | 84.05 | 97.16 |

## What limits the route

A router2 run on seed 3 with congestion maps (`--router2-heatmap`) gave 123,304 overused wires after its second
iteration. Summed over the nets of each unit (a wire that two nets share counts for both), and for the nets that
carry most of it:

| unit | share of overuse | | net | overuse |
| --- | --- | --- | --- | --- |
| histogram and seeding | 36.0 % | | `core.cluster.merged` (lane-to-slot claims) | 16,082 |
| cluster unit | 34.2 % | | `core.histogram.bank_bins` (sweep block-RAM outputs) | 12,716 |
| lanes (reader, decode, sort, stitch) | 15.9 % | | `core.energy` (stitched records to both units) | 9,590 |
| core top level | 7.3 % | | `core.histogram.bank[*].bank.write_data` (nine block RAMs per bank) | 8,936 |
| receivers | 3.7 % | | `core.histogram.pair_coarse` (row pairs into the comparators) | 8,884 |
| rest | 2.9 % | | `core.histogram.rank.merged` | 7,694 |

Every other unit has routed alone on the full device, the histogram in each of its two cut versions
(`runs/ooc_units.md`). The cluster unit in its block-RAM queue version did not: router1 left 22,822 of its 90,917
arcs after 40 minutes, where the variant with the queues in distributed RAM routed alone in 13 minutes. The block
RAMs of the queues pull the sixteen slots apart, and the lane-to-slot buses must reach all of them.

In the seed-3 placement (its picture was replaced by that of `pnr_g8_third.md`) the histogram filled the upper
half, the cluster unit the lower middle, and the lanes wrapped round both because they feed both, with the receivers
and the framer in their regions beside the banks. The histogram's comparator rows and ranking
and the cluster's lane-to-slot buses are the dense parts. 192 of the 208 block RAMs are used, so both units are also
drawn to the block-RAM rows wherever they are.

Next steps, in order: the slot queues back in distributed RAM without the register-reset selects (about 3,100
LUT cells more, 64 block RAMs fewer, which also leaves room for the spy buffers), with registered copies of the
lane-to-slot buses per group of slots; the histogram's sweep copy, whose write data go to nine block RAMs per bank
and whose 2,304 output bits come from 64 block RAMs spread over the block-RAM rows, weighed again against the
distributed RAM it replaced; the module sort, now the largest unit after the histogram and the cluster (11,320 LUT
cells and 17,992 flip-flops), to pay for them; and only then grade 7.

Not run: grade 7, the routed clock-crossing delays, hold, the bitstream.
