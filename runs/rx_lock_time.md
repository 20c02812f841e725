# Receiver lock time, retry taps of the pair search

The top-level testbench allows 600 crossings for a first lock and for a relock, and the receiver testbench had
measured up to 488 crossings for a first lock and 565 for a relock after a dead link. We traced the search engine
(`tpg_rx_search`) on the long locks of `tb/rx` and found two retries that move the delay to a tap where the pair
again lies between two eyes.

A bit is 2.08 ns, about 83 taps of 25 ps, and the DELAYF has 128 taps. When a round of the search rejects all 30
word phases, the delay moved up by 40 taps modulo 128. Below tap 88 that is about half a bit, which always leaves
the 32 taps between the eyes that the testbench's 400 ps of jitter gives. Across tap 127, however, 40 - 128 = -88
taps is one bit and 5 taps, so the next round samples within 5 taps of the phase that had just failed. On seed 23
of the main case, relocking after its CRC error, pair 8 went from tap 120 to tap 32 and spent 187 and then 171
crossings rejecting every phase. While a link is dead
the search keeps walking through these steps, which is why the relocks after a dead link were the longest.

A centring fails when the run of passing taps is shorter than four points, and the usual reason is that the eye
lies mostly below tap 0 or above tap 120. The retry went 40 taps above the tap the search had used. For an eye cut
off below tap 0 that is about half a bit further, where the pair lies between the eyes again. The first search
after a reset runs at tap 0, so this hit the first lock most often.

The fix changes both retries and nothing else. A round that finds nothing steps 40 taps, or 80 taps from tap 88 up,
which wraps to about half a bit the other way (tap 96 goes to 48). A failed centring retries one bit further in,
80 taps up from below tap 64 and 80 taps down from 64 up, where the same phase fits inside the scan. Both steps are
multiples of 8 taps, and the RTL adds them to the upper bits of the tap only.

## Results

The figures come from `tb/rx/lock_times.py`, which runs the receiver testbench binary on seeds 1 to 40 of the main
case and 1 to 8 of the reset case. The "before" binary was built from the sources of commit 3ec3937 with the same
testbench, whose relock lines now name the crossing in which the lock was lost. Percentiles are by nearest rank.

| event | seeds | before: min, median, 95 %, max | after: min, median, 95 %, max |
| --- | --- | --- | --- |
| first lock | main 1 to 40 (160 modules) | 91, 234.5, 455, 488 | 91, 224, 378, 476 |
| relock after a CRC error | main 1 to 8 | 94, 105, 292, 292 | 94, 105, 180, 180 |
| relock after a dead link | main 1 to 8 | 221, 430, 565, 565 | 221, 337.5, 359, 359 |
| relock after an rx reset | reset 1 to 8 (32 modules) | 106, 253.5, 355, 385 | 106, 250.5, 369, 385 |
| relock after a link reset | reset 1 to 8 (24 modules) | 94, 102.5, 180, 300 | 94, 102.5, 178, 184 |
| relock after a CRC error | main 1 to 40 and reset 1 to 8 | 94, 104, 208, 1002 | 94, 104.5, 184, 415 |
| relock after a dead link | main 1 to 40 | 221, 357, 538, 565 | 217, 332.5, 359, 366 |
| testbench runs failed | 48 | main 23, reset 7, reset 8 | reset 8 |

Before the change, seed 23 of the main case took 1002 crossings to relock after its CRC error, beyond the
testbench's own limit of 1000, and seed 7 of the reset case was still relocking from its link reset when its CRC
error arrived, so the error was not counted. Both pass now.

```
module 3 relocked 565 crossings after its link came back        (before, main seed 1)
module 3 relocked 359 crossings after its link came back in crossing 1720   (after, main seed 1)
```

