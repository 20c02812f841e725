# Two centring points that failed inside an eye

The record of the centring change (`rx_lock_time.md`, second part) left two scan points unexplained. In traces of
the old centring (commit 9cc1b8a) over seeds 1 to 60 of the main case and 1 to 8 of the reset case, two of 7,766
points inside a wanted eye failed a crossing although the testbench put them 29 and 51 ps outside the reach of the
jitter. With 400 ps of bounded jitter and 25 ps taps, such a point can't see a wrong bit, so either the eye and jitter
model, the DELAYF model or the design had to be wrong.

None of them was. Both points were in the eye of another bit, which the pair search had accepted in place of bit
`k` = 0. Both pairs were pair 2 of a quiet module, and the bit was `f[353]` of the previous frame (`w_2[117]`, three
bits before the header bit). In a quiet frame that CRC bit equals `bx[2]` for exactly 64 crossings in a row from
crossing 160 (and from 1568, and elsewhere), then departs from it, and each point failed in the first crossings after
it departed:

```
main seed 6, module 1 pair 2, boundary 0 slip 1 (scan in crossings 195 to 249)
  taps 0 to 48 pass, tap 56 (margin 29 ps) fails in crossing 227; f[353] follows bx[2] in crossings 160 to 223
reset seed 2, module 2 pair 2, boundary 16 slip 3 (scan in crossings 1599 to 1656, after the rx reset)
  taps 8 to 48 pass, tap 56 (margin 51 ps) fails in crossing 1634; f[353] follows bx[2] in crossings 1568 to 1631
```

The old trace marked as the wanted eye the run of points with a positive margin next to the longest passing run.
The margin is taken modulo a bit, so that label can't tell which bit lies in the eye. The specification describes
this false acceptance (Input frame, Pair mapping), and the module check then rejects it, so it costs time and no
data.

## How the sampled bit is found

`tb_rx` now prints every centring point with `+scan_trace`: crossing, module, pair, the engine's target tap, the tap
that the DELAYF model holds at that moment, the result, the margin, the eye index `floor((phase + 25 tap) / bit)`,
the boundary and the slip. For a fixed boundary and slip, bit `k` = 0 is sampled by one fixed edge of eclk, and a
later eye puts an earlier bit at that edge, so `4 boundary + slip - eye - skew` (modulo 120) is the same for every
point that samples bit 0. `tb/rx/scan_points.py` takes that constant from the scans that led to a module lock (a
module locks only when its pairs sample the right bits), for each run and again after an rx reset, which restarts
the word phase. Every point is then labelled with the bit it samples, relative to bit 0.

## Results

`python3 tb/rx/scan_points.py` over seeds 1 to 60 of the main case and 1 to 8 of the reset case, with the testbench of
this work on three receiver RTLs: that of 9cc1b8a (old centring), that of main (3a59961, run in `make rx-seeds` on
6df3925) and the grade-7 pipelining merged in 3efc964 (the same figures again on 181e548). Points outside the reach of
the jitter, by the bit they sample, as points and failed points:

| bit sampled | old centring | RTL of main | grade-7 RTL |
| --- | --- | --- | --- |
| -1 | 1,075, 969 failed | 1,427, 1,275 failed | 1,425, 1,282 failed |
| 0 (wanted) | 8,032, 0 failed | 8,677, 0 failed | 8,659, 0 failed |
| +1 | 6,291, 5,775 failed | 6,106, 5,602 failed | 6,117, 5,604 failed |
| +2 to +5 | 189, 146 failed | 178, 135 failed | 177, 135 failed |
| all points | 25,904 | 27,248 | 27,216 |

The two points of the old record are among the 50 at offset +3 on the old RTL (24 of which failed), and the new label
puts 8,032 points in the wanted eye where the old trace counted 7,766. In every run the engine's target tap equalled
the DELAYF model's tap at every point (every point of the three runs), so no move was lost. The sampled-bit constant
was the same for every locking scan of a run. Seed 8 of the reset case fails on the old RTL, as recorded before (its
edge lock), and it was still traced.

No model was changed. A point inside the wanted eye and outside the reach of the jitter never failed on any of the
three RTLs. `scan_points.py` now fails on such a point, and it runs in `make rx-seeds`.

## Bad inputs

`tb/rx/bad_inputs.sh` builds `tb_rx` on two DELAYF models that differ from what the testbench assumes and runs
`scan_points.py` on seeds 1 and 2 of the main case. Both must fail. With 28 ps taps, points that the testbench puts
inside the wanted eye fail (`main seed 1: module 1 pair 0 tap 104 failed in crossing 187 at a margin of 106 ps`, 25
such points over seeds 1 to 6 on the grade-7 RTL). With the taps saturating at 100, the script reports the engine's
target against the model's tap (`main seed 1: module 1 pair 0 at crossing 103: target tap 104, DELAYF at tap 100`).

## Not checked

The label rests on the scans that led to a lock. A run in which no module relocked after an rx reset would have no
constant for that part, and `scan_points.py` reports those points as placed nowhere (none in these runs). The
DELAYF model is an exact 25 ps per tap, and the jitter is uniform and bounded, so this says nothing about a real
delay line whose step varies, or about unbounded jitter.

The specification (Input frame, Pair mapping) says that in a quiet module no other position of any pair follows the
wave over 64 crossings. Over every `bx` from 0 to 65,535, `w_2[117]` follows `bx[2]` for up to 64 crossings in a row
(exactly 64 from crossing 160, for example), and `w_1[117]` and `w_1[118]` follow `bx[1]` for up to 32. The model test
checks four starting crossings, none of them at such a run.