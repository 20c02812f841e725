# Power-up runs from seeded flip-flops and RAM

`make powerup-seeds` (`tb/top/powerup.sh` on seeds 1 to 20, case `top_powerup`) was run on the sources before the
power-up mends of 4816f41 (7e60c6c, with the run's testbench files copied in and the rx power-on flags left out
of the flag check, since that commit has none) and on the sources with them.

| sources | result |
| --- | --- |
| 7e60c6c | every seed fails on the link counters (8 to 32 of the 32 read nonzero). Seeds 6 and 14 also fail on the traffic (204 and 305 crossings differ) from a wrong version 0 entry, and seed 6 on `DROPPED_CELLS` (245). Seed 12 reads module 1, cell 4 of version 1 as calibration 0x2753E and geometry 0x77D947AD |
| 0e7a4f5 (mends of 4816f41) | every seed passes |
| 3593a5f (with the mends of 0fac2fb) | every seed passes, and the two must-fail self-tests fail as they must (22 passed) |

CI runs seeds 6 and 12, which failed before the mends. The build takes 115 to 139 s and each seed 10 to 18 s.

The PLL model runs its outputs from its second input edge and locks after 32 stable cycles, so every domain sees
about 30 reset edges in this run. A reset of only the three release edges of a domain's synchronizer, which a PLL
whose output starts at lock gives, is not reached here; the cluster unit's power-up suite holds its reset for
three edges.