We also tried two other changes. Retrying a failed centring 80 taps up (modulo 128) alone gave the same first-lock
figures as the fix, but left the dead-link relocks at up to 566 crossings. Starting the first round after a reset at
word 6, the latest word that a frame inside the arrival window uses, so that the seven unused words come last, made
the longest first lock 504 crossings on top of the fix, and we did not keep it.

## Cost

`yosys synth_ecp5 -nowidelut`, before and after, with no other change to the sources:

| synthesized alone | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 |
| --- | --- | --- | --- | --- |
| `tpg_rx_search` | 408 to 414 | 17 to 17 | 299 to 299 | 15 to 15 |
| `tpg_rx_links`, one side | 2,224 to 2,233 | 129 to 129 | 1,928 to 1,928 | 35 to 35 |

The image has two sides, so the change costs about 12 to 18 LUTs and no flip-flop. `tpg_rx_module` is unchanged. A
first version that wrote the steps as full 7-bit adds made `tpg_rx_search` 421 LUT4 and 20 CCU2C.

`flow/ooc_rx.sh` (grade 8, 160 MHz target, seed 1) gives 176.77 MHz before and 174.19 MHz after, and its critical
path after the change runs through the aligner's lock logic in `tpg_rx_module`, not through the search. We placed and
routed the same two netlists on seeds 2 to 7 as well:

| netlist | seeds 1 to 7, MHz | median | range |
| --- | --- | --- | --- |
| before | 176.77, 183.82, 179.47, 164.93, 170.82, 177.75, 174.43 | 176.8 | 164.9 to 183.8 |
| after | 174.19, 165.26, 173.91, 184.23, 170.94, 174.37, 172.92 | 173.9 | 165.3 to 184.2 |

The two spreads overlap, so we read the difference as placement noise. Every run passes 160 MHz, a third above the
120 MHz word clock. The figure in `ooc_units.md` (187.1 MHz) is from commit 19b445d, before later receiver changes.

## Not solved or not checked

The rx reset relock and the longest first lock hardly changed. They are two full rounds on pair 2, whose wave has
a period of 8 crossings: one between the eyes at tap 0, and one at the next tap that meets the right word near its
end. A different retry tap does not shorten that.

Seed 8 of the reset case fails before and after the change. After the rx reset, one pair of module 0 centred on a
run of four points from tap 0 to tap 24 and was set to tap 0, 24 taps inside the run's far edge. The far points had
passed their four crossings by chance in the edge of the eye, and the module took a CRC error 250 crossings later
with no fault in its stream. The 415-crossing relock has the same cause (a run from tap 0 to 40, set to tap 16).
This is a weakness of the centring rule, listed in the README, and the change does not touch it.

A retry can also follow a false acceptance rather than a cut eye. In the edges case (seed 4) pair 2 of module 0
accepted a wrong word at tap 0, and the retry at tap 80 fell between the eyes, so that module locked after 435
crossings instead of 320.

The steps assume 25 ps taps. A different tap delay changes how far in phase 40 and 80 taps are, but a failing
search still walks through eleven taps 8 apart (40, 80, 120, 72, 112 and so on), more than one bit, so it reaches
every phase in the end. Nothing was checked on hardware.

# Centring of a run that an end of the scan cuts

Seed 8 of the reset case failed because one pair locked at the edge of its eye, and the 415-crossing relock after a
CRC error had the same cause. We traced every centring scan of the 48 seeds with a copy of the receiver testbench
that printed each scan point's result together with its sampling margin, the distance from the sampling point to the
nearest place that a jittered edge can reach. The testbench knows that margin exactly, because every edge of a
module's streams lies at its arrival phase plus the delay, modulo a bit, after a sampling edge of eclk.

```
reset seed 8, pair 1, after the rx reset (tap, pass or fail, margin in ps)
0+ (0)  8+ (-200)  16+ (-400)  24+ (-200)  32- (0)  40- (200)  48+ (400)  56- (600)  ...  120- (116)
run of four points from tap 0 to 24, set to tap 0 (24 taps inside its far edge), margin 0 ps
```

