# Histogram seeding with log-depth moves, out of context (not kept)

We reworked the ranking and the candidate selection to cut their wide selects, measured the unit out of context
and did not keep the RTL. The unit lost 739 of its 20,580 LUT cells, but it kept its critical loop, lost frequency
on one seed of each grade and fell just below 64 MHz on seed 2 of grade 7. The whole image had meanwhile routed on
grade 8 without the change (`pnr_g8_routed.md`). The new unit-testbench crossings were kept.

## Why

Before the first complete route, the router2 congestion map put about 17 % of the overused wires on
the ranking (`rtl/tpg_histogram_rank.sv`) and a large part of the maxima's 15 % on stage D of
`rtl/tpg_histogram_maxima.sv`, which picks the first six of the 18 blocks. Both were built around wide one-hot
selects. In the ranking every list place could take any of the six new keys, so each new key fanned out to all
sixteen places and every place gathered six keys besides its own shifter. In stage D each of the six candidates
was a 41-bit OR over 13 to 18 blocks.

We first synthesized each module alone (`synth_ecp5 -nowidelut`) and took parts out one at a time to see what
they cost. The ranking was 4,052 LUT4, 893 CCU2C and 144 DPR16X4. Of that, the list shifter with its occupancy
flags was about 1,800 LUT4, the one-hot insert of the new keys about 1,600, and the candidate store's read-back
about 770 LUT4 plus the 144 DPR16X4. The 111 comparators (96 in the merge, 15 among the new keys) made up most of
the carry cells. Stage D was about 2,300 of the maxima's 5,081 LUT4.

## Change that was tried

The ranking's entry stage now sorts the new keys, using the fifteen comparisons it already made, so each clock
merges two sorted lists. The comparisons between list and new keys then form a staircase, and only list place i
against new key j with i + j < 16 can matter, which is 81 comparators instead of 96. The list moves down by shifts
of 4, 2 and 1 places as before, and the new keys move into the gaps by shifts of 8, 4, 2 and 1. In both networks a
key bit feeds at most two multiplexers. The valid bit left the key, because an empty place is all zeros and every
maximum has a sum of at least one. A seed is valid when its place is below the seed count.

Two details keep the networks collision-free. A list entry that is pushed past place 15 has a truncated shift
that can be smaller than the shift of an entry above it, so it is held in place instead. The list is full then, so
another entry or a new key covers it. New keys that fall off the end are held the same way.

Stage D moves every block with a maximum towards place 0 by the number of blocks before it without one, in steps
of 1, 2, 4, 8 and 16 (the usual compaction network). Stage C registers that count per block in place of the six
one-hot selects. Maxima beyond the cap end past place 5 and drop out. Candidates past the last maximum now carry
stale data, which the ranking never reads.

| part, synthesized alone | LUT4 before | LUT4 after | CCU2C before | CCU2C after |
| --- | --- | --- | --- | --- |
| ranking | 4,052 | 3,740 | 893 | 793 |
| maxima | 5,081 | 4,762 | 2,776 | 2,796 |

In the ranking the sort costs about 560 LUT4, the spread of the new keys about 1,190 and the list shifter with the
final select about 1,510. A first try that sorted the keys but still inserted them by one-hot select came to 4,256
LUT4, more than before, so the spread network is what pays for the sort.

## Results

`flow/ooc_histogram.sh`, seed 1, target 64 MHz. "Before" is the unchanged tree at commit 3ec3937.

| grade | run | LUT4 | CCU2C | DPR16X4 | FF | LUT cells | routed arcs | Fmax |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 8 | before | 11,390 | 4,163 | 144 | 10,969 | 20,580 | 89,656 | 78.70 MHz |
| 8 | after | 10,811 | 4,083 | 144 | 10,947 | 19,841 | 84,977 | 79.09 MHz |
| 7 | before | 11,390 | 4,163 | 144 | 10,969 | 20,580 | 89,531 | 68.43 MHz |
| 7 | after | 10,811 | 4,083 | 144 | 10,947 | 19,841 | 84,940 | 68.08 MHz |

