# Model figures

Command: `make figures` (`python3 -m tpgmodel.figures --crossings 10000 --seed 1`), about 60 s on one core.

## Per part of the mix, commit 429b972

`make figures` now gives both figures for each part of the mix (ordinary, busy and seam crossings) as well as over
all of it, and fails with a list of every part or whole that is below a bar. The model is unchanged since 6c067cf
(coarse seeding, cap of 6 maxima per row pair), and the figures over the whole mix and the list of 1,460 misses are
the same as in that record. The whole mix, the ordinary part and the seam part meet both bars. The busy part misses
both, so `make figures` fails (and with it `make release`), and the busy part stays a listed miss.

| part | crossings | clusters found | efficiency | effective RMS, fixed | floating point | ratio | bars |
| --- | --- | --- | --- | --- | --- | --- | --- |
| ordinary | 6,066 | 37,037 of 37,391 | 99.05 % | 0.0827 | 0.0825 | 1.003 | met |
| busy | 1,944 | 26,513 of 27,549 | 96.24 % | 0.1420 | 0.1314 | 1.081 | both missed |
| seams | 1,990 | 11,242 of 11,312 | 99.38 % | 0.1243 | 0.1317 | 0.944 | met |
| all | 10,000 | 74,792 of 76,252 | 98.09 % | 0.1108 | 0.1089 | 1.017 | met |

```
bars missed: 2
  busy: efficiency 96.24% (26513 of 27549), bar 97%
  busy: resolution ratio 1.081, bar 1.05
FAILED
```

The run prints a best guess at the cause of each miss. In the busy part 887 of the 1,036 misses lost the float
seed bin's cell in the module sort, which keeps twelve of each module's 48 cells. A busy crossing has 17 to 24
showers, so about two and a half a module, and the smaller ones lose cells to the larger ones. The ranking by 3x3
sum (102 misses) and the row-pair cap (14) come far behind. No miss in the whole run was below the seed threshold,
and merged showers (float seed bin not a maximum) account for 3. Most busy misses are small showers, and 23 lie
above 20 GeV.

| cause of miss | ordinary | busy | seams | all |
| --- | --- | --- | --- | --- |
| module sort, seed-bin cell dropped | 330 | 887 | 55 | 1,272 |
| module sort, a window cell dropped | 21 | 33 | 14 | 68 |
| rank by 3x3 sum | 0 | 102 | 0 | 102 |
| row-pair cap | 0 | 14 | 0 | 14 |
| not a maximum (merged showers) | 2 | 0 | 1 | 3 |
| position | 1 | 0 | 0 | 1 |
| below seed threshold | 0 | 0 | 0 | 0 |

Probes on the same run (the model changed in memory by a script outside the repository, not committed) confirm
the module sort as the limit. With all 48 cells of each module kept, the busy part reaches 99.59 % and a ratio of
1.009. Without a cap (36 maxima per row pair) and with the twelve cells kept, it reaches 96.28 % and 1.081. The
twelve kept cells are fixed by the requirements, so the busy part stays below the efficiency bar with the
specified rules, and its energy resolution suffers in the same way, because the dropped cells are taken from the
clusters that remain.

| busy part, 1,944 crossings | found | ratio |
| --- | --- | --- |
| specified rules (twelve cells kept, cap 6) | 96.24 % | 1.081 |
| no cap | 96.28 % | 1.081 |
| all 48 cells kept, cap 6 | 99.59 % | 1.009 |
| all 48 cells kept, no cap | 99.66 % | 1.009 |

The busy-only mix of the earlier record was rerun on the current model (`--mix busy=1 --crossings 2000 --seed 1`).
The cap of 4 is a probe, the cap of 6 the specified rule.

| busy only, 2,000 crossings | found | ratio |
| --- | --- | --- |
| cap 4 | 26,704 of 28,244, 94.55 % | 1.094 |
| cap 6 | 27,182 of 28,244, 96.24 % | 1.086 |

The ratio of the seam part is below 1 because the floating-point clustering has the wider spread there (0.1317
against the partition's 0.1243). We did not look into why. The cause of a miss is a guess from the fixed
histogram and the kept cells, and it names the module sort whenever a cell near the float seed bin was dropped, even
where another cause also applies.

## Coarse seeding, commit 6c067cf

Seeding on 12-bit coarse bins (the area re-plan, `runs/pnr_g8_first.md`), same mix and seed:

| figure | value | bar |
| --- | --- | --- |
| clusters found | 74,792 of 76,252, 98.09 % | at least 97 %, met |
| effective RMS, fixed point | 0.1108 (61,911 clusters) | |
| effective RMS, floating point | 0.1089 (62,035 clusters) | |
| ratio | 1.017 | at most 1.05, met |
| directed seed-ranking case | the large corner shower is kept by its 3x3 sum | met |

## Full-width seeding, commit 9f042bf

Mix: 6,066 ordinary crossings (Poisson mean of 6 showers), 1,944 busy crossings (17 to 24 showers) and 1,990 with
showers forced onto module seams. Seed threshold 100 LSB (1 GeV).

| figure | value | bar |
| --- | --- | --- |
| clusters found | 74,801 of 76,252, 98.10 % | at least 97 %, met |
| effective RMS, fixed point | 0.1098 (61,507 clusters) | |
| effective RMS, floating point | 0.1089 (62,035 clusters) | |
| ratio | 1.009 | at most 1.05, met |
| directed seed-ranking case | the large corner shower is kept by its 3x3 sum | met |

The row-pair cap decided the seeding rule. With the cap at 4 maxima per row pair (lowest columns first) the same run
found 97.38 %, and 587 of the 2,001 misses were capped maxima, 319 of them above 20 GeV. Over 3,000 crossings (seed 3)
a cap of 4 found 97.29 %, 6 found 98.05 % and 8 found 98.06 %, so the specification now takes 6.

| cap per row pair | found (3,000 crossings, seed 3) | found (10,000, seed 1) |
| --- | --- | --- |
| 4 | 97.29 % | 97.38 % |
| 6 | 98.05 % | 98.10 % |
| 8 | 98.06 % | not run |

Most remaining misses come from the twelve-of-48 module sort, which the requirements fix. The margins are thin on
harder mixes: with busy crossings only (2,000 crossings, cap 4) the efficiency was 94.6 % and the resolution ratio
1.086, and with a seed threshold of 300 LSB the resolution ratio was 1.076. Those mixes are not the figure of record,
and they were not rerun with the cap of 6.