Only tap 0 lay in the eye, at its very edge. Taps 8 to 24 are in the 800 ps that the testbench's jitter covers,
where the sampler sees the wanted bit in some crossings and its neighbour in others, and the neighbour often has the
same value. Four good crossings are then a weak test. Over the 48 seeds, counting every edge of a longest run that
lay inside the scan (1,507 edges), the run went on past the error-free range by:

| extra points | 0 | 1 | 2 | 3 | 4 |
| --- | --- | --- | --- | --- | --- |
| share of edges | 21 % | 43 % | 27 % | 8 % | 0.7 % |

A run inside the scan has such points at both ends, so its centre moves by half their difference only. A run cut by
tap 0 or tap 120 shows one edge, and the rule set the delay 24 taps (600 ps) inside it. Three extra points put the
sampling point at the reach of the jitter, and four put it inside.

## Fix

A cut run now sets the delay 32 taps inside its far edge, one scan step more, and needs five points instead of four.
A cut run of four points is retried one bit further in, like a run that is too short. We chose the distance on the
recorded scans of the old design, which the change does not alter, by computing the margin that each distance would
have given the 563 cut runs of the 48 seeds:

| distance from the far edge | runs retried | smallest margin | below 0 ps | below 200 ps | below 500 ps |
| --- | --- | --- | --- | --- | --- |
| 24 taps (before) | 0 | -178 ps | 6 | 69 | 379 |
| 28 taps | 82 | -78 ps | 2 | 30 | 226 |
| 32 taps | 85 | 22 ps | 0 | 6 | 221 |
| 36 taps | 158 | 122 ps | 0 | 4 | 193 |
| 40 taps | 165 | 54 ps | 0 | 17 | 263 |

None of the six sets below 0 ps under the old rule became a module lock. Their pairs went back to the search before
their modules locked, which cost time but no data. The lock of seed 8 sat at exactly 0 ps and passed the module
check of 8 good frames. 36 taps has a slightly better worst case than 32, but it retries almost twice as many runs,
and each retry costs about 90 crossings.

The receiver testbench now checks at every lock and relock that each pair of the module samples outside the reach of
its jitter, and prints the three margins. On the old centring this check fails in seed 8 of the reset case, at the
lock itself rather than 250 crossings later at the CRC error:

```
FAIL at 424191667: module 0: pair 1 locked at tap 0, 0 ps from the reach of the jitter
```

## Results

From `tb/rx/lock_times.py`, before (commit 9cc1b8a) and after, with the same testbench. The lock times of the old
centring are the same as in the section above.

| event | seeds | before: min, median, 95 %, max | after: min, median, 95 %, max |
| --- | --- | --- | --- |
| first lock | main 1 to 40 (160 modules) | 91, 224, 378, 476 | 92, 234, 358, 476 |
| relock after a CRC error | main 1 to 40 and reset 1 to 8 | 94, 104.5, 184, 415 | 93, 106, 181, 196 |
| relock after a dead link | main 1 to 40 | 217, 332.5, 359, 366 | 232, 345.5, 364, 432 |
| relock after a link reset | reset 1 to 8 | 94, 102.5, 178, 184 | 93, 104, 172, 193 |
| relock after an rx reset | reset 1 to 8 | 106, 250.5, 369, 385 | 105, 259.5, 370, 385 |
| sampling margin at lock | 48 seeds (about 1,010 pairs) | min 0 ps, 5 % 187 ps, median 526 ps | min 22 ps, 5 % 363 ps, median 556 ps |
| pairs locked less than 500 ps inside | 48 seeds | 458 of 1,011 | 326 of 1,008 |
| testbench runs failed | 48 | reset 8 | none |
| first lock | main 41 to 60 (80 modules) | 94, 202.5, 379, 456 | 96, 216.5, 379, 455 |
| relock after a CRC error | main 41 to 60 | 91, 103, 181, 191 | 93, 106.5, 181, 197 |
| relock after a dead link | main 41 to 60 | 215, 342, 359, 363 | 220, 341.5, 364, 438 |
| sampling margin at lock | main 41 to 60 (360 pairs) | min 50 ps, 5 % 230 ps, median 520 ps | min 250 ps, 5 % 357 ps, median 550 ps |