LUT cells count a LUT4 once, a CCU2C twice and a DPR16X4 six times, as in `doc/specification.rst`. Counted by
instance name in the flattened netlist, the ranking goes from 6,599 to 6,170 LUT cells and the maxima from 10,275
to 9,966. In the whole-image netlist of `flow/synth.sh` the histogram goes from 20,439 to 19,681 LUT cells and
the image from 65,583 to 64,889.

The frequency does not improve. On seed 2 of grade 8 the unchanged tree reached 81.27 MHz and the reworked one
72.12 MHz, against 78.70 and 79.09 MHz on seed 1. The critical path stays in the loop from the new keys through a
comparison and the merge back into the list. Its logic is 3.1 ns in all four runs below and the rest, 9.2 to
10.8 ns, is routing, so the placement decides the figure.

| grade 8 | wire after placement | routed arcs | router1 | Fmax |
| --- | --- | --- | --- | --- |
| seed 1 before | 178,727 | 89,656 | 219 s | 78.70 MHz |
| seed 1 after | 181,538 | 84,977 | 259 s | 79.09 MHz |
| seed 2 before | 162,424 | 89,601 | 236 s | 81.27 MHz |
| seed 2 after | 173,137 | 84,986 | 137 s | 72.12 MHz |

The router times depend on the load on the machine and say little. The static placer moves the wire by 10 % or
more with small netlist changes. A variant that counted the empty blocks in stage C (about 50 cells fewer) placed
with 221,280 of wire on seed 1, its placer estimate was 63.06 MHz, and its route was stopped after 13 minutes, so
it was not kept.

Grade 7 has less room. Seed 1 placed with 173,959 of wire after against 178,021 before and reached 68.08 MHz
against 68.43 MHz. Seed 2 missed the target by a hair, at 63.93 MHz (3.77 ns logic and 11.88 ns routing on the same
ranking loop), where the unchanged tree reached 70.49 MHz. The committed seed of `flow/ooc_histogram.sh` is 1, but
on this evidence the rework costs grade-7 margin on some placements.

## Checks

With the rework, the histogram unit testbench passes all suites, including the gaps suite at generator seeds 1 to 8. Its main
suite gained 48 crossings with six isolated peaks in every row pair and sums drawn from a few values, so most of
them fill the list and meet equal sums between the list and a new row pair. All 48 fail when a tie between a list
key and a new key goes to the new key. These crossings are in `tb/histogram/gen_vectors.py` and pass on the committed RTL,
and the committed RTL fails the suite when its own tie rule is turned the other way. With the rework, the top-level short run, lint and the model's unit tests pass.

Both modules were also compared clock by clock with the previous RTL in two throwaway Verilator benches. The
ranking alone saw 40,000 random candidate streams (22,138 with more than sixteen seeds, sums from ranges as small
as two values, gaps and resets), and the whole histogram unit saw 20,000 random crossings (13,664 capped, 18,193
with overflow, several thresholds, gaps and resets). Neither showed a difference. Each bench failed on a corrupted
expectation, and they caught a tie rule given to the new key, a list entry pushed out but still moving, and stale
places left occupied in stage D. The benches need the previous RTL and are not part of the tree.

## Decision

The rework saves about 1 % of the image's LUT cells and 5 % of the unit's arcs and does not shorten the loop that
limits the core clock, which on grade 7 is the margin that counts next. The merge itself is still about 4,500
cells and the store read-back about 1,700, and no structure was found that moves fewer bits at one merge per clock
with 24-bit keys. The RTL was therefore left as it was.

Not run: the whole image was not placed or routed with this change, and `make fourstate` and `make netlist-smoke`
were not run. Seeds other than 1 and 2 were not tried.
