# First complete route, grade 8

The netlist of a28d219 was placed on eight seeds with the three-band floorplan of 745b4bf and routed with router1,
one core per run, all side by side. Seeds 5, 7 and 8 routed completely, after 102, 115 and 119 minutes of
router1, and every clock meets its target in the timing sign-off on each routed netlist. These routes ran without
the PLL-derived clock targets (see below). Seed 5 was then routed again with every target, as `flow/pnr.sh` now
does, and finished after 110 minutes with every clock met. No hold violation is reported, the clock-domain
crossings pass their bounds, and ecppack packs the configuration. The committed seed
is now 5 (`make pnr`, `flow/pnr_seeds.sh`), the first to finish. The three other seeds of `flow/pnr_seeds.sh`
stay 1, 2 and 3, which had not finished after 112 to 127 minutes.

## Router progress

Arcs still queued, out of 306,452:

| seed | wire after placement | core estimate | 20 min | 40 min | 60 min | 80 min | 100 min | last figure |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 603,267 | 64.31 MHz | 227,327 | 199,041 | 140,512 | 83,316 | 55,278 | 24,642 at 127 min, stopped |
| 2 | 624,562 | 60.23 MHz | 177,123 | 115,208 | 78,357 | 57,613 | 45,395 | 43,860 at 112 min, stopped |
| 3 | 616,926 | 62.08 MHz | 194,191 | 166,263 | 100,148 | 62,957 | 43,772 | 24,711 at 127 min, stopped |
| 4 | 641,264 | 66.73 MHz | 191,482 | 129,780 | 105,410 | 83,237 | 67,057 | 59,722 at 109 min, stopped |
| 5 | 603,944 | 56.43 MHz | 152,017 | 83,362 | 44,100 | 20,270 | 1,815 | routed at 102 min |
| 6 | 633,439 | 63.55 MHz | 194,047 | 179,703 | 138,019 | 141,072 | 141,900 | 141,998 at 107 min, stopped |
| 7 | 604,160 | 70.49 MHz | 163,969 | 83,541 | 44,833 | 24,539 | 16,750 | routed at 115 min |
| 8 | 610,339 | 66.73 MHz | 132,247 | 76,788 | 52,742 | 25,216 | 18,970 | routed at 119 min |

Seeds 1 and 3 repeat the runs of `pnr_g8_layout.md` on the same placements and follow them closely. The runs that
were stopped made room for routes of a newer netlist. The three seeds that routed were the three furthest ahead
after 40 minutes, and the spread is wide, so a route of a changed netlist should start several seeds at once.

## The first routes ran without the derived clock targets

The route step reads the placed netlist with `--no-pack`, and nextpnr then keeps only the LPF's port constraints
(the 40 MHz reference and the bridge clock). The PLL-derived targets are made while packing, so router1 saw every
global clock at nextpnr's default of 12 MHz and weighed arcs for routability alone:

```
Info: Max frequency for clock                '$glbnet$core_clk': 74.21 MHz (PASS at 12.00 MHz)
```

The placement run itself had every target. `tools/pnr_report.py` took nextpnr's targets on trust and would have
passed a clock at 12 MHz, so it now checks each routed clock against the specification's frequency and fails on
a lower target, an unknown clock or a missing one; this route log is its bad input and it fails there. The timing
of these three routes was signed off in a separate run on the routed netlist with
`constraints/fjord_tpg_routed.lpf`, which puts each global clock net at its target.

The same placement of seed 5 was then routed with that file as well, so that router1 weighs the arcs against the
real targets. It finished after 110 minutes (6,630 s, checksum 0x99f6dce7) against 102, so the timing-driven
route costs little, and `flow/pnr.sh` now routes that way. Its figures are in the first column below.

## Timing sign-off

| clock | target | seed 5, with targets | slack | seed 5, 12 MHz route | seed 7, 12 MHz route | seed 8, 12 MHz route |
| --- | --- | --- | --- | --- | --- | --- |
| core | 48 MHz | 72.25 MHz | 6.99 ns | 74.21 MHz | 79.67 MHz | 79.30 MHz |
| rx left word | 120 MHz | 134.54 MHz | 0.90 ns | 132.93 MHz | 128.62 MHz | 121.52 MHz |
| rx right word | 120 MHz | 125.87 MHz | 0.39 ns | 127.98 MHz | 123.03 MHz | 136.15 MHz |
| tx word | 100 MHz | 121.77 MHz | 1.79 ns | 120.69 MHz | 121.46 MHz | 119.66 MHz |
| reference | 40 MHz | 145.24 MHz | 18.11 ns | 145.24 MHz | 124.92 MHz | 132.28 MHz |

The receivers' word clocks have the least margin, 0.1 ns on the left side of seed 8. Every one of the four routes
passes the crossing check and packs. The lines below are from the timing-driven route of seed 5.

