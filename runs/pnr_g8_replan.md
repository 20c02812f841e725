# Whole-image place and route after the area re-plan, grade 8

Netlist from `flow/synth.sh` on commit 6c067cf (yosys `synth_ecp5 -nowidelut`, 12 minutes). Packing gives:

```
TRELLIS_COMB   77351 / 83640   92.5 %   (94,980, 113 %, at the first attempt)
TRELLIS_FF     63812 / 83640   76.3 %
TRELLIS_RAMW     876 / 10455    8.4 %
DP16KD           128 /   208   61.5 %
MULT18X18D        92 /   156   59.0 %
```

Three runs were started side by side on one core each:

| run | placer | outcome |
| --- | --- | --- |
| seed 1 | static | still legalising after 40 minutes; stopped |
| seed 2 | static | placed in 28 minutes; routing (router1) still had 317,564 of 351,312 arcs to route after 13 minutes |
| seed 1 | heap | `Unable to find legal placement for cell 'core.histogram.maxima.candidate_col...'` |

The image now places at 92.5 % on seed 2, which the first attempt could not do at 113 %. The placer's timing estimate
for seed 2, before routing:

| clock | estimate | target | |
| --- | --- | --- | --- |
| core (48 MHz) | 58.06 MHz | 48 MHz | met |
| rx left word (120 MHz) | 73.38 MHz | 120 MHz | missed |
| rx right word (120 MHz) | 57.16 MHz | 120 MHz | missed |
| tx word (100 MHz) | 91.06 MHz | 100 MHz | missed |
| reference (40 MHz) | 81.16 MHz | 40 MHz | met |

The receivers met 160 MHz out of context (`runs/ooc_units.md`), so the loss on the rx clocks comes from placing a
full device: the receivers' cells are spread over a die packed to 92 %, far from their pins. The right side, whose
pins share bank 3 with the transmitter, is worst. The core keeps only 21 % over its 48 MHz clock here, against the
third the units had alone.

The density picture of this run showed a uniformly full die, without unit colours, because the routed netlist that
carries the cell names was not written. It was replaced by the unit picture of the next run (`pnr_g8_area.md`).

Routing did not finish in either router. Router1 on seed 2 still had 296,961 of 351,312 arcs to route after 50
minutes. A second run of seed 2 with `--router router2` placed the same way and then reported, 5 minutes per
iteration:

```
Info:     iter=1 wires=1637378 overused=164844 overuse=211010 archfail=NA
Info:     iter=2 wires=1731208 overused=151308 overuse=174861 archfail=NA
```

At that rate the congestion would take hours to clear, if it clears at all. Both runs were stopped when the session
ended, so there are no routed timing figures, no hold figures and no bitstream for this netlist.

What follows from this run: the area must come down further before timing can close, so that the receivers and the
framer can stay near their banks. The next steps are listed in the README's known issues.
