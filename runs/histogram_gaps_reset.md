# Histogram unit testbench, short resets in the gaps suite

The `gaps` suite of `tb/histogram` leaves idle clocks between crossings and asserts a reset of 1 to 4 clocks before
crossings 10, 37 and 60, while up to three earlier crossings are still in the pipeline. At generator seed 4 three
checks failed on the sources of commit ccec6d2:

```
FAIL cycle 180: outputs of crossing 7 changed before the next first_out
FAIL cycle 597: first_out with no crossing in flight
FAIL cycle 598: outputs of crossing 34 changed before the next first_out
gaps4.txt: 87 passed, 3 failed
```

Every crossing driven after a reset matched the model at the unit's latency of 35 clocks. The failures sit on the
reset edge itself. At cycle 180 the first clock of the reset met the last read step of the ranking. The reset clears
`done`, but the seed and flag registers of `tpg_histogram_rank` and the crossing and valid registers of
`tpg_histogram` have no reset and load on that edge, so the outputs took the dropped crossing's result without a
first_out. At cycle 597 the reset came one clock later and was sampled together with the `done` pulse launched the
clock before. The testbench emptied its queue of crossings in flight first and then counted that pulse as a result,
and the second message follows from the first.

The specification (Clocks and resets) says that a core reset drops the crossings in flight, that the first crossings
delivered after it are complete, and that no port accepts a transfer while the logic behind it is in reset. The cluster
unit shares the core reset. It reads the seeds, flags and crossing only in the clock of `seeds_first`, and a
`seeds_first` sampled with the reset starts nothing, because its schedule register `tap` is cleared. The RTL therefore
meets the specification, and the testbench expected more than the specification states.

We changed the testbench and left the RTL alone. A `first_out` sampled while reset is asserted is not a transfer, and
the check that the outputs hold until the next `first_out` starts again after a reset. The check that no `first_out`
comes without a crossing in flight still applies from the first clock after the reset, as do the latency and the
word checks. `tb/histogram/run.sh` now runs the gaps suite at generator seeds 1 to 8.

| run | testbench before | testbench after |
| --- | --- | --- |
| gaps suite, generator seeds 1 to 200 | 49 seeds fail (23 stray `first_out`, 54 outputs changed) | 200 pass |
| `tb/histogram/run.sh`, gaps at seeds 1 to 8 | fails at seeds 4, 7 and 8 | passes in 31 s with the Verilator build |
| ranking read-back not cleared by reset (planted) | not run | fails at seeds 3 and 6 (latency 3 and 1 clocks, wrong seeds) |
| resets moved inside a crossing's twelve beats (trial build, not kept) | not run | 40 seeds pass |

The RTL is unchanged, so the unit's latency, its outputs and its LUT and flip-flop counts stay as in `ooc_units.md`.
Nothing in the specification says that a unit's outputs are valid only in its `first_out` clock, which is what the
cluster unit relies on. The suite still places its resets only between crossings.
