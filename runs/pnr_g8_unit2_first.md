# First grade-8 placement and route with the register bus, bridge and spies

The netlist of dada097 (the register bus, host bridge, domain registers and spies merged onto the tournament
ranking of the histogram, before the grade-7 pipelining of the receivers and the framer) was placed and routed
with `flow/pnr_seeds.sh 8` on the committed seed 5 and seeds 1, 2 and 3, side by side with one core each, beside
the runs of `pnr_g8_seeds_3a59961.md` and other builds. It packs to 73,114 of 83,640 LUT cells (87 %), 48,583
flip-flops (58 %), 157 block RAMs and 108 multipliers.

## Placement

| seed | wire after placement | core estimate |
| --- | --- | --- |
| 5 | 715,883 | 43.04 MHz, below 48 |
| 1 | 748,456 | 43.37 MHz, below 48 |
| 2 | 740,540 | 48.48 MHz |
| 3 | 736,140 | 40.56 MHz, below 48 |

Against the netlist of 3a59961 the wire grew by about 17 % and the core estimate fell from 61 to 70 MHz to 41 to
48 MHz. `tools/placed_paths.py` gives the placer's worst core paths:

```
seed 5  26.79 ns (37.3 MHz) to spy.spy_input.banks[7].memory.0.1.RSTA at (116, 82)
          0.50  spy.play_pending_TRELLIS_FF_Q.Q at (96, 42)
          5.43  spy.spy_input.capturing_LUT4_C_Z_LUT4_Z.F at (101, 56)
         14.42  spy.spy_input.play_now_LUT4_Z.F at (11, 68)
        21.97 ns (45.5 MHz) to core.lanes[3].reader.mismatch_pulse_TRELLIS_FF_Q.DI at (90, 72)
          5.05  input_slots[3].slots.memory.0.0.DOA9 at (96, 82)
         12.60  core.read_data_LUT4_Z_8.F at (18, 77)
         18.93  core.lanes[3].reader.high_match_... at (88, 76)
seed 2  24.11 ns (41.5 MHz) to core.histogram.rank.bank[0]_TRELLIS_FF_Q_587.M at (79, 18)
        22.32 ns (44.8 MHz) to spy.spy_input.banks[8].memory.0.1.DIA9 at (105, 82)
```

Two causes stand out. The spies sit in no region of the floorplan, so their control logic and the select between
slot data and playback (`core.read_data`) were placed at the left edge, far from both the input slot buffers and
the slot readers, and every slot read now crosses the die twice in one core clock. The spy's playback control also
drives the reset and data inputs of 21 block RAMs spread along the bottom rows. The tournament ranking's seed bank
is the third path. The fixes for the next runs: a register after the playback select placed with the slot reader
(one core clock more in the slot read, inside the latency budget's padding), the spy's control registered once
more at the block RAMs, and regions for the spies and the ranking in `flow/floorplan.py`.

## Route

Arcs still queued, out of 322,019:

| seed | 20 min | 40 min | 60 min | when stopped |
| --- | --- | --- | --- | --- |
| 5 | 137,703 | 109,513 | 89,913 | 86,818 at 71 min |
| 1 | 184,410 | 145,013 | 123,421 | 116,131 at 71 min |
| 2 | 200,466 | 162,082 | 151,093 | 150,746 at 73 min |
| 3 | 185,680 | 140,073 | 118,578 | 105,067 at 77 min |

The netlist of 3a59961 had 97,699 to 157,606 arcs queued after 60 minutes on the same seeds, so the new netlist's
routes ran at about the same pace (`pnr_g8_seeds_3a59961.md`).

None of the four had finished when the runs were stopped for the release run, so this netlist has no routed figure.

## Not run

No grade-7 run of this netlist, and no run of the current sources, which add the grade-7 pipelining and the fixes
of the register blocks.
