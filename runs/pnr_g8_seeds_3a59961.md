# Four grade-8 seeds and a grade-7 route of the netlist of 3a59961

The netlist of the sources of 3a59961 (the image before the register bus, the spies, the tournament ranking and the
grade-7 pipelining; the same RTL as 2521fb9) was placed and routed with `flow/pnr_seeds.sh 8`, that is the
committed seed 5 and the three other seeds fixed in the script, 1, 2 and 3, side by side with one core each. A
grade-7 route of seed 5 ran beside them through `flow/pnr.sh --speed 7 --seed 5`, with the clock targets in the
route run. The machine carried other builds and simulations at the same time, at a load of 10 to 25 on 15 cores,
so the times are longer than those of `pnr_g8_routed.md`.

## Results

| run | wire after placement | core estimate | result | core | rx left | rx right | tx | reference |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| grade 8, seed 5 | 638,513 | 70.19 MHz | stopped at 232 min, 20,094 arcs queued | | | | | |
| grade 8, seed 1 | 609,646 | 63.80 MHz | routed in 203 min, all met | 78.19 | 121.79 | 127.89 | 114.69 | 125.09 |
| grade 8, seed 2 | 626,943 | 61.37 MHz | routed in 206 min, all met | 79.18 | 129.35 | 126.47 | 121.23 | 141.48 |
| grade 8, seed 3 | 614,401 | 66.90 MHz | stopped at 130 min, 68,269 arcs queued | | | | | |
| grade 7, seed 5 | 602,772 | 54.73 MHz | stopped at 142 min, 122,826 arcs queued | | | | | |

Targets are 48, 120, 120, 100 and 40 MHz. On seeds 1 and 2 nextpnr reports no hold violation (without clock skew,
see the README), every clock-domain crossing passes its bound in `tools/cdc_report.py` with no unlisted crossing,
and ecppack packs the configuration. The tx ECLKSYNCB STOP path is printed and not checked, as before.

Arcs still queued in the route, out of about 306,000:

| run | 20 min | 40 min | 60 min | 80 min | 100 min | 120 min | 150 min | 180 min | end |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| g8 seed 5 | 199,721 | 177,219 | 157,606 | 135,797 | 117,789 | 97,699 | 72,658 | 45,484 | 20,094 at 232 min |
| g8 seed 1 | 199,262 | 144,252 | 128,724 | 110,642 | 85,074 | 68,769 | 46,296 | 24,461 | 0 at 203 min |
| g8 seed 2 | 205,176 | 198,076 | 169,402 | 123,574 | 89,451 | 62,591 | 42,843 | 19,429 | 0 at 206 min |
| g8 seed 3 | 190,476 | 141,976 | 122,447 | 101,474 | 93,283 | 71,866 | | | 68,269 at 130 min |
| g7 seed 5 | 227,991 | 191,935 | 190,669 | 159,814 | 141,931 | 120,869 | | | 122,826 at 142 min |

Seed 3 and the grade-7 run stalled: after about 120 minutes router1 took 200 to 630 seconds per thousand
iterations instead of 5 to 20, with the queue no longer falling, and both were stopped to give their cores to the
other runs. The committed seed 5 slowed the same way after 210 minutes (about 1,000 arcs in the last 20 minutes)
and was stopped at 232 minutes for the release run, so on this netlist the committed seed has no routed figure; on
the netlist of 72df23c it had routed in 163 minutes (`pnr_g8_routed.md`). This is the first time that seeds 1 and 2
routed; in `pnr_g8_routed.md` they had not finished after
112 and 127 minutes on the netlist of a28d219.

## Worst path of each clock, seed 1

```
core_clk       core.histogram.rank.list_TRELLIS_FF_Q_267.Q -> core.histogram.rank.list_TRELLIS_FF_Q_43.DI
               3.66 ns logic, 9.13 ns routing
rx_left_sclk   rx[0].receivers.links.search.check_centre_TRELLIS_FF_Q_6.Q -> ...search.decide_next_TRELLIS_FF_Q_9.DI
               2.56 ns logic, 5.66 ns routing
rx_right_sclk  rx[1].receivers.links.search.check_centre_TRELLIS_FF_Q_12.Q -> ...search.decide_next_TRELLIS_FF_Q_9.DI
               2.56 ns logic, 5.26 ns routing
tx_sclk        output_slots.memory.0.0.DOB7 -> framer.slot_delivered_TRELLIS_FF_Q.DI
               5.16 ns logic, 3.56 ns routing
ref_clk        clocks.rx_right_edge (sequencer count) -> clocks.rx_right_edge (sequencer count)
               2.15 ns logic, 5.85 ns routing
```

On seed 2 the core's worst path is in a module sorter (`core.lanes[3].sort`, 4.36 ns logic, 8.27 ns routing). The
core paths are the ranking merge that the tournament ranking has since replaced, and the rx and tx paths are the
pair search's centre check and the slot buffer read that the grade-7 pipelining has since registered
(`ooc_g7_paths.md`). The rx left word clock of seed 1 passes by 0.12 ns.

`pnr_g8_seeds_s1_placement.png` (since given way to the placement picture of `pnr_g8_seeds_91483f0.md`) showed the routed placement of seed 1 by unit, in the three bands of the floorplan:
the cluster unit (blue) on top, the lanes (green) in the middle and the histogram (red) at the bottom with its
ranking as an island in the cluster's band, and the receivers (orange) and the framer (brown) beside their banks.

## Not run

The grade-7 route did not finish, so this netlist has no grade-7 figure beyond the first route of `pnr_g7_first.md`.
Nothing here was run on the current sources; `pnr_g8_unit2_first.md` has the first runs with the register bus and
spies.
