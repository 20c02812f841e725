# Congestion of the mended sources, the spy's block RAMs on row 22, and registered spy and slot reads (ad7ff50)

The netlist of 91483f0 did not route on any seed (`pnr_g8_seeds_91483f0.md`). This record covers what was run
next: a congestion map and a comparison with the last netlist that routed, a floorplan change alone (3229182,
RTL of 0fac2fb), and the RTL changes for the paths the placements showed (ad7ff50), each placed and routed on
grade 8 through `flow/pnr.sh` with one core a run.

## Where the wire and the congestion are

A route through router2 of seed 1's placement of 91483f0 (`--router2-heatmap`, four threads, stopped after four
iterations) gives the overused wires by tile and by net. Averaged over 8 x 8 tiles, the overuse is highest along
block-RAM rows 70 and 46 (y 64 to 71 and 40 to 47) and in the receiver regions around row 70 (up to 35 and 40 per
tile against 10 to 20 elsewhere). By net, the module sort (10 %), the histogram maxima (10 %), the cluster slots
(10 %), the receivers (8 %) and the ranking (7 %) carry most of it; the spy, the slot data and the playback
select about 8 %.

Block-RAM rows 70 and 82 were full (52 of 52) and row 46 held 48, while row 22 held the cluster unit's five
tables. The placer had put the input spy's 21 block RAMs at both ends of rows 70 and 82 and on row 46, with the
two 18-bit halves of a bank up to 92 columns apart (bank 0 at X105 and X13 of row 82), so each module's slot
data went to both ends of the die.

Half-perimeter wire by unit, seed 1 placements, from the placed netlists:

| unit | 3a59961 | 91483f0 |
| --- | --- | --- |
| cluster slots | 83,830 | 84,236 |
| cluster merge lanes | 71,095 | 65,447 |
| histogram maxima | 62,466 | 59,255 |
| histogram banks | 51,911 | 65,760 |
| lane decoders | 49,239 | 48,285 |
| histogram ranking | 43,870 | 42,651 |
| lane sorters | 40,896 | 46,887 |
| receivers | 29,853 | 63,169 |
| slot readers | 23,826 | 26,094 |
| input spy | none | 46,621 |
| input slot buffers' read data | 4,092 | 20,115 |
| total | 609,646 | 773,028 |

The 3a59961 placement was made for this comparison from its own floorplan (no register bus or spies). The
receivers' wire doubled with the register blocks, the grade-7 pipelining and the power-up mends, and the spy and
the slot data it takes add about 60,000.

## Floorplan alone (3229182)

3229182 binds the input spy's 21 block RAMs to row 22, the banks of modules 0 to 3 from the left edge and those
of modules 4 to 7 from the right, each bank's halves side by side, and keeps only the playback select in a
region. Placer estimates in MHz (targets 48, 120, 120, 100, 60, 40):

| run | wire | core | rx left | rx right | tx | usb | reference |
| --- | --- | --- | --- | --- | --- | --- | --- |
| seed 5 | 735,399 | 37.87 | 109.06 | 108.33 | 138.10 | 43.76 | 85.34 |
| seed 3 | 791,430 | 36.34 | 103.87 | 93.84 | 102.22 | 53.80 | 68.08 |
| seed 4 | 781,204 | 38.80 | 114.48 | 108.92 | 155.40 | 40.65 | 105.55 |
| seed 6 | 791,699 | 44.95 | 114.25 | 107.40 | 121.46 | 59.30 | 87.28 |
| grade 7, seed 5 | 774,067 | 38.68 | 100.51 | 81.76 | 110.73 | 57.66 | 75.56 |

Seeds 1 and 2 stayed in the static placer's strict legalisation for an hour and were stopped. The spy's wire fell
from 46,621 to about 29,000 and the slot data's from 20,115 to about 17,000, but the total did not, and the core
estimate fell. `tools/placed_paths.py` on seed 5:

```
core_clk  30.49 ns (32.8 MHz) to spy.spy_input.banks[0].memory.0.0.RSTA at (4, 22)
           0.50  core_power_on_TRELLIS_FF_Q.Q at (27, 48)
           6.83  core.lanes[0].reader.start_LUT4_Z.F at (99, 48)
           9.44  spy.spy_input.capturing_LUT4_C_1_Z_LUT4_Z.F at (92, 37)
          15.54  spy.spy_input.play_now_LUT4_Z.F at (23, 37)
          24.21  spy.spy_input.core_zero_LUT4_Z_3.F at (74, 23)
usb_clk   17.53 ns (57.0 MHz) to spy.spy_input.hold_TRELLIS_FF_Q_24.DI at (95, 23)
           5.05  spy.spy_input.banks[5].memory.0.0.DOB13 at (116, 22)
          12.06  spy.spy_input.hold_TRELLIS_FF_Q_DI_LUT4_Z_25_D_LUT4_Z_1.F at (37, 23)
rx_right  10.45 ns (95.7 MHz) to rx[1].receivers.links.counters.counts.0.7$DPRAM_COMB3.WD at (121, 52)
```

