# Model trials of the area re-plan's rule changes

The area re-plan proposes two changes to the model's rules. In step 2 a seed carries the coarse value of its own
bin, `min(4095, H >> 3)`, instead of the full `H`, and the merge shares a record by those values. Step 3 then makes
the coarse bins `min(1023, H >> 5)` with the threshold test `Hc >= max(T_seed >> 5, 1)`, and the seed-bin value
becomes 10 bits. Both were run on copies of the model's seeding in `model/tpgmodel/trials.py`, selected by
`--rule` of the figures run. The default rule is the model's own and calls the committed model unchanged, and the
`model` run below gives the same figures and misses as `make figures`. Commit 429b972, same mix and seed as the
figure of record:

```
python3 -m tpgmodel.figures --crossings 10000 --seed 1 --rule model
python3 -m tpgmodel.figures --crossings 10000 --seed 1 --rule seed-bin
python3 -m tpgmodel.figures --crossings 10000 --seed 1 --rule coarse-10
```

`coarse-10` has both changes, as the re-plan's step 3 builds on step 2. The copies are checked in
`model/tests/test_figures.py`: with the model's parameters the copy gives the model's output words on busy and seam
crossings, and the seeds of both trial rules equal those of the independent reference in `model/tests/reference.py`
on random histograms up to full scale.

| figure | part | model | step 2 (seed-bin) | steps 2 and 3 (coarse-10) | bar |
| --- | --- | --- | --- | --- | --- |
| clusters found | ordinary | 37,037 of 37,391, 99.05 % | 37,037, 99.05 % | 36,953, 98.83 % | 97 % |
| | busy | 26,513 of 27,549, 96.24 % | 26,513, 96.24 % | 26,441, 95.98 % | 97 %, missed by all |
| | seams | 11,242 of 11,312, 99.38 % | 11,242, 99.38 % | 11,206, 99.06 % | 97 % |
| | all | 74,792 of 76,252, 98.09 % | 74,792, 98.09 % | 74,600, 97.83 % | 97 % |
| effective RMS ratio | ordinary | 1.003 | 1.003 | 1.002 | 1.05 |
| | busy | 1.081 | 1.081 | 1.081 | 1.05, missed by all |
| | seams | 0.944 | 0.944 | 0.945 | 1.05 |
| | all | 1.017 (0.1108) | 1.017 (0.1107) | 1.016 (0.1106) | 1.05 |
| shared records | all | 11,018 | 11,018 | 11,033 | |
| with one saturated claimant | all | 0 | 0 | 0 | |
| with two or more | all | 0 | 0 | 0 | |
| directed ranking case | | kept by 3x3 sum | kept | kept | |

Both trials reproduce the re-plan's expected figures over the whole mix: 74,792 clusters and an RMS of 0.1107 for
step 2, and 74,600 clusters (192 more misses) with a ratio of 1.016 for step 3. Step 3 passes the re-plan's own go
criterion (at least 97.5 % and a ratio of at most 1.03 over the whole mix). Per part, neither step moves the busy
part's resolution, and step 3 costs 0.22 points in ordinary, 0.26 in busy and 0.32 in seam crossings. The busy part
is below the efficiency bar already with the model's rules (`runs/model_figures.md`), and step 3 widens that miss
from 0.76 to 1.02 points.

**Step 2.** Seeds, claims and misses are the same as the model's, and only the split of shared records moves. Over
the 10,000 crossings 5,523 of 76,549 valid cluster words differ from the model's, and the largest change of a
cluster energy is 1.5 %.

**Step 3.** Against the model it loses 230 clusters and finds 38 others. The lost ones are small (median 3.9 GeV,
seven above 20 GeV), 103 of them in busy, 88 in ordinary and 39 in seam crossings. A typical case is a small shower
two bins from a larger one (crossing 44, float cluster of 5.2 GeV at bin 13, 29). Its seed bin holds 39 coarse
units of the 12-bit bins against 37 in the bin between it and the larger shower, and 9 against 9 in 10-bit units,
so the tie goes to the earlier bin in raster order and neither is a maximum. The cause guess of the figures run
calls most of these misses "module sort, window" (170 of the 230), because a cell near the seed bin was also
dropped in the sort, so the table of causes overstates the sort for this rule.

**Saturated claimants.** No shared record in the mix has a saturated claimant under any rule. The largest seed bin
of the run holds 18,544 LSB (185 GeV), and the coarse values saturate at 32,760 LSB under step 2 and 32,736 under
step 3 (327 GeV). Where two claimants saturate, step 2 splits the record evenly whatever their full values. A
record of 1,000 LSB between seeds of 60,000 and 40,000 LSB goes 599 and 399 under the model and 499 and 499 under
step 2. A probe with showers up to 2,000 GeV instead of 200 (3,000 crossings, the generator changed in memory, not
committed) gave 545 shared records with one saturated claimant and 182 with two or more, of 3,461. In that probe
every rule found only about 85 % of the clusters, for reasons that have nothing to do with saturation, so it says
nothing about the figures, and showers above 200 GeV in a layer lie outside the mix that the figures are judged on.

## Not run

The trials cover the model only. Neither rule is in the RTL or the specification, and no RTL, synthesis or
place-and-route run was made for them. The harder mixes (a seed threshold of 300 LSB) were not rerun with either
rule.
