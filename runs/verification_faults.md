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
