# Centring of the pair search: margins now, and a proposal

The phase drift allowance of the specification (Input frame) needs the sampling point within about 140 ps of the
middle of the passing range. In the receiver testbench the range is 1,283 ps wide (a bit of 2,083 ps less 400 ps of
jitter either way), so a pair in its middle has 641 ps of margin, and one with less than 500 ps cannot take the
allowed drift. `tb/rx/lock_times.py` on the sources of the grade-7 pipelining (`ooc_g7_paths.md`, every run
passed) gave:

```
seeds 1 to 40 of the main case, 1 to 8 of the reset case
sampling margin of 1008 pairs at lock: min 22 ps, 5 % 361 ps, median 560 ps, 313 below 500 ps
seeds 41 to 60 of the main case
sampling margin of 360 pairs at lock: min 92 ps, 5 % 345 ps, median 547 ps, 117 below 500 ps
```

That is 430 of 1,368 locks (31 %) below 500 ps, the figure that the specification gives for seeds 1 to 60.

## Why the edges are not found more finely now

The centring knows a pair only through bit `k` = 0, one bit per crossing. A sampling point `d` ps inside the reach
of the jitter is wrong only when a neighbouring bit differs (about half the time) and the jittered edge crosses it
(`d` / 800 for the testbench's uniform jitter), so a crossing fails with a probability of about `d` / 1,600 ps.
Four checks per scan point miss a point 200 ps outside the range with a probability of 0.59, which is why the
passing runs overshoot their ends by one or two points. Finding an edge to one tap (25 ps) with 90 % confidence
from this bit takes about 150 crossings per tap, which the 600 crossings allowed for a lock cannot hold.

## Proposal: fine edges from the module's CRC

A whole frame gives far more evidence. On one pair, about 60 of its 120 bits have a differing neighbour on the
side of the edge, so a sampling point one tap (25 ps) inside the reach of the jitter gives a CRC error in about
85 % of the frames (1 - (1 - 25/800)^60), and three clean frames rule it out with better than 99 % confidence. We
propose a training step between the deskew and the 8-frame check:

1. The coarse scan and its centre stay as they are, so every pair of the module starts well inside its range.
2. The aligner, already in frame with its three pairs, reports the CRC result of every frame to the search engine.
3. The engine takes the pairs of the module one at a time and bisects each edge between the coarse centre and the
   first failing scan point beyond it: 5 probes for a 32-tap interval, each a move of a few taps and three frames
   (the frame during the move is not counted). The other two pairs stay at their coarse centres, so an error
   belongs to the pair under test.
4. The delay is set to the middle of the two fine edges. A cut run keeps its far edge and is moved one bit
   inwards first, as the retry already does.

Moves must go both ways (DIRECTION high for a step down), because a reload from tap 0 costs up to 254 clocks, 8.5
crossings, per probe. With moves of at most 16 taps, a probe costs about 4 crossings, an edge 20, and a module 120
crossings on top of its lock time now. The longest first lock of this run (481 crossings) would then come close
to the 600 that the top-level testbench allows. Checking each coarse scan point twice instead of four times would
save about 15 crossings, and its extra chance passes would cost nothing once the fine step follows, but the margin
to the allowance stays small and has to be measured.

What it needs: a CRC-result port from each aligner to the search engine through `tpg_rx_links`, a fine-search
state in the engine's word (two 7-bit edges and a probe count fit in the centring word after the scan), and the
pair's direction output driven again. We estimate 60 to 100 LUT cells per side. It was not built in this work,
because it changes `tpg_rx_links`, which was not open to this work, and the receiver testbench's lock allowances.
