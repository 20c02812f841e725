# Faults that top-level and four-state runs found on their first runs

The verification plan describes each case as it is now. These are the failures that led to the present form.

## write_interrupted (commit 0012c1f)

Two of the 24 table writes, their last request byte 168 and 185 ns ahead of the core reset, were answered with
status 1 and still carried out. The register blocks answered a clock after the write, so a reset in that clock
cleared the open access between the write and its acknowledge. Every domain's block was changed to answer in the
clock of the write, and the case passed: writes up to 150 ns ahead of the reset are carried out and answered 0,
later ones are answered 1 and never carried out.

## clock_stopped

While the reference was absent, `CLOCK_STATUS` bit 8 (ref domain in reset) read 0. The bit was changed to read 1
while the reference is absent as well, and the case passed.

## Four-state start-up (commits 067d4f8 and bb609fa)

On 067d4f8 `make fourstate` failed on `slot_write_enable` and `pair_locked` of both rx sides, from 50 ns after the
rx reset. The rx register block shifted its retrain request by the module index of the access, which has no
reset, and Icarus makes a shift by an unknown amount all X even while the request is low, so every aligner's
request and then its lock state went unknown. A zero shifted by any amount is zero in the fabric, so only the form
was changed: each request bit is decoded from the index with the request in every term. On bb609fa the run gave 74
passed, 0 failed, with the planted fault caught.

## Whole output frames and spy requests in a core reset (sources of d2192bd)

The spy checks added with `top_spy_frames`, `top_spy_reset_requests` and the new steps of `tb/spy` failed on the
sources of d2192bd. After a freeze the newest output frame lacked entry 7, because the spy stopped capturing at the
crossing start and the core writes that entry a clock later, so entry newest - 10 still held words 14 and 15 of
the frame 128 crossings older:

    FAIL output_spy: freeze in busy traffic, output spy: index 96 (crossing 609) differs from the model in words [14, 15]

A re-arm that reached the core between entries 0 and 7 of a frame left that entry with the old header and the new
clusters. Seven of the twelve re-arms of `top_spy_frames` did so, and in `tb/spy` those at clocks 6 to 11 and 0:

    FAIL output_spy: re-arm 0, output spy: index 102 (crossing 487) differs from the model in words [8, 9, 10, 11, 12, 13, 14, 15]
    FAIL re-arm from frozen, re-armed in clock 8 of crossing 1738: output spy index 64 holds parts of several frames (words 0 to 16: 440 440 440 6c0 6c0 6c0 6c0 6c0 6c0 440)

A core reset cleared the register freeze request and the playback request, and the synchronizer took the edge of a
request written during the reset while the reset still held, so the host's answer 0 led to nothing:

    FAIL register: packet 3 (SPY_STATUS after the first crossing start since the core reset): status 0, data 0x003D0640, expected status 0 with data 0x00000005 under mask 0x0000000F
    FAIL register: packet 9 (SPY_CONTROL after the core reset, playing): status 0, data 0x00000001, expected status 0 with data 0x00000005 under mask 0xFFFFFFFF
    FAIL playback request during a core reset: 0 of crossings 2134 to 2261 played, and crossing 2262 not

The freeze written while the reference was stopped was lost the same way. The output spy now decides at entry 0
whether it takes a frame, and the register and playback requests are kept through a core reset (commit 9bc3197),
where every one of these checks passes. The command freeze during a core reset is ignored on both sources, as it
must be.
