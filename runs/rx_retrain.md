# Retrain paths of the aligner in the receiver testbench

The line coverage record (`coverage.md`) lists eleven lines of `tpg_rx_module.sv` that no testbench reached: a link
reset or retrain request while a module trains, a deskew that misses a marker, and a failed check frame. The new
retrain case of `tb/rx` (seed 6 in `make unit-rx`) reaches all of them. When a module trains depends on the seed, so
the testbench places every fault of the case itself, watching the aligners: a link reset two crossings after the first
crossing in which no module checks frames yet and a module that can lock trains with a pair past its search, a retrain
request to module 1 once it trains with a pair locked, a bad frame two crossings after modules 0 and 2 enter the
8-frame check, and a second request to module 0 once modules 0 to 2 are in lock. Module 3 has pair 1 24 bits (six
words) behind the other two, beyond the 4 words that the deskew accepts. What each fault must do is given in the
verification plan (Receiver testbench).

```
link reset in crossing 44: 3 modules that can lock training, 1 of their pairs past the search
module 2 failed its check in crossing 138 on the header fault in crossing 137 (try 1)
retrain request to module 1 in crossing 241, lock 0, pairs locked 001
module 0 failed its check in crossing 365 on the crc fault in crossing 364 (try 1)
retrain request to module 0 in crossing 511, lock 1, pairs locked 111
module 0 relocked 102 crossings after losing lock in crossing 511 (taps 48 32 40, margins 393 490 593 ps)
module 3: never locked, pairs given back 19 times (19 deskew failures)
28615 passed, 0 failed
```

That is the run on the RTL of main. On the grade-7 RTL every line is the same except that module 3 gave its pairs
back 18 times.

No design fault was found. The specification says that a link reset makes every enabled module lose lock and
retrain (Fast commands), and that every loss of lock is counted as a retrain (Loss of lock and retrain). The
testbench reads this as: a module that trains retrains but counts nothing, because it had no lock to lose, and the
RTL does exactly that. The top-level testbench and the reset case of `tb/rx` send the link reset to modules in lock
only.

## Line coverage

A `--coverage-line` build of `tb_rx` (same sources and flags as `tb/rx/run.sh`), run on the six cases of
`make unit-rx` with the drift at 75 ps, merged with `verilator_coverage` and counted with `tools/line_coverage.py`
on the seven receiver and timing files:

| runs | RTL of main: `tpg_rx_module.sv` | seven files | grade-7 RTL: `tpg_rx_module.sv` | seven files |
| --- | --- | --- | --- | --- |
| main 1, main 2, reset 3, edges 4, drift 5 | 151 of 162 | 506 of 525 | 163 of 174 | 534 of 558 |
| the same and retrain 6 | 162 of 162 | 517 of 525 | 174 of 174 | 545 of 558 |

On the RTL of main the eight lines left are in `tpg_timing.sv`, which `tb_timing` covers. The grade-7 RTL leaves five
lines of `tpg_rx_search.sv` as well, the three returns of its new function `run_centre` and their conditions. The
function is called from continuous assignments, and these runs set pairs to taps 0 and 8 from runs cut by tap 0, so we
take this for Verilator's counting of function lines (see `coverage.md`, decode lines) and did not look further. The
annotated counts of the new lines on the RTL of main: 5 for the retrain in training (four modules at the link reset
and one request), 19 for the failed deskew and 2 for the failed check. `make coverage` measures the top-level
testbench alone and does not include these runs.

## Bad inputs

`tb/rx/bad_inputs.sh` (in `make rx-seeds`) builds `tb_rx` on six planted RTL faults and runs five broken cases. Each
must fail with the message of the check it is aimed at. The table is from the run on the RTL of main (commit
6df3925). After the grade-7 pipelining was merged (3efc964), the aligner tests a registered request and a registered
check result, so the first and third faults are planted on those lines (`if (request)` and `if (check_failed)`), and
every bad input was caught with the same messages (the count of the sixth is 3,715 there).

| bad input | kind | first message |
| --- | --- | --- |
| a training module ignores a link reset or request | RTL | `module 0: no pair retrain after the link reset` and `module 2: pair 0 is not back in the search two crossings after the link reset` |
| the aligner keeps its lock flag on a retrain | RTL | `module 0 is in lock two crossings after the retrain request` |
| the 8-frame check never fails | RTL | `module 2 locked although check frame 137 had a header fault` |
| a deskew window of 7 words | RTL | `module 3 locked although a pair lies beyond the deskew range` |
| pairs never report lock | RTL | `module 3 never had its pairs locked and given back` |
| retrains counted outside lock | RTL | `module 3 without lock counted crc 0 retrain 3707 mismatch 0` |
| link reset sent in crossing 900 instead of placed, modules in lock | case | `module 0 is already in lock at the link reset` and `the link reset met no training module with a pair past its search` |
| link reset of the reset case moved to crossing 40 | case | `module 0 is not in lock at the link reset` |
| link reset not placed | case | `the link reset never reached the receivers`, `module 0: the crc fault never met a check (0 tries)` and `module 1 never got its retrain request` |
| retrain case cut to 505 crossings | case | `module 0 never got its retrain request` |
| drift case cut to 1,300 crossings | case | `the drift did not run to its end (crossing 1385) by crossing 1292` |

Every check that the retrain and drift cases add failed at least once in this table. The fault "retrains counted
outside lock" also fails the retrain counts of modules 0 to 2 (`module 1: 781 retrains counted, 0 expected`), which
now expect nothing from a link reset that meets a training module. The drift case's CRC and retrain counts are the
existing checks, and `tb/rx/run.sh` sees them fail on a drift of 700 ps. A first version of the check
that the link reset meets a training module with a pair past its search also counted module 3, which always trains,
and passed on the case with the link reset moved into lock. It now counts only modules that can lock.

## Not checked

The retrain request comes straight into the `retrain_request` port of `tpg_rx_side`. The register that drives it
(LINK_CONTROL) is not built, and `fjord_tpg_top` ties the port low, so no testbench reaches it from the register bus.
The retrain case runs on one seed in CI, and seeds 1 to 30 were run once by hand on both RTLs, all passing. That run
found two faults of the first version of the testbench, both fixed. It sent the link reset in a fixed crossing (70),
which in seed 10 met no pair past its search, and a rule that waited for every module to be in its training state
never sent it in seeds 8 and 10. And it excused the missed frames of a module after a request from the request's
crossing on, while the frame of the crossing before is still arriving and is lost as well (10 of 20 seeds failed on
that one frame).