# Grade-7 paths of the receivers and the tx framer

The first grade-7 route (`pnr_g7_first.md`) missed both rx word clocks on the aligner's CRC check and passed the tx
word clock by 0.03 ns on the output slot buffer's block-RAM read into the framer. We ran both units out of context on
grade 7 against a third over their clocks (`SPEED=7 flow/ooc_rx.sh` at 160 MHz, `SPEED=7 flow/ooc_framer.sh` at
133 MHz, placer static, seed 1), read the worst path of each run, removed it, and ran again. The framer script now
builds the framer together with its slot buffer (`flow/ooc_tx.sv`), because the failing path starts in the block
RAM. The "before" runs are of commit 3a59961 with the same scripts.

| unit | before, grade 7 | after, grade 7 | before, grade 8 | after, grade 8 |
| --- | --- | --- | --- | --- |
| receivers, one side (160 MHz) | 144.63 MHz, missed | 165.02 MHz | 180.83 MHz | 196.39 MHz |
| receivers, mapped with `-nowidelut` as in the image (probe) | 141.14 MHz, missed | 170.44 MHz | not run | not run |
| framer and output slot buffer (133 MHz) | 107.98 MHz, missed | 163.88 MHz | 124.44 MHz, missed | 191.53 MHz |

## Receivers

Out of context the CRC check was not the worst path, but the aligner's lock state was, and several more aligner and
pair-search paths followed it one at a time as each was removed. What they had in common was a compare or a count
decode in front of wide enables or of the lock state, with a net of one to one and a half nanoseconds between each
pair of LUTs. The full image adds more of that routing, which is how the CRC check got to 106 MHz there. The unit
script maps the receivers without `-nowidelut`, but the image's synthesis uses it, so from change 5 on we also ran
the unit mapped that way.

The changes, in the order of the runs:

1. The CRC register takes its start value through an OR with a flip-flop that is exactly `frame_clock == 0`, and
   the residue is compared with zero on the clock after the frame into `crc_good`, and acted on a clock later. The
   header compares with `bx` and `bx_previous` are registered at the frame's third clock together with both tags
   of that clock, and the tag is chosen on the fourth. The tags are copied because the local crossing may move on
   between the two clocks. The raw words are written two clocks after their last bits instead of one, once the
   tag is known, and the tag words one clock later than before (frame clocks 2 and 3 after the frame instead of 1
   and 2), so the receiver pipeline is one rx clock longer. The delay line's read address is a register.
2. The early frame clocks (0 to 3) are flip-flops of their own, so the header enables and the slot-write schedule
   see no decode of the count. The slot write address and data follow the schedule alone, and only the enable
   depends on the lock state.
3. The pair search keeps the first point of the current passing run and of the best run in its centring word, so
   the decide stage no longer subtracts the run length from its end. The state word grows from 52 to 54 bits.
4. Link resets and register requests are registered before the lock state sees them, one clock later than before,
   and so are the frame's lock and check outcomes (`crc_bad`, `check_failed`).
5. The compare for counting up uses a registered `header + 1`.
6. The pair registers the engine's move request before it loads its step count, and the engine registers the
   compares that decide whether a pair hears of a change before it sets the pair. A delay step therefore reaches
   its pair two clocks later, and a scan point whose sample then misses its crossing costs a crossing more.
7. The engine computes the centre of the best run so far and of the current run from the word as read, and only
   selects between them after the pass decision, so the decide stage sees a registered centre.
8. The aligner keeps the latest marker arrival and its pair as they are recorded, instead of taking the largest
   of three arrivals in front of the delay registers. The arrivals come in time order, so the last one recorded is
   the latest, and among markers of one clock the lowest pair is taken, as before.
9. The engine's `consume` output to the pairs no longer carries the reset, which the pairs see themselves. This
   came from the whole-image placement below.

