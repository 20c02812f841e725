# First route on grade 7

The netlist of a28d219 was placed on grade 7 with the three-band floorplan of 745b4bf on seeds 1, 5 and 7 and
routed with router1, one core each, in the same way as the first grade-8 routes (`pnr_g8_routed.md`), that is
without the PLL-derived clock targets in the route run. Seed 1 routed completely after 207 minutes. Seeds 5 and 7
were stopped after 78 and 105 minutes with 179,571 and 77,430 of 306,452 arcs still queued.

## Timing sign-off of seed 1

The sign-off ran on the routed netlist with `constraints/fjord_tpg_routed.lpf` at grade 7.

| clock | target | placer estimate | routed |
| --- | --- | --- | --- |
| core | 48 MHz | 61.14 MHz | 70.47 MHz |
| rx left word | 120 MHz | 121.57 MHz | 116.09 MHz, missed |
| rx right word | 120 MHz | 117.25 MHz | 106.02 MHz, missed |
| tx word | 100 MHz | 94.91 MHz | 100.28 MHz |
| reference | 40 MHz | 96.14 MHz | 140.25 MHz |

```
Info:   clk-to-q  0.46  0.46 Source rx[1].receivers.links.gen_module[0].aligner.frame_clock_TRELLIS_FF_Q_4.Q
Info:                          Sink rx[1].receivers.links.gen_module[0].aligner.crc_good_TRELLIS_FF_Q.DI
Info: 2.54 ns logic, 6.89 ns routing
```

Both receiver word clocks miss, on the aligner's CRC check (frame clock to `crc_good`), with three quarters of
the path in routing. The tx word clock passes by 0.03 ns on the output slot buffer's block-RAM read into the
framer (5.05 ns of clock-to-out at grade 7). The core passes with room, its worst path again the ranking's merge
(4.06 ns logic, 10.13 ns routing). The placement itself already estimated the tx and rx right word clocks below
their targets. No hold violation is reported, the clock-domain crossings pass their bounds, and ecppack packs the
configuration.

The route ran without timing targets, so router1 did nothing to shorten these paths. A timing-driven route of a
grade-7 placement and a receiver path shorter in logic are the next steps. The route took 3.5 hours, twice the
grade-8 time, which makes seeds side by side all the more necessary.

Not run: a timing-driven grade-7 route, and any seed but 1 to the end.
