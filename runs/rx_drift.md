# Phase drift after lock in the receiver testbench

The specification (Input frame, Phase drift) assumes that a front end's phase moves by at most 0.5 ns either way
from its value at lock, and says that the receiver takes that drift with no action and no errors. The centring,
however, locked 31 % of the pairs less than 500 ps inside their passing range (Receivers, Centring). The drift case
of `tb/rx` measures what that means. Once every module is in lock, every pair moves by the allowance one way over
200 crossings, holds for 150, moves through zero to the allowance the other way over 400, holds for 150 and comes
back over 200. At 500 ps that is 2.5 ps per crossing, slow against the frame and against a relock, and the receiver
has no tracking, so the rate does not matter as long as it is slow. The case passes with no CRC error, no retrain and
no missed frame.

The testbench's passing range is 1,283 ps (a bit of 2,083 ps less 400 ps of uniform jitter either way), so a pair
exactly in its middle keeps 141 ps at 500 ps of drift. A pair takes a drift as long as its margin at lock, the
distance from its sampling point to the reach of the jitter, is larger than the drift. At the start of the drift
the testbench prints each pair's margin at both extremes, and `tb/rx/drift_sweep.py` checks that no seed fails
while every pair stays outside the reach of the jitter.

## Results

`make rx-seeds` ran `python3 tb/rx/drift_sweep.py --jobs 3 --search` over seeds 1 to 68 of the drift case (module
kinds as in the main case, random phases and skews from the seed), once on the receiver RTL of main (commit 6df3925
of this work, RTL as in 3a59961) and once after merging the grade-7 pipelining of the receivers (merge commit
3efc964, and again with identical results after the next merge, 181e548). On the RTL of main:

```
drift of 500 ps: 1 of 68 seeds passed, failed: 1 2 3 ... 61 63 64 65 66 67 68
smallest sampling margin at the first lock: 78 ps
  250 ps: 62 of 67 seeds passed
  125 ps: 4 of 5 seeds passed
  62 ps: 1 of 1 seeds passed
  93 ps: 0 of 1 seeds passed
  77 ps: 1 of 1 seeds passed
  85 ps: 0 of 1 seeds passed
  81 ps: 0 of 1 seeds passed
largest drift that every seed takes: 77 ps (fails at 81 ps on seeds 17), confirmed on 68 of 68 seeds
```

The search runs again only the seeds that failed at the larger drift, because a seed that takes a drift takes any
smaller one. The confirming run at 77 ps on all 68 seeds bears that out, and the rows of 250 and 125 ps below count
the seeds that were not run again as passed.

| drift either way | RTL of main: seeds passed | failed | grade-7 RTL: seeds passed | failed |
| --- | --- | --- | --- | --- |
| 500 ps (specification) | 1 of 68 | all but 62 | 2 of 68 | all but 49 and 64 |
| 250 ps | 63 of 68 | 4, 11, 12, 17, 31 | 58 of 68 | 4, 6, 11, 12, 13, 17, 31, 38, 47, 55 |
| 125 ps | 67 of 68 | 17 | 66 of 68 | 17, 55 |
| 81 ps | 67 of 68 | 17 | 67 of 68 | 17 |
| 77 ps | 68 of 68 | | 68 of 68 | |

The grade-7 pipelining changes when the pairs' settings take effect, so the same seed can lock at other taps, but
the spread is the same. On both, the limit is seed 17, whose pair 0 of module 2 locked 78 ps from the reach of the
jitter.

Every failing seed had a pair whose margin at one extreme was below zero, from -10 ps (seed 59 on the RTL of main) to
-378 ps (seed 17), and the seeds that passed at 500 ps had 15 to 17 ps left. The failures came as 1 to 9 CRC errors
per seed, each followed by a retrain that recentred the module at the drifted phase, as the specification expects
for a drift beyond the allowance. At 81 ps, seed 17's pair came 3 ps inside the reach of the jitter and took a CRC
error in its hold, so the 150 crossings of a hold are long enough for this jitter. `drift_sweep.py` fails a seed
that takes an error with every pair outside the reach, and none did.

`make unit-rx` runs the drift case on seed 5 at 75 ps, the largest figure that every seed takes rounded down, so that
CI guards against a receiver that takes less. Seed 5 was chosen before any drift had been run, and on the RTL of main
it fails at 500 ps (7 CRC errors, smallest margin at the extremes -235 ps). The run of 500 ps over the 68 seeds is a
listed miss: `make rx-seeds` ends in the drift sweep, which fails while any seed fails.

## Bad inputs

`tb/rx/run.sh` sees the drift case fail at 700 ps, beyond half the passing range (`drift of 700 ps: CRC errors 2 4 4
3` on the RTL of main, `4 4 2 2` on the grade-7 RTL), and `tb/rx/drift_sweep.py --binary /bin/false` fails every seed
with `the drift did not run`. Its other check, a seed that fails while every pair stays outside the reach of the
jitter, was not seen to fail. We tried it on `tb_rx` built with DELAYF models of 28 ps taps (seeds 1 to 6 at 75, 200
and 300 ps) and of a 200 ps insertion delay (seeds 1 to 6 at 250 ps, 1 to 9 at 400 ps), which put the testbench's
margins off by up to 360 and 200 ps, and every seed that failed had a pair inside the reach by the testbench's
reckoning.

## Cause

The drift allowance is the margin at lock, and the centring sets that margin only coarsely. It knows each edge of the
eye to within a scan step of 8 taps (200 ps) plus the points past the edge that pass their four crossings by chance,
so a run of passing points is often one or two points (200 to 400 ps) longer at one end than the error-free range.
The design holds no margin in reserve for this, and nothing tracks the phase after lock.

## Not checked

The drift is the same for the three pairs of a module and for every module, and only the triangle shape above was
run. The jitter is uniform and bounded, and the DELAYF taps are exactly 25 ps, so this says nothing about a real
delay line or about jitter with tails. Nothing was run on hardware, and the 0.5 ns itself is an assumed figure of
the specification.