```
before    state -> lose_lock -> good_frames reset                 2.29 ns logic, 4.62 ns routing (144.63 MHz)
after 1   frame_clock -> count decode -> slot write enable        1.50 ns logic, 5.14 ns routing (150.51 MHz)
after 2   check_centre -> best-start subtract -> decide_next      2.22 ns logic, 4.08 ns routing (158.78 MHz)
after 3   state -> lose_lock -> good_frames reset                 2.21 ns logic, 4.30 ns routing (153.61 MHz)
after 4   header == last_header + 1 -> check_counts               2.56 ns logic, 3.83 ns routing (156.40 MHz)
after 5   counters.index -> counter RAM -> increment              1.29 ns logic, 4.76 ns routing (165.13 MHz)
after 6   counters.index -> counter RAM -> increment              1.29 ns logic, 4.64 ns routing (168.61 MHz)
after 8   counters.index -> counter RAM -> increment              1.94 ns logic, 4.23 ns routing (161.97 MHz)
after 9   counters.index -> counter RAM -> increment              2.07 ns logic, 3.99 ns routing (165.02 MHz)

mapped with -nowidelut
before    check_centre -> best-start subtract -> decide_next      2.46 ns logic, 4.63 ns routing (141.14 MHz)
after 5   search.set_steps -> pair: set_steps != 0 -> settle      2.06 ns logic, 4.51 ns routing (152.00 MHz)
after 6   check_centre -> centre of the run -> decide_next        1.92 ns logic, 4.35 ns routing (159.64 MHz)
after 7   aligner arrival -> latest of three -> pair_delay        1.92 ns logic, 4.78 ns routing (149.45 MHz)
after 8   counters.index -> counter RAM -> increment              1.29 ns logic, 4.99 ns routing (159.24 MHz)
after 9   counters.index -> counter RAM -> increment              2.07 ns logic, 3.80 ns routing (170.44 MHz)
```

Two versions of change 6 were run on the way and not kept. The pair's register alone moved the limit to the
engine's write-back (150.42 MHz), and an engine stage that registered the move decision together with the step
count put the target compare in front of the step count's reset (138.81 MHz). The deskew path after change 7 was
behind the centring path before it and came out with that placement.

The cost is 656 flip-flops per side (1,928 to 2,584), 376 of them the tag copies, and 204 fewer LUT cells. The
distributed RAM grows by one DPR16X4. The remaining worst path is the counter RAM's read, increment and write in
`tpg_rx_counters`, which was not open to this work. It is 0.2 ns inside the target in both mappings now, but it
was 0.03 ns short after change 8 and 159.62 MHz on seed 3 of the netlist after change 5, where nothing in it had
changed, so that unit is the next one to pipeline.

`tb/rx/lock_times.py` over seeds 1 to 40 of the main case and 1 to 8 of the reset case passed every run on the
final sources. The first lock's 95th percentile went from 358 to 391 crossings and its longest from 476 to 481,
the dead-link relock's median from 345.5 to 352 and the rx-reset relock's longest from 385 to 391, all inside the
600 crossings that the top-level testbench allows. The sources after change 5 still gave the old figures exactly,
and those after changes 6 and 8 the new ones, so the difference comes from the two clocks of change 6. Seeds 41 to
60 passed as well on the sources after change 6, and over seeds 1 to 60 the smallest sampling margin at lock is 22 ps and 430 of 1,368 locks
(31 %) are below 500 ps, as before. Change 9 acts only during a reset, and its sources went through `make unit-rx`
and `make top-short` but not through the lock statistics.

## Tx framer

```
before  output_slots.memory DOA15 (4.85 ns clock-to-out) -> 5 LUTs -> slot_delivered   5.89 ns logic, 3.37 ns routing
after   framer.chunk -> chunk count decode -> frame_delivered -> line_bits             1.71 ns logic, 4.39 ns routing
```

The core write clock of this run drives only the block-RAM write ports and has no interior paths. The block RAM's
clock-to-out without its output register is 4.85 ns here (5.05 ns in the full image), half of the 10 ns tx clock,
and the tag compare behind it needs five LUTs. We put a register behind the RAM in the fabric
(`tpg_output_slots`), which makes a read return two clocks after its address, and the framer now reads every entry
one clock earlier. Entry 0 is fetched three clocks before the frame start, the
other entries when the shifter position of the next clock lies between 10 and 20, and the slot and the entry count
are set a clock before the frame start, because entry 1 is now read in the frame's first clock. The tag check is
read at the same phase and returns a clock later, still a crossing ahead of its use. The frame leaves at the same
clock as before. The floorplan keeps the new register in the tx region next to the four block RAMs. The cost is
135 flip-flops and 11 LUT cells.