The crossing start still ran through the spy's capture and playback decisions to the resets of block RAMs at both
ends of a row in one core clock, and the host side gathered both ends' words in one bridge clock. The routes of
seeds 5 and 3 ran at the pace of 91483f0 (151,983 and 143,768 arcs queued after 60 minutes).

## Registered spy and slot reads, pipelined rx counters (ad7ff50)

a9431a9 registers the rx counter's RAM read before the increment. ad7ff50 registers the slot word in each slot
reader, which takes the spy's playback word after that register (reader latency 7 clocks, the core's pipeline 135
clocks, the output unchanged), gives every input of the input spy's bank ports a register on both sides, and
drops the playback select's region. The netlist packs to 73,192 LUT cells (87.5 %) and 50,758 flip-flops
(60.7 %), 23 and 599 more than 91483f0, with 157 block RAMs and 108 multipliers (`make pack`).

| run | wire | core | rx left | rx right | tx | usb | reference |
| --- | --- | --- | --- | --- | --- | --- | --- |
| seed 2 | 778,544 | 58.14 | 128.12 | 109.59 | 97.22 | 40.33 | 67.29 |
| seed 3 | 794,242 | 45.71 | 115.22 | 103.40 | 103.53 | 70.14 | 65.62 |
| seed 4 | 793,323 | 57.22 | 112.02 | 123.90 | 129.25 | 52.26 | 93.77 |
| seed 6 | 784,769 | 59.27 | 143.25 | 110.56 | 127.99 | 71.38 | 79.14 |

Seed 10 estimates 787,927 wire, core 51.73, rx left 120.29, rx right 113.75, tx 125.14, usb 63.51 and reference
91.22 MHz, the only placement that misses one clock alone. Seeds 5 (the committed one), 1, 7, 8 and 9 and grade-7
seed 5 stayed in strict legalisation for about 45 minutes and were stopped; so did grade-7 seeds 10 and 4 of the
placements for estimates below. The heap placer (seeds 1 and 2, no other change) stopped with an error on
`rx[1].receivers.links.gen_module[0].aligner.slot_write_address_TRELLIS_FF_Q_8`: no legal site after 10,001
attempts in the rx right region. Counted on seed 2's placement, the receiver regions are as full as the rest of
the die (90 % and 91 % of their LUT sites used; about 5,730 receiver cells and 3,760 to 4,300 other cells in each,
counting LUT, flip-flop and RAM cells), so
the receivers' constrained cells compete for the last sites with core logic.

A placement picture of seed 10 (`tools/placement_png.py`, placed netlist of seed, not kept in the tree since 9bc3197,
10) shows the units in their bands: the cluster unit (blue) on top, the lanes (green) in the middle and reaching
into the top of the receiver regions, the histogram (red) at the bottom, the receivers (orange) in the lower part
of their regions, and the spy control (pink) beside the row-22 block RAMs at both ends and right of centre.

The worst estimated paths left, `tools/placed_paths.py`:

```
seed 3   core_clk  26.04 ns (38.4 MHz) to spy.newest_bx_TRELLIS_FF_Q_8.CE at (99, 51)
                    0.50  core_power_on_TRELLIS_FF_Q.Q at (22, 45)
                    7.51  core.lanes[0].reader.start_LUT4_Z.F at (103, 45)
                    8.45  spy.freeze_now_LUT4_Z.F at (105, 44)
                   16.93  spy.capture_next_LUT4_Z.F at (25, 32)
                   21.51  spy.capture_next_LUT4_D.F at (50, 51)
seed 10  rx_right  10.03 ns (99.7 MHz) to rx[1].registers.target.read_data_TRELLIS_FF_Q.CE at (109, 59)
                    0.50  rx[1].receivers.links.counters.index_TRELLIS_FF_Q_1.Q at (108, 80)
                    4.25  rx[1].registers.access_taken_LUT4_C_Z_LUT4_Z_C_LUT4_Z.F at (118, 57)
                    8.23  rx[1].registers.read_ready_LUT4_A_Z_LUT4_D.F at (111, 50)
seed 2   rx_right  11.00 ns (90.9 MHz) to rx[1].receivers.links.gen_module[2].aligner.arrival[0]_TRELLIS_FF_Q.M at (117, 49)
                    0.50  rx[1].receivers.links.gen_module[2].aligner.measuring_TRELLIS_FF_Q.Q at (121, 40)
                    6.22  rx[1].receivers.links.gen_module[2].aligner.measuring_LUT4_B.F at (114, 92)
```