```
Info:   clk-to-q  0.40  0.40 Source core.histogram.rank.list_TRELLIS_FF_Q_55.Q
Info:                          Sink core.histogram.rank.list_TRELLIS_FF_Q_144.DI
Info: 3.48 ns logic, 10.36 ns routing
```

The core path is the ranking's merge, from the list back to the list (from an entry's sum in the 12 MHz route), with three quarters of it in routing. The
rx paths are the pair search and the aligner's CRC check, the tx path is the output slot buffer's block-RAM read
into the framer (4.10 ns of clock-to-out).

Hold: nextpnr reports no hold violation. Note that nextpnr gives the ECP5 global clock nets no delay, so clock skew
is not part of that check.

```
crossing strobe        ref, all           4      4.24      8.33    4.09  PASS
tag and bx             ref, all         252      5.67     15.67    9.99  PASS
fast commands          ref, all           2      5.18      8.33    3.15  PASS
gearing start-up       ref, rx, tx       42      4.79    100.00   95.21  PASS
unlisted crossings: none
result: PASS, tx ECLKSYNCB STOP not checked
```

## Utilization

| resource | used | available | use |
| --- | --- | --- | --- |
| LUT4 and carry (TRELLIS_COMB) | 70,989 | 83,640 | 84.9 % |
| flip-flops | 43,250 | 83,640 | 51.7 % |
| distributed RAM write | 1,284 | 10,455 | 12.3 % |
| block RAM | 128 | 208 | 61.5 % |
| multipliers | 108 | 156 | 69.2 % |
| PLLs | 3 | 4 | 75.0 % |
| I/O | 53 | 365 | 14.5 % |

The routed placement of seed 5 showed, by unit, the cluster unit (blue) in the upper band, the
lanes (green) in the middle, the histogram (red) in the lower band with its ranking as an island in the cluster's
band, and the receivers (orange) and the framer (brown) in their regions beside the banks (its picture has since given way to that of `pnr_g8_seeds_3a59961.md`, which shows the same bands).

## Netlist of 72df23c

The pair search's retry taps (72df23c, 5 LUT cells more) changed the netlist, so it was placed again on seeds 1,
5, 7 and 8 and routed without the derived targets, as the first routes were. Seed 8 routed after 104 minutes
(checksum 0x47811c3f) and meets every clock in the sign-off: core 79.85, rx left 131.01, rx right 128.12, tx
117.12 and reference 160.90 MHz, with 70,994 LUT cells. Seed 5, the committed one, routed after 163 minutes
(checksum 0x3918b45f) and meets every clock as well: core 80.41, rx left 125.36, rx right 131.89, tx 120.05 and
reference 140.94 MHz. Both pass the crossing check and pack.

| seed | wire after placement | core estimate | 40 min | 60 min | 80 min | 100 min | last figure |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 638,519 | 62.83 MHz | 140,049 | 106,960 | 77,742 | 57,151 | 16,495 at 167 min, stopped |
| 5 | 610,618 | 70.19 MHz | 160,103 | 123,772 | 79,457 | 46,551 | routed at 163 min |
| 7 | 606,999 | 70.92 MHz | 154,892 | 139,919 | 133,448 | | 129,399 at 88 min, stopped |
| 8 | 591,115 | 64.28 MHz | 83,076 | 49,112 | 24,761 | 12,722 | routed at 104 min |

With a changed netlist the committed seed 5 took 60 minutes longer than seed 8, which again shows that one seed
alone is not enough. The centring change that came after (2521fb9, about 5 LUTs) has not been placed and routed.

## How it was run

Placement and route were run with the nextpnr commands of `flow/pnr.sh` (static placer and floorplan, then
router1 on the placed netlist, with the routed LPF for the timing-driven route), the sign-offs with the same
command on the routed netlist, and the reports with `tools/pnr_report.py`, `tools/cdc_report.py`,
`tools/placement_png.py` and ecppack.

`make pnr SEED=5` was also run end to end with `flow/pnr.sh` as of a2d487a, whose route step still ran without
the targets and was followed by the sign-off run. Its placement equals that of the runs above (wire 603,944 and
the same estimates), but its placed netlist lacks the allow-fail setting that the experiment scripts stored in
theirs, which renumbers the nets, so router1 took another course: it finished after 8,056 s on a busier machine
(checksum 0xf942dcb3) and the sign-off met every clock (core 74.20, rx left 134.54, rx right 131.56, tx 120.63,
reference 145.33 MHz), with the crossing check passing and the bitstream packed. The current `flow/pnr.sh`, with
the targets in the route run, has been run as the single nextpnr command above, not through the script.

Not run: a check of hold with clock skew. The STOP path of the tx edge clock is not checked,
as before.