The longest first lock is unchanged and its 95th percentile is shorter, while the median is 10 crossings longer
because of the retries. The longest relock after a CRC error fell from 415 to 196 crossings, because edge locks no
longer fail the module check. The longest relock after a dead link grew from 366 to 432 crossings (438 in seeds 41
to 60). In seed 32 of the main case, pair 11 of module 3 had a run of four points from tap 96 to 120, which the old
rule set at tap 120 with a margin of 389 ps and the new one retries:

```
module 3 relocked 338 crossings after its link came back in crossing 1720   (before)
module 3 relocked 432 crossings after its link came back in crossing 1720 (margins 511 611 472 ps)   (after)
```

We also tried eight good crossings per scan point instead of four. The edges with no extra point rose from 21 % to
36 %, and those with two or more fell from 36 % to 14 %, but every centring took about 35 crossings longer (first
lock 112, 261, 418, 517), so we did not keep it.

## Cost and timing

`yosys synth_ecp5 -nowidelut`, before and after:

| synthesized alone | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 |
| --- | --- | --- | --- | --- |
| `tpg_rx_search` | 414 to 419 | 17 to 17 | 299 to 299 | 15 to 15 |
| `tpg_rx_links`, one side | 2,233 to 2,234 | 129 to 129 | 1,928 to 1,928 | 35 to 35 |

No register was added, and the search state keeps its layout. The first version tested the cut flags in the decision
between locking and retrying. They depend on the run's start, a subtraction, and that put a carry chain in front of
the mode and most of the state: `flow/ooc_rx.sh` gave 148.04 MHz, below the 160 MHz target, with its critical path
from `check_centre` through the comparison into `decide_next`. The decision now tests the four-point case with
constants (a cut run of four points ends at point 3 or 15), and the cut flags only choose the tap.

| `flow/ooc_rx.sh`, grade 8, seed 1 | TRELLIS_COMB | TRELLIS_FF | Fmax |
| --- | --- | --- | --- |
| before | 2,999 | 1,928 | 174.19 MHz |
| first version | 3,103 | 1,928 | 148.04 MHz (fail) |
| after | 3,052 | 1,928 | 180.83 MHz |

After the change the critical path is in the aligner of module 2 (`tpg_rx_module`), as before. These runs used the
commands of `flow/ooc_rx.sh` with nextpnr on one thread instead of two. The before figure equals the one recorded
above with two threads.

## Not solved or not checked

The drift allowance of the specification (Input frame, Phase drift) needs the sampling point within 0.1 ns of the
centre of a 1.2 ns passing range. The centring knows each edge only to within a scan step (200 ps) and the extra
points, so it cannot promise that, for runs inside the scan as well as for cut ones. In the testbench, whose passing
range is 1.28 ns, 31 % of the pairs locked less than 500 ps inside it (smallest 22 ps). More checks per point narrow
the spread of the edges but lengthen every lock, and a finer step near the edges would need a second pass over the
delay.

Four extra points at a cut edge leave at most 200 ps, and five would set a pair inside the reach of the jitter. Five
were never seen in 68 seeds, and the testbench check would fail such a seed.

The margin that the testbench computes assumes 25 ps taps, as in its DELAYF model. In the traces of the old design,
two of the 7,766 scan points inside a wanted eye failed a crossing although their computed margins were 29 and 51
ps, which we did not explain here (the cause, a CRC bit taken for the header bit, is in `rx_scan_points.md`). The change adds no register, and `make fourstate` passes (74 checks, and the planted
fault is caught). Nothing was checked on hardware.
