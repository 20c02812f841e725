# Header mismatch in the high bits of the crossing number

## Why the case exists

The aligner (`rtl/tpg_rx_module.sv`) takes the header's bits 0 to 11 at the frame's first clock and bits 12 to 15
at its second, and registers the compares with `bx` and `bx - 1` at the third (specification, Input frame, Header
to tag). With that compare register loaded on every clock but the third one (line 209 read as
`if (!(frame_step[2])) begin`), `make -j6 test` passed all 17 stages on the sources of 750aa04 (43 top-level
runs, 9 minutes): the registers then hold the values of the second clock, where bits 12 to 15 are still those of
the frame before, and every header of those cases has these bits zero, because no case runs 4,096 crossings past
a crossing zero.

`top_header_mismatch` (written by `tpgmodel.hostcases --case header_mismatch`) sends one frame of module 2 at
crossing 608 with `bx ^ 0x1000` as its header and one of module 6 at crossing 611 with `bx ^ 0xE000`, each with the
CRC of its own bits, so bits 12 to 15 reach the aligner on all three pairs. The model zeroes each of these modules
in that crossing only. The host reads `HEADER_MISMATCHES`, `SLOT_MISMATCHES` (cleared at crossing 602),
`CRC_ERRORS` and `LINK_STATUS` of both modules and `HEADER_MISMATCHES` of module 3 at crossing 622.

## Runs

`bash tb/top/run.sh tests/cases/top_header_mismatch` on the RTL of 750aa04 (unchanged in 0399b77): 648 crossings,
checked from crossing 370, 278 crossings word for word, 1410 passed, 0 failed, and all eleven host answers as
expected. `make -j6 test` on 0399b77 passed all 17 stages, `top-short` with 44 runs, and `mutants` caught row 9.

`python3 tools/mutate.py run --only 9` (the compare loaded on every clock but the third, in a copy of the tree):
caught, exit 1, 1406 passed, 4 failed:

```
FAIL valid mask: crossing 608 has valid mask 11111111, which none of its 1 expected lines has
FAIL valid mask: crossing 609 has valid mask 11111011, which none of its 1 expected lines has
FAIL valid mask: crossing 611 has valid mask 11111111, which none of its 1 expected lines has
FAIL valid mask: crossing 612 has valid mask 10111111, which none of its 1 expected lines has
```

The faulty frames were written as good ones, and the good frames after them were taken for mismatches. The
counters alone would not have shown it: each module still counts one mismatch.

## What the case does not show

By reasoning, not by a run: the planted fault also samples `bx`, both tags and `synced` one clock early. For a header equal to its frame's
own crossing that gives the same tag at either clock, even when the rx domain's crossing starts between them:
the header is then `bx` at one clock and `bx - 1` at the other, and both select the same tag. Only a header one
crossing off (a front end that lost its count, or a frame late by a whole crossing beyond the budget) whose
compare meets that crossing start would tell the two clocks apart, and no case places one there.