The crossing start (a LUT of the timer's start, the sync flag and the tables' loaded flag, with the core's
power-on flag) still drives the spy control's freeze and capture decisions, which update the spy status registers
in the same clock; the rx register block waits on the counter's visit index through four LUTs; and an aligner's
measuring flag reaches across 52 rows of its region. None of the three is registered yet.

Grade 7, seed 6 (placement only): wire 778,563, core 38.16, rx left 105.01, rx right 113.47, tx 110.62, usb 59.15
and reference 76.79 MHz.

## Route

Arcs still queued in router1, out of about 322,000, by minutes of routing (the route weighs every arc against
its clock's target, as in `flow/pnr.sh`):

| run | 20 min | 40 min | 60 min | 80 min | 100 min | 120 min | 140 min | 160 min | 180 min | 200 min | 220 min | when stopped |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 3229182, seed 5 | 157,382 | 151,894 | 151,983 | 136,857 |  |  |  |  |  |  |  | 138,020 at 96 min |
| 3229182, seed 3 | 187,868 | 158,349 | 143,768 | 132,608 |  |  |  |  |  |  |  | 126,916 at 96 min |
| ad7ff50, seed 4 | 206,883 | 167,553 | 140,258 | 123,374 | 105,819 | 97,334 | 89,858 | 83,418 | 79,267 | 72,754 | 71,957 | 71,699 at 224 min |
| ad7ff50, seed 6 | 186,057 | 144,987 | 141,518 | 122,030 | 114,044 | 113,552 | 103,107 | 94,631 | 96,535 | 96,946 | 94,866 | 93,210 at 225 min |
| ad7ff50, seed 2 | 225,222 | 203,444 | 195,664 | 169,179 | 141,035 | 129,026 | 128,860 | 115,044 | 114,188 | 110,693 | 100,181 | 96,905 at 226 min |
| ad7ff50, seed 10 | 211,505 | 196,393 | 172,930 | 155,411 | 143,253 | 132,625 | 126,687 | 122,546 | 117,316 |  |  | 114,439 at 188 min |
| ad7ff50, seed 3 | 234,410 | 181,837 | 156,764 | 156,297 | 157,133 | 157,538 | 157,538 |  |  |  |  | 157,791 at 143 min |

The routes of 3229182 were stopped when the RTL changed, seed 3 of ad7ff50 when it had stalled for 80 minutes, and
the others to land the work. Seed 4, the best, ran at the pace of the best seed of 91483f0 (73,847 queued at 218
minutes) and fell by about 170 arcs a minute over its last 45 minutes. router2 on the placements of seeds 10 and 6 (four
threads) brought the overused wires from 128,097 and 128,662 down to 68,927 and 62,942 in five iterations and then
rose again (70,693 and 67,096 at the sixth and seventh), as on 91483f0, and was stopped.

## Release checks

`flow/pnr_seeds.sh 8` judged its four seeds after the runs were stopped:

```
seed   exit   bitstream  timing
5      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
1      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
2      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
3      1      missing    pnr_report: FAIL, routing did not complete, so there are no routed figures
grade 8: 0 of 4 seeds met every clock, hold and crossing and packed
```

Seeds 4, 6, 7, 8, 9 and 10 ended with the same exit status 1 from `flow/pnr.sh`.

## Synthesis options

The fill, not the mapping options, sets the LUT count: `synth_ecp5` with wide LUTs gives 42,929 LUT4 and 5,311
PFUMX, and with `-nowidelut -abc2` 42,964 LUT4, against 42,924 for the image's `-nowidelut` (ad7ff50). Of the
73,192 packed LUT cells, 42,934 are LUTs, 22,746 carry cells (5,204 of them the 2,602 CCU2C that nextpnr adds
where a chain's carry-out feeds logic or its carry-in comes from logic), 5,008 distributed-RAM LUTs and 2,504 the
RAM write ports' slice positions.

## Not run

No route finished, so this netlist has no routed timing, hold, crossing or pack figure. No grade-7 route was run.
