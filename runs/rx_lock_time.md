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