The RAM's own output register (REGMODE OUTREG) would do the same without the 128 fabric flip-flops. A one-RAM test
design placed out of context on grade 7 gave 0.84 ns of clock-to-out with OUTREG against 5.05 ns without it, so
nextpnr does time the setting. We did not use it, because yosys infers no output register into the DP16KD, so
the buffer would have to instantiate its four RAMs, and the project's DP16KD simulation model refuses OUTREG, which
the cell check (`tb/netlist`) tests as an unsupported setting that must fail.

## Whole-image placement on grade 7

The whole image was synthesized (`flow/synth.sh`) and placed on grade 7, seed 1, with the placement command of
`flow/pnr.sh` and `--no-route`, once on the base netlist and after each stage of this work. A placement run prints
each clock's estimate but no path, so the paths below come from `tools/placed_paths.py`, which rebuilds the
estimate from the placed netlist with the placer's own arc delays and fixed cell delays. Its figures run
somewhat below nextpnr's but rank the paths the same way.

| netlist | tx word | rx left | rx right | core | reference |
| --- | --- | --- | --- | --- | --- |
| base, commit 3a59961 | 106.63 | 121.20 | 121.20 | 61.61 | 84.60 |
| changes 1 to 5 and the tx register, the whole slot buffer bound to the tx region | 110.85 | 112.49 | 90.12 | 59.56 | 78.03 |
| changes 1 to 6, only the read register bound to the tx region | 124.21 | 98.55 | 119.96 | 60.37 | 84.60 |
| changes 1 to 8 | 143.43 | 109.87 | 104.95 | 53.15 | 72.42 |
| changes 1 to 9 | 139.37 | 113.05 | 114.31 | 61.41 | 76.34 |

The tx word clock gains about 35 MHz, its worst path in the base being the slot buffer's read into `slot_delivered`.
The second row showed a mistake of our own: the prefix `output_slots.` in the floorplan also took about 900 LUTs of
the core's write logic, which keep the buffer's port names after flattening, into the tx region, which overlaps
the rx right region. Only the read register is bound now.

The receivers' estimates did not improve and swing by 15 to 20 MHz between netlists that differ by a few LUTs, as
does the core's, which this work did not touch. Their worst paths in the placements of changes 1 to 8 and 1 to 9
are not the ones removed here:

```
1 to 8  rx right  clocks.rx_right_domain.reset_out (104, 47) -> search -> pair sample_valid CE (110, 76)  12.19 ns
1 to 8  rx right  aligner measuring FF placed at (116, 40), its logic at (116, 85)                      11.34 ns
1 to 8  rx left   search read_state (14, 92) -> carry chain placed at (14, 65) -> check_units (8, 91)  10.79 ns
1 to 9  rx left   clocks.rx_left_domain.reset_out (4, 40) -> slot write enable -> input slot RAM (58, 70) 11.34 ns
1 to 9  rx right  aligner measuring FF placed at (110, 40), its logic at (121, 79)                      11.34 ns
```

The receivers' domain reset comes from one flip-flop in `tpg_clocks`, which the placer put at the bottom edge of
the rx regions, 40 rows from the pairs, and it gates the slot write enable on its way to the input slot RAMs, which
no region holds. The base placement has the same reset paths (10.07 ns estimated on rx left), behind the
slot-write schedule that change 2 removed. Change 9 took the reset off the engine's `consume` output, through which
it reached the samples of all twelve pairs. The aligner's `measuring` flip-flop was placed at the bottom edge of
the region in three placements, far from its logic, for a reason we did not find. A local copy of the reset per
unit or a region for the domain reset flip-flops would be the next step, and both are outside the files of this
work.

## Checks

`make lint`, `make model-test`, `make unit-rx`, `make unit-framer`, `make unit-io` and `make top-short` (15 of 15)
pass on the final sources, with `BUILD` set to this work's own folder, and `flow/synth.sh` synthesizes them. The
top-level cases check the output time `D` on every crossing, so the frame did not move. The four-state start-up
run (`tb/fourstate/run.sh`, 74 passed) was run on the sources after change 8, and its planted-fault run, the
netlist smoke test and the mutant table were not run.

Not run: a route of the whole image on either grade with these changes, so the only whole-image figures are the
placement estimates above, one seed each. The rx word clocks' routing in the full image was the cause of the first
miss, and whether the shorter paths are enough there is open until the next grade-7 route. `flow/synth.sh` writes
its stamp from the sources as they are when it ends, so a source edited while it runs is taken as synthesized; one
of our runs kept an older netlist that way until we synthesized into a fresh folder.
