# Out-of-context runs of the units, grade 8

Each unit was synthesized alone (`yosys synth_ecp5 -nowidelut`, except the receivers, which closed better without
it) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
--seed 1`, against a target a third above its clock (64 MHz for the 48 MHz core units, 160 MHz for the 120 MHz
receivers). The scripts are `flow/ooc_*.sh`; the figures are from the runs made while the units were written, on
the sources of commit 19b445d unless noted.

| unit | script | LUT and carry cells | flip-flops | DPR16X4 | DP16KD | MULT18X18D | Fmax |
| --- | --- | --- | --- | --- | --- | --- | --- |
| decode, one lane | `ooc_front.sh` (part) | 443 | 398 | 0 | 2 | 4 | 101 MHz |
| module sort, one lane | `ooc_sort.sh` | 1,481 | 2,249 | 0 | 0 | 0 | 105.2 MHz (92.6 on grade 7) |
| stitching, one lane | `ooc_front.sh` (part) | 21 | 79 | 0 | 1 | 0 | 163 MHz |
| slot reader, one lane | `ooc_front.sh` (part) | 365 | 590 | 0 | 0 | 0 | 219 MHz |
| whole front lane | `ooc_front.sh` | 2,332 | 3,595 | 0 | 4 | 4 | 96.8 MHz (84.6 on grade 7) |
| table controller | `ooc_front.sh` (part, heap placer) | 164 | 120 | 0 | 3 | 0 | 160 MHz |
| histogram and seeding | `ooc_histogram.sh` | 44,248 | 14,752 | 1,152 | 0 | 0 | 70.6 MHz |
| cluster slots, merge, finalizer | `ooc_cluster.sh` | 23,467 | 15,915 | 592 | 17 | 60 | 90.6 MHz |
| receivers, one side | `ooc_rx.sh` | 3,011 | 1,928 | 35 | 0 | 0 | 187.1 MHz (165.0 on grade 7) |
| histogram after the re-plan (commit 6c067cf) | `ooc_histogram.sh` | 29,591 | 16,680 | 744 | 8 | 0 | 74.5 MHz |
| cluster after the re-plan (commit 6c067cf) | `ooc_cluster.sh` | 20,274 | 16,060 | 64 | 81 | 60 | not measured, routing stopped |
| front lane, delay-line reader (commit 0ec5981) | `ooc_front.sh` | 2,294 | 3,407 | 0 | 4 | 4 | 100.6 MHz |
| framer, reading entries as they leave (commit 0ec5981) | `ooc_framer.sh`, 133 MHz | 614 | 302 | 0 | 0 | 0 | 199.3 MHz (168.2 on grade 7) |
| histogram, seeding cut (commit 498ae85) | `ooc_histogram.sh` | 28,054 | 13,921 | 720 | 8 | 0 | 78.8 MHz |
| histogram, banks in block RAM (commit 0b578a2, without the seeding cut) | `ooc_histogram.sh` | 24,621 | 13,728 | 168 | 72 | 0 | 76.9 MHz (68.8 on grade 7) |
| cluster, block-RAM queues, router1 (commit 5b3e46a) | `ooc_cluster.sh` under a 40-minute limit | 20,274 | 16,060 | 64 | 81 | 60 | not routed: 22,822 of 90,917 arcs left |
| cluster, register-reset selects (commit d22db83, not kept) | yosys + nextpnr by hand | 17,250 | 19,635 | 64 | 81 | 60 | placer estimate 66.1 MHz, routing not finished |
| cluster, register-reset selects with queues in distributed RAM (not kept) | yosys + nextpnr by hand | 20,354 | 19,491 | 608 | 17 | 60 | router2 diverged; router1 on the same placement 95.9 MHz |
| histogram, sweep groups by tile column | `ooc_histogram.sh`, router1 | 20,580 | 10,969 | 144 | 72 | 0 | 78.70 MHz (76.48 before the change) |
| cluster, distributed-RAM queues, lane copies per four slots, shift by multiplier | `ooc_cluster.sh`, router1 | 22,746 | 18,269 | 592 | 17 | 76 | 92.09 MHz, routed in 11 minutes |
| module sort, one lane, crossing held once in distributed RAM | `ooc_sort.sh` | 1,264 | 499 | 60 | 0 | 0 | 102.99 MHz (88.40 on grade 7) |
| histogram, sweep groups by tile column, grade 7 | `ooc_histogram.sh`, `SPEED=7` | 20,580 | 10,969 | 144 | 72 | 0 | 68.4 MHz |
| cluster, distributed-RAM queues and lane copies, grade 7 | `ooc_cluster.sh`, `SPEED=7` | 22,746 | 18,269 | 592 | 17 | 76 | 78.68 MHz |
| receivers, one side, before the retry-tap change (commit 3ec3937) | `ooc_rx.sh` | 3,017 | 1,928 | 35 | 0 | 0 | 176.77 MHz (164.9 to 183.8 on seeds 1 to 7) |
| receivers, one side, retry taps of the pair search | `ooc_rx.sh` | 2,999 | 1,928 | 35 | 0 | 0 | 174.19 MHz (165.3 to 184.2 on seeds 1 to 7, `rx_lock_time.md`) |
| histogram before the tournament ranking (commit 0d359bc) | `ooc_histogram.sh` | 20,580 | 10,969 | 144 | 72 | 0 | 78.70 MHz (68.43 on grade 7) |
| histogram, tournament ranking in two engines, first build (commit 632a817) | `ooc_histogram.sh` | 17,954 | 14,520 | 72 | 72 | 0 | 75.51 MHz (63.93 on grade 7, missed) |
| histogram, tournament ranking and balanced count of maxima (commit cae9dd9) | `ooc_histogram.sh` | 18,012 | 14,520 | 72 | 72 | 0 | 80.39 MHz (71.63 on grade 7) |
| host FIFO pins (commit 3086019) | `ooc_host.sh`, grade 7, 80 MHz | 46 | 36 | 2 | 0 | 0 | 160.5 MHz on grade 7 |
| host FIFO pins, strobes in I/O cells, data a clock ahead (commit 5c3f767) | `ooc_host.sh`, grade 7, 80 MHz | 48 | 39 | 2 | 0 | 0 | 135.9 MHz on grade 7 |
| host packet engine (commit 3086019) | `ooc_host.sh`, grade 7, 80 MHz | 499 | 273 | 0 | 0 | 0 | 129.8 MHz on grade 7 |
| register bus master (commit 3086019) | `ooc_host.sh`, grade 7, 80 MHz | 270 | 134 | 0 | 0 | 0 | 169.4 MHz on grade 7 |
| host registers and reference detector (commit 3086019) | `ooc_host.sh`, grade 7, 80 MHz | 210 | 177 | 0 | 0 | 0 | 211.4 MHz on grade 7 |
| register bus target, one domain (commit 3086019) | `ooc_host.sh`, grade 7, 160 MHz | 8 | 88 | 0 | 0 | 0 | 484.5 MHz on grade 7 |
| reset request stretcher (commit 3086019) | `ooc_host.sh`, grade 7, 53 MHz | 42 | 42 | 0 | 0 | 0 | 352.5 MHz on grade 7 |
| receivers, one side, before the register counters (commit 3a59961, rerun) | `ooc_rx.sh`; grade 7 by hand | 2,926 | 1,928 | 35 | 0 | 0 | 180.83 MHz (144.63 on grade 7) |
| receivers, one side, 32-bit counters with single clears, pair settings for the registers (commit 77d516a) | `ooc_rx.sh`; grade 7 by hand | 3,171 | 1,952 | 43 | 0 | 0 | 173.19 MHz (149.01 on grade 7) |
| receivers, one side, before the grade-7 pipelining (commit 3a59961) | `ooc_rx.sh` | 3,052 | 1,928 | 35 | 0 | 0 | 180.83 MHz (144.63 on grade 7, missed) |
| receivers, one side, CRC, header and search results registered | `ooc_rx.sh` | 2,848 | 2,584 | 36 | 0 | 0 | 196.39 MHz (165.02 on grade 7) |
| framer with its output slot buffer (commit 3a59961) | `ooc_framer.sh`, 133 MHz | 612 | 302 | 0 | 4 | 0 | 124.44 MHz, missed (107.98 on grade 7) |
| framer with its output slot buffer, read data registered behind the block RAM | `ooc_framer.sh`, 133 MHz | 623 | 437 | 0 | 4 | 0 | 191.53 MHz (163.88 on grade 7) |

On grade 7 a receiver side misses its 160 MHz target at seed 1, both before the 32-bit register counters
(144.63 MHz) and after them (149.01 MHz), though both stay above the 120 MHz clock. After the change the worst path
runs from the counter index through the counter RAM and the saturation check to the RAM write, 6.71 ns.

Every unit meets its out-of-context target. The first run of the histogram reached 50.2 MHz, limited by the cap
compaction's count of maxima, a chain of 18 counts (19.9 ns, 15.2 ns of it routing); counting over groups of three
blocks one stage ahead gave 70.6 MHz. The first cluster run reached 83.4 MHz, limited by the replay RAM feeding the
claim compares; carrying a nonzero-energy flag per lane in the spare bits of the replay word gave 90.6 MHz.

The histogram and the cluster unit are far over their budgets (12,000 and 11,500), which is why the whole image
did not fit (`runs/pnr_g8_first.md`). The re-plan (coarse 12-bit seeding, a narrow ranking key with a candidate
store, a block-RAM fill copy of each bank, and the slot queues in block RAM) took them to 29,591 and 20,274; the
cluster unit's placement after the change reached 82.3 MHz, and its routing was stopped at the end of its time. Grade 7 was run only for the sort, the front lane and the receivers.

The rows after the re-plan come from the second area cut. The slot reader now keeps a four-word delay line instead of
the frame, and the framer reads each output slot entry just before its bits leave. The histogram keeps only the
leading bin of each 2x2 block, ranks by shifts, and holds its sweep copy in block RAM. The first cluster variant
was not kept because the whole image could not be legalised with its register-reset flip-flops
(`runs/pnr_g8_area.md`); the second carries the same flip-flops and was not tried in the whole image. With router2 on the cluster unit alone, the overuse fell to 167 wires at iteration 38 and
then grew again; router1 routed the same placement at 95.9 MHz, which is why the flow now uses router1.

The last two rows come from the third area step. In the histogram each sweep block RAM now holds the two bins of
one tile column in a row pair, so it feeds the seam sums of one partition column instead of two. Router2's overuse
after its second iteration fell only from 22,276 to 22,212 wires (seed 1) and from 22,774 to 20,596 (seed 2), and a
sweep copy back in distributed RAM cut it by 6 % for 3,453 more LUT cells, so the block-RAM copy stays. About 22 %
of the unit's overuse is the ranking merge, 11 % the block-RAM outputs and 10 % the row pairs into the comparators.
The cluster unit's queues went back to distributed RAM, and each group of four slots reads its own registered copy
of the lane outputs, so no lane output drives more than four slots. That costs 3,286 LUT cells and routes alone at
92.09 MHz, where the block-RAM queue version did not route. The right shift of each slot's share now runs through a
multiplier with a one-hot operand, which saves 814 LUT cells for 16 multipliers. The unit's latency becomes 46
clocks, and the output still leaves at the same time at the pins.

The module sorter now holds each crossing once, in twelve leaf RAMs of distributed RAM written one cell per clock in
rank order, instead of twice in flip-flops, and it registers one tree level instead of three. One sorter goes from
1,411 to 1,264 LUT cells and from 2,249 to 499 flip-flops, about 14,000 flip-flops fewer over the eight lanes.

On grade 7 the histogram routes alone at 68.4 MHz and the cluster unit at 78.68 MHz (sources of commit 0269436),
both above the 64 MHz that leaves a third in hand over the 48 MHz core clock, the histogram by 7 %.

The last three histogram rows come from the tournament ranking (`ooc_histogram_tournament.md`). Its first build
missed 64 MHz on grade 7 by 0.07 MHz on the maxima's serial count of blocks under the cap, and a balanced sum of
that count brought the unit to 71.63 MHz.

The host bridge and register bus modules were run on grade 7 only, each alone, against 80 MHz for the 60 MHz host
clock, 160 MHz for a target on the 120 MHz rx word clock and 53 MHz for the stretcher on the reference. The package
for these runs carried the register status codes and target indices that the bus shares with the domain registers.
The slowest is the packet engine, whose worst path runs from the field register through the carry chain of the
block's last address into the enables of the execute step. The FIFO's worst path is the half period from a
falling-edge sample (`rxf_sample`) into the read strobe, 3.12 ns against 6.25 ns at 80 MHz. These runs time no pin,
and the bridge's pin budget is derived in the pin document.

A first placement of the FIFO on the bridge pins, made by hand with the same loopback, gave 2.59 ns of routing from
the pins to the sampling flip-flops and 3.97 ns from the launching flip-flops to the pins, before any I/O buffer
delay, against 2.18 and 3.67 ns in the budget. The strobes therefore moved into their I/O cells, and a byte to write
now goes onto the pins a clock before its strobe. `flow/io_bridge.sh` then gives 1.26 ns to the samples and 2.77 ns
to the data pins and enables on grade 7, the latter against two cycles. Sampling in the I/O cells was tried as well:
nextpnr packed the falling-edge flip-flops and set the cells' clock inversion, but reported their paths into the
logic as rising edge to rising edge, a full period where the design has half, so the samples stayed in the fabric.
The out-of-context FIFO run strips the I/O flip-flop attribute, because there are no I/O cells out of context.

| FIFO on the bridge pins, grade 7, seed 1 | pins to samples | launch to data pins | strobes in I/O cells |
| --- | --- | --- | --- |
| fabric flip-flops throughout (commit 3086019) | 2.59 ns | 3.97 ns | no |
| strobes in I/O cells, data a clock ahead (commit 5c3f767) | 1.26 ns | 2.77 ns, two cycles | yes |

## Spy buffers

The spies and their control were synthesized with `synth_ecp5 -nowidelut`, each spy alone for its own figures, and
the whole spy (`tpg_spy_host`, which holds both spies) was placed and routed out of context with the core clock at
64 MHz and the host clock at 80 MHz, each a third above its clock (`flow/ooc_spy.sh`, sources of commit 6599fb4).
LUT cells count two per carry cell, as in the specification's Resources table.

| unit | script | LUT cells | flip-flops | DP16KD | Fmax core, host |
| --- | --- | --- | --- | --- | --- |
| input spy | `ooc_spy.sh` (synthesis) | 1,019 (965 LUT4, 27 CCU2C) | 167 | 21 | |
| output spy | `ooc_spy.sh` (synthesis) | 214 (208 LUT4, 3 CCU2C) | 35 | 8 | |
| spies with control, grade 7 | `ooc_spy.sh` | 1,331 (1,249 LUT4, 41 CCU2C) | 332 | 29 | 112.3 and 115.0 MHz |
| spies with control, grade 8 | `ooc_spy.sh`, `SPEED=8` | 1,331 | 332 | 29 | 122.4 and 141.3 MHz |

On grade 7 the core clock's longest path runs from the playback counter through the playback decision to the
output reset of a main bank (8.90 ns, 6.06 ns of it routing), and the host clock's from a bank's output through
the word select into the hold register (8.69 ns, 5.05 ns of it the block RAM's clock to output). The input spy's
LUTs are mostly the playback select (296, one per played bit), the shared banks' write select (216) and the host
nibble path. The core's select between the slot buffers and the playback words, one LUT per bit of the eight lanes
(288), sits in `tpg_core` and is not in these figures; it has not been measured on its own.

The crossing report (`tools/cdc_report.py`) was run on a route of the same netlist with the clocks at 48 and
60 MHz and the detailed timing report. Every register path between the two clocks falls in one of the four spy
classes, with at most 1.30 ns against bounds of 16.67 to 32.33 ns:

```
spy requests           host, core         3      1.05     20.83   19.78  PASS at freeze_request_meta_TRELLIS_FF_Q.M (core)
spy echoes, busy       core, host         3      1.12     16.67   15.55  PASS at playing_meta_TRELLIS_FF_Q.M (host)
spy status toggle      core, host         1      1.05     16.67   15.61  PASS at status_meta_TRELLIS_FF_Q.M (host)
spy status             core, host        26      1.30     32.33   31.03  PASS at status_sample_TRELLIS_FF_Q_4.M (host)
```

With the `spy status` class taken out of a copy of the script, the same report fails with 26 unlisted crossings
(exit status 2). `tools/tests/test_cdc_spy.py` checks the classes on a small report with the core and host
clocks, including a path over each kind of bound and an unlisted spy register.
The last four rows come from the grade-7 pipelining (`ooc_g7_paths.md`). Both unit scripts now take `SPEED` (8 by
default) and fail on a missed target, and the framer script builds the framer together with its output slot buffer,
because the path that limited the tx clock starts in the block RAM. Out of context on grade 7 the receivers went
from 144.63 to 165.02 MHz and the framer with its buffer from 107.98 to 163.88 MHz, both above their targets of 160
and 133 MHz. Mapped with `-nowidelut` as in the image, the receivers reach 170.44 MHz (141.14 before), limited by
the counters of `tpg_rx_counters`, which this work did not change. They gain 656 flip-flops per side, most of them
copies of the two tags that the header compare selects from.


## Spies and receivers with registered reads (ad7ff50)

`flow/ooc_spy.sh` and `flow/ooc_rx.sh` on grade 7 (`SPEED=7`), sources of ad7ff50, after the input spy's bank ports
were given registered inputs on both sides and the rx counter's increment a clock of its own:

| unit | script | synthesis | flip-flops | Fmax on grade 7 (target) |
| --- | --- | --- | --- | --- |
| input spy | `ooc_spy.sh` (synthesis) | 987 LUT4, 27 CCU2C, 21 DP16KD | 400 | |
| output spy | `ooc_spy.sh` (synthesis) | 208 LUT4, 3 CCU2C, 8 DP16KD | 35 | |
| spies with control | `ooc_spy.sh` | 1,295 LUT4, 41 CCU2C, 29 DP16KD (1,411 packed) | 566 | core 171.8 MHz (64), host 104.5 MHz (80) |
| receivers, one side | `ooc_rx.sh` | 3,016 packed, 44 distributed-RAM write ports | 2,646 | 169.1 MHz (160) |

The core side rose from 112.3 MHz and the receiver side from 165.02 MHz. The host side fell from 115.0 MHz and
still runs a third above its clock; its longest path was not read out.

## Spies with whole output frames and requests kept through a core reset (9bc3197)

`flow/ooc_spy.sh` on grade 7 after the output spy's capture became a decision per frame and the register
requests were kept through a core reset:

| unit | synthesis | flip-flops | Fmax on grade 7 (target) |
| --- | --- | --- | --- |
| output spy | 210 LUT4, 3 CCU2C, 8 DP16KD | 36 | |
| spies with control | 1,300 LUT4, 41 CCU2C, 29 DP16KD (1,416 packed) | 567 | core 150.2 MHz (64), host 106.7 MHz (80) |

The core side fell from 171.8 MHz and still runs more than twice its clock. Its longest path was not read out.
