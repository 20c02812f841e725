# Power-up runs from seeded flip-flops and RAM

`make powerup-seeds` (`tb/top/powerup.sh` on seeds 1 to 20, case `top_powerup`) was run on the sources before the
power-up mends of 4816f41 (7e60c6c, with the run's testbench files copied in and the rx power-on flags left out
of the flag check, since that commit has none) and on the sources with them.

| sources | result |
| --- | --- |
| 7e60c6c | every seed fails on the link counters (8 to 32 of the 32 read nonzero). Seeds 6 and 14 also fail on the traffic (204 and 305 crossings differ) from a wrong version 0 entry, and seed 6 on `DROPPED_CELLS` (245). Seed 12 reads module 1, cell 4 of version 1 as calibration 0x2753E and geometry 0x77D947AD |
| 0e7a4f5 (mends of 4816f41) | every seed passes |
| 3593a5f (with the mends of 0fac2fb) | every seed passes, and the two must-fail self-tests fail as they must (22 passed) |

CI runs seeds 6 and 12, which failed on the tables before the mends of 4816f41, and seed 2, which failed the
output slot write check before the mends of 0fac2fb. The build takes 115 to 139 s and each seed 10 to 18 s.

The PLL model runs its outputs from its second input edge and locks after 32 stable cycles, so every domain sees
about 30 reset edges in this run. A reset of only the three release edges of a domain's synchronizer, which a PLL
whose output starts at lock gives, is not reached here; the cluster unit's power-up suite holds its reset for
three edges.

## Unit power-up checks of the mends of 0fac2fb

Each was run on the RTL of 381cb5d (before the mends) and on 0fac2fb.

| check | 381cb5d | 0fac2fb |
| --- | --- | --- |
| `make unit-cluster`, power-up runs, seeds 1 to 8, reset held for three clocks | every seed fails: all 16 words of the first crossing wrong (seed 3, word 0 `fffffc6b24621220`, model `8000024014021000`) and 37 to 41 port clashes flagged; 114 passed, 53 to 57 failed per seed | 130 passed, 0 failed per seed |
| `make unit-rxcounters`, seeds 1 to 4 | 322, 330, 344 and 317 of 498 checks pass | 498 passed, 0 failed per seed |
| output slot write check, `tb/top/powerup.sh` seeds 1 to 8 | seeds 2, 3, 4, 5 and 8 fail on this check alone (at the first core edge, 37.5 ns), 1, 6 and 7 pass | every seed passes |

The slot write check was also run on `top_clean` in a random-start build without the power-on edge of the
power-up runs, at seeds 1 to 12: with the older `tpg_core.sv` it fired on seeds 2, 3, 4, 5, 8, 9 and 12, with the
current one on none. Seeds 1, 3 and 9 of that build also failed the bridge pin check (`usb_rd_n` low with
`usb_oe_n` high at 9.3 ns) on either core, because without the power-on edge the bridge flip-flops with an
asynchronous reset keep their seeded values until the first bridge clock; that is a fault of the build, not of
the image.
