Area re-plan of the histogram, seeding and cluster units
========================================================

The histogram and seeding unit and the cluster unit take 43,326 LUT cells
between them out of context, where the customer's estimates give 20,100, and
they fill the die. This plan gives both units the area they need for the whole
image, with the register bus and spy buffers added, to route. We keep the fill,
the sweep and the maxima of the histogram and replace its ranking merge by two
tournament engines that take turns by crossing. Seeds carry their coarse
seed-bin energy instead of the full one, which narrows the seeding, the merge
lanes and the slots. Two further steps, 10-bit coarse bins and slot moment
accumulators in the DSP blocks, are planned behind a go or no-go each. Every
output word stays bit-exact with the model once the model carries the two rule
changes described here, and the output leaves the pins at the same time as
today.

The plan is costed in LUT cells: a LUT4 counts once, a carry cell (CCU2C)
twice and a distributed RAM (TRELLIS_DPR16X4) six times, as in the
specification (section Resources). Figures marked *measured* come from the
netlists described under `Measured baseline`_. Every other figure is an
estimate with its arithmetic given.

.. contents::
   :local:
   :depth: 1


Budget
------

The whole-image netlist without the register bus, bridge and spy buffers packs
to 70,989 of 83,640 LUT cells on the routed seed 5 (``runs/pnr_g8_routed.md``).
That unit is estimated at 3,500 LUTs, so the full image would pack to about
74,500 cells (89 %). To stay near 75 % (62,700 cells) the packed count must
fall by about 11,800 cells. nextpnr packs about 8 % more cells than the netlist
count (72,340 packed for 66,934 counted, specification section Resources), so
the netlist must lose about 10,900 cells.

.. table:: Outcome of the plan, packed LUT cells of the whole image with the register bus unit
   :widths: 46 18 18 18

   =============================================  ===========  ===========  ========
   step                                           netlist      packed       share of
                                                  saving       (estimate)   83,640
   =============================================  ===========  ===========  ========
   today, with 3,500 added for the register bus                74,489       89.1 %
   1. tournament ranking                          2,970        71,279       85.2 %
   2. coarse seed-bin energy                      3,710        67,274       80.4 %
   3. 10-bit coarse bins (go or no-go)            2,050        65,060       77.8 %
   4. moment accumulators in ALU54B (trial)       1,980        62,922       75.2 %
   =============================================  ===========  ===========  ========

Steps 1 and 2 are the base plan. Steps 3 and 4 are needed to come near 75 %,
and even with all four the estimate sits about 220 cells above 62,700, which
is well inside the error of the estimates. If step 3 or step 4 fails its
check, the image stays between 77 % and 80 %, and the remaining cells must come
from structures that this plan examined and did not take (see `Structures not
taken`_).


Measured baseline
-----------------

Both units were synthesized alone on the sources of commit 3a59961 with
``yosys`` (``read_slang`` of the unit's sources, then ``synth_ecp5 -nowidelut
-top tpg_histogram`` or ``-top tpg_cluster`` with a JSON netlist), the same
steps as ``flow/ooc_histogram.sh`` and ``flow/ooc_cluster.sh``. ``read_slang``
flattens the design even with ``synth_ecp5 -noflatten``, so the parts were
counted by the instance-name prefix of every cell in the flattened netlist, and
within a module by the name of the net that the cell drives. The totals agree
with the out-of-context records (20,580 and 22,746 cells in
``runs/ooc_units.md``).

.. table:: Histogram and seeding, measured
   :widths: 46 14 40

   ============================================  ==========  ==================================
   part                                          LUT cells   main contents
   ============================================  ==========  ==================================
   banks, 8                                      2,320       read-modify-write add 880, flags 432
   seam sums and coarse bins                     1,302       54 sums over partner banks
   maxima, in-block comparisons                  1,731       108 comparators
   maxima, edges between blocks                  2,028       176 comparators a row pair
   maxima, 3x3 sums                              2,729       five adders a block
   maxima, leading full energy                   900         4:1 select of 18 bits, 18 blocks
   maxima, cap and candidate selects (stage D)   2,350       six 18:1 selects of 41 bits
   maxima, threshold and rest                    537
   ranking merge                                 4,690       96 comparators, shifts, inserts
   ranking store and read-back                   1,188       144 DPR16X4
   ranking, new-key order and rest               721         15 comparators
   top level                                     84
   **total**                                     **20,580**
   ============================================  ==========  ==================================

.. table:: Cluster slots and merge, measured
   :widths: 46 14 40

   ============================================  ==========  ==================================
   part                                          LUT cells   main contents
   ============================================  ==========  ==================================
   slots, 16                                     14,252      891 each, below
   merge lanes, 8                                6,569       821 each, below
   reciprocal tables, 4                          548         table addresses
   finalizer with its table                      859         normalizers, staging
   top level, record delay                       518         seed copies, pair sums
   group copies                                  0           1,632 flip-flops
   **total**                                     **22,746**  **(17 block RAMs, 76 multipliers)**
   ============================================  ==========  ==================================

In one slot, the port selects take 235 cells, the queue RAM 222, the head
select 47, the accumulators 102, the moment adds 52 and the right shift of the
share for ``p`` of 18 and 19 another 83. In one merge lane, the claim tests
take 304 cells and the claimant sum ``W`` with its normalization about 500.


Histogram: what stays
---------------------

The fill, the two copies of every bank, the sweep of one row pair per clock,
the seam sums and the maxima stages A to D stay as they are. They are the part
that the specification calls close to its floor. The edge comparisons cost
about four per bin, which is the count of a full 3x3 test with every edge
shared, and the sums reuse the column sums of the pair. We costed a 2x2 block
test that compares only the leader with its five outside neighbours (eight
comparisons a block instead of about sixteen), but every compared neighbour
then needs a 4:1 select of 12 bits, and the selects cost what the comparators
save.

The sweep is left at 72 bins a clock in 9 of the 12 clocks. A sweep of 54 bins
a clock over all 12 clocks would save a quarter of the maxima, but a row pair
then spans two clocks in a pattern that repeats every three, and the bin
selects it needs (about 1,300 cells by the same count as above) take about
half of the saving.


Histogram: ranking by tournament
--------------------------------

The new ranking keeps each row pair's taken maxima as a sorted run and merges
the eight runs of a crossing with a tournament, one seed per clock in rank
order. Sixteen seeds take sixteen clocks, more than the twelve of a crossing,
so two engines take turns: engine 0 ranks the crossings with an even tag and
engine 1 those with an odd tag. Each engine then has 24 clocks per crossing.

**Runs.** The maxima still deliver, per row pair, up to six candidates in
column order (stage D). In the entry stage the fifteen comparisons that exist
today give every candidate its rank within the row pair (ties go to the lower
place). Run ``p`` of the engine stores the six entries in place order, each as
its sum ``S`` (16 bits), its place (3 bits) and its rank (3 bits), with the
count of candidates. Only row pairs 1 to 8 have runs. Row pair 0 (grid rows 0
and 1) lies outside every tile, so it never holds a maximum, and an
elaboration check fails the build if ``ROW_PAIR_BANKS[0]`` is not zero.

**Payload store.** Column (6 bits), lower-row bit and coarse seed-bin energy
(12 bits) of every candidate go into a store of six distributed RAMs, one per
place, addressed by the engine and the row pair (16 words of 19 bits, 5
DPR16X4 each). A seed reads them back by (row pair, place) in the clock it is
ranked.

**Tournament.** Each run has a head register that holds its entry of rank
``pointer`` and loads the next one when the run gives a seed. The heads of
runs 1 to 4 and of runs 5 to 8 go through two-level trees, and each tree
writes its winner into a two-entry queue. A final comparison between the two
queue heads ranks one seed per clock. A half advances when its queue has room
or gives a seed in that clock, so the loop of each half holds two comparisons
and that of the final one.

Every comparison lets the left input win on equal sums, and the left input
always comes from the lower row pair. Within a run, the rank puts the lower
place first. The order of the seeds is therefore ``S`` descending, then row
pair ascending, then place ascending, which is the candidate number order of
the specification (section Seeding). An empty or used-up run loses every
comparison, and once both halves are used up the remaining seeds are written
invalid, so every engine writes all sixteen seed places every crossing.

**Hand-over.** Each engine writes its seeds one per clock into its own bank of
sixteen seed registers. When a bank is full, a registered 2:1 select by the
crossing's tag bit puts it on ``seeds_out`` with ``first_out``. The select is
needed because the sixteen seeds of a crossing leave over sixteen clocks, so a
single bank would be overwritten by the next crossing before the cluster had
read it.

.. table:: Schedule of crossing n in its engine, clocks after the histogram's first_in
   :widths: 22 78

   ==============  ==================================================================
   clock           step
   ==============  ==================================================================
   0 to 11         fill, unchanged
   14 to 22        sweep of row pairs 0 to 8, unchanged
   21 + p          stage D gives row pair p's candidates, unchanged
   22 + p          entry stage ranks them within the row pair
   23 + p          run p holds them (p = 1 to 8), the payload of row pair p is written
   31              run 8 is complete, head registers load rank 0 of every run
   32              half trees give their first winners
   33 + k          the final ranks seed k (k = 0 to 15) and reads its payload
   34 + k          seed k is in the engine's bank
   50              ``first_out`` with all sixteen seeds (LATENCY 50, today 35)
   ==============  ==================================================================

The same engine takes crossing n + 2 24 clocks later. Its runs load from clock
47 + p, after the last head load of crossing n, which reads the runs in clock
47 at the latest. The payload of crossing n + 2 is written from clock 49 + p,
because the write goes through one more register stage than the run, and the
last payload read of crossing n is in clock 48. The bank of crossing n is read
in clock 49 and is written again from clock 57. No step of crossing n + 1,
which uses the other engine, touches these registers.

**Flags.** The count of taken maxima and the cap flag are summed per crossing
as today, and the seed count, the overflow flag (more than sixteen taken) and
the cap flag leave with the seeds.

**Depths.** A run holds six entries because stage D gives at most six. An
engine holds eight runs because eight row pairs can hold maxima, so it ranks
at most 48 candidates and gives at most 16 seeds. A half queue holds two
entries: a half writes at most one per clock, and it stops when both entries
wait and the final takes neither, so it never overflows, and after its first
write it is never empty while its half has entries, so the final gives one
seed every clock.

.. table:: Ranking resources, estimates
   :widths: 46 14 40

   ============================================  ==========  ==================================
   part                                          LUT cells   arithmetic
   ============================================  ==========  ==================================
   entry stage ranks                             294         measured today, kept
   head select, per run                          82          3-bit rank compares (6) and a
                                                             one-hot 6:1 of 19 bits (19 x 4)
   half trees, per engine                        184         2 x (3 comparators of 18 cells and
                                                             2 selects of 19 bits)
   half queues, final, control, per engine       220         queue selects 100, final 40,
                                                             pointers and counts 80
   two engines                                   2,120       2 x (8 x 82 + 184 + 220)
   payload store and read                        275         30 DPR16X4 (180) and a 6:1 of 19 bits
   seed banks and write enables                  40          flip-flops with decoded enables
   bank select                                   640         16 seeds x 40 bits, one LUT a bit
   flags                                         60
   **total**                                     **3,429**   **today 6,599**
   ============================================  ==========  ==================================

The table assumes the 12-bit seed-bin energy of step 2. With full energies the
payload store needs 42 DPR16X4 and a select of 25 bits (377 cells) and the bank
select 46 bits (736 cells), so step 1 alone takes the ranking to 3,627 cells
and saves 2,972. The engines hold 2 x 8 x 6 x 22 = 2,112 flip-flops of runs
and 2 x 16 x 40 = 1,280 of seed banks, about 2,500 more flip-flops than the
ranking has today. Flip-flops are at 51.7 % of the device, so they are not the
limit.


Seed-bin energy on coarse bins
------------------------------

A seed carries ``Hc_s = min(4095, H(r, c) >> 3)``, the coarse value of its own
bin, instead of the full ``H_s``, and the merge shares a record by those coarse
values. This is a rule change of the model (section Cluster slots and merge,
where ``H_s`` becomes ``Hc_s``). Every seed is at least one coarse step, so
``W`` is never zero. The seeds, the claims and every unshared record stay
exactly as they are. Only the split of a shared record moves, by less than
8 / ``H_s`` of its energy.

In the histogram the seeding then needs no full bin value. The leading
select carries 12 bits instead of 18 (900 to 600 cells), stage D selects 12
bits of energy instead of 18 (960 to 640), its registers shrink (216 to 144),
and the payload store and the bank select shrink as given above (102 and 96
cells). The histogram saves about 890 cells.

In the cluster, ``W`` is at most 4 x 4,095, which is 14 bits, so ``p`` runs
from 1 to 13. The pair selects, the quarter sums and the normalizer of every
merge lane narrow from 20 to 14 bits, about 180 cells a lane by scaling the
measured 500 by 14/20 and trimming its 20-bit shifter. In the slots, ``Hc_s``
is below ``2^(p+1)`` and ``17 - p`` is at least 4, so the one-hot multiplier
always forms the whole shift and the excess right shift for ``p`` of 18 and 19
(83 cells a slot) goes. A share can still reach ``E (1 + 2^-9)``, so the top
bit of the moments stays. The cluster saves about 8 x 180 + 16 x 83 + 50 =
2,820 cells, and the two units together about 3,710.

The normalization ``Wn = (W << (19 - p)) >> 10`` and the reciprocal table stay
as they are, and so do ``F``, the share, the accumulators and the cluster
word.

**Expected figures.** A trial run of the model with this rule (not committed)
over the figure run of ``make figures`` (10,000 crossings, seed 1) found
74,792 of 76,252 clusters (98.09 %, unchanged) with an effective RMS of 0.1107
against 0.1108, a ratio of 1.017 as today. After the change the figures must be
rerun with ``make figures``, and we expect the efficiency unchanged and the
ratio within 0.002 of 1.017.


Cluster slots and merge
-----------------------

The slots, their queues, the ports, the window schedule, the lane copies and
the finalizer stay as the specification describes them (section Cluster slots
and merge). The unit takes the seeds of the new hand-over with ``seeds_first``
as today. Because the histogram's latency goes from 35 to 50 clocks, the record
delay grows from 36 to 51 clocks, which its 64-word block RAM holds (its check
allows up to 63). The unit's own latency stays at 46 clocks.

We looked for a cluster structure without the slot queues and did not find one
that stays within the device (see `Structures not taken`_). The queue exists
because a slot can get a claim from each of three ports in one clock and takes
one per clock, and every slot needs four multipliers at that rate.

**Moment accumulators in ALU54B (step 4).** Each slot accumulates ``e x`` and
``e y`` in 36-bit adders after two multipliers. An ECP5 DSP slice pairs two
MULT18X18D with one ALU54B, which can add both products to its own 54-bit
result every clock. For ``SX`` the first multiplier forms ``e[17:0] x`` and
the second ``(2 x) (e[18] 2^17)``, which is the top-bit term ``x << 18``, and
the ALU adds both to the running sum. ``SY`` uses the second slice of the
slot the same way. The opcode input loads instead of adding in the clock the
slot's window opens, which replaces the clear at the capture. A slot then uses
six multipliers and two ALU54B, 96 multipliers and 32 ALU54B in all (the device
has 156 and 78), and the unit 108 multipliers. The accumulators and the
moment adds (124 cells a slot) leave the fabric, 1,980 cells in all.

This step needs three things that the project does not have yet: our own
simulation model of the ALU54B in ``sim/ecp5``, a netlist in which yosys keeps
the instantiated DSP cells, and evidence that nextpnr places the slice pair
with its ALU and times it. A trial on one slot out of context decides the step
before the other fifteen are changed.


10-bit coarse bins (step 3)
---------------------------

Seeding takes ``Hc(r, c) = min(1023, H(r, c) >> 5)`` (320 MeV a step), and
the seed threshold compares with ``max(T_seed >> 5, 1)``. This is a second rule
change of the model (section Seeding), with the shift and the saturation value
as the only changes. The seed-bin energy of the previous section becomes 10
bits and ``W`` 12 bits.

Every comparator of the maxima loses two bits (392 comparators, about 2 cells
each, 780 cells), the sums and ``S`` lose two bits (about 12 % of 2,729 cells
in the sums, 105 in stage D and 210 in the two engines), the seed-bin energy
paths lose two more bits (about 210) and the merge lanes narrow ``W`` by two
bits (about 400). The step saves about 2,050 cells.

**Expected figures.** The trial model with both rule changes (not committed)
found 74,600 of 76,252 clusters (97.83 %, bar 97 %) and a ratio of 1.016 (bar
1.05) in the same run, with 192 more misses than today. The go or no-go is the
rerun of ``make figures`` on the committed model: the step is kept if the
efficiency stays at 97.5 % or more, which leaves a margin of half a point over
the requirement for harder mixes, and the ratio at 1.03 or less. It is dropped
otherwise, with its figures recorded.


Latency
-------

The histogram's latency grows by 15 clocks. The output slot buffer pads the
difference, so the output frame leaves the pins at the same time as today.

.. table:: Latency of crossing n, clocks from the start of core crossing n + 3
   :widths: 40 15 15 30

   ================================  ========  ========  ===========================
   stage                             today     planned   ends (planned)
   ================================  ========  ========  ===========================
   slot read, decode, sort, stitch   28        28        first record at clock 28
   histogram and seeding             35        50        seeds at clock 78
   slots, merge, finalizer           46        46        clusters at clock 124
   output slot write                 9         9         done at clock 133
   ================================  ========  ========  ===========================

Clock 133 lies in core crossing n + 14 (11 x 12 + 1), where today's clock 118
lies in n + 12. The tx domain checks the tag in its crossing n + 19, so four
crossings of padding remain instead of six, and the framer and the slot times
do not change. The constants that move are ``HISTOGRAM_LATENCY`` and with it
``SEED_DELAY``. The core-reset allowance of the top-level testbench (twelve
crossings lost around a core reset) must be checked again, because the core
now holds about 11 crossings in flight instead of 10.


Special cases
-------------

**Equal sums.** Within a row pair the entry stage puts the lower place first,
and between runs the left input, which has the lower row pair, wins. For
example, with ``S`` = 500 at (row pair 3, place 1), (row pair 3, place 0) and
(row pair 2, place 4), the seeds come out in the order (2, 4), (3, 0), (3, 1).
The 48 crossings with six peaks per row pair and few distinct sums in the
histogram testbench check this rule. In the run that added them they failed
when a tie went to the later row pair (``runs/ooc_histogram_seeding.md``).

**Full lists.** With six maxima in every row pair, each run holds six entries
and an engine ranks 48 candidates, of which the first sixteen become seeds and
the overflow flag is set. The tournament takes sixteen clocks whatever the
count, so a full crossing keeps the schedule above.

**More than six maxima in a row pair.** Stage D takes the six with the lowest
columns and sets the cap flag, as today. The runs never see the others.

**Fewer than sixteen maxima.** Both halves run out, the final writes the
remaining seed places invalid, and the count in the flags is the number of
taken maxima.

**Worst window of twelve cells.** The slots, their window of twelve claims and
their queue of sixteen rows do not change, so the depth argument of the
specification (section Cluster slots and merge, Queue depth) stands. The unit
testbench's worst-window crossings, which fill all sixteen rows of slots 7 and
15, stay the check.

**Reset in mid-crossing.** A core reset clears the crossing schedule of both
units, the run counts, pointers, queue states and bank-full flags of both
engines, and the tap chain of the cluster, as the present reset clears the
ranking's list and read-back. The crossings in flight are dropped and no
``first_out`` leaves for them. The run registers, the payload store and the
seed banks are not cleared, because a run is read only below its count, the
store only for a seed in a run, and every bank place is written again before
it is read. The first crossing after the reset starts with empty runs in both
engines, whichever engine its tag selects.


Placement and wiring
--------------------

The routed seed 5 places the histogram in the lower band beside the block-RAM
rows 70 and 82, and the ranking as an island in the cluster's band
(``runs/pnr_g8_routed.md``). The ranking merge took about 17 % of the
router's overuse and its list-to-list loop is the core's critical path. In the
engines every run register feeds only its own head select, and every head
feeds one comparator of its half, so the wiring is local and the engines can
sit next to stage D, between the histogram's two block-RAM rows. The outputs
of stage D (six candidates of 41 bits today, 35 bits with 12-bit energies)
fan out to the entry stage alone, and the entry stage to the sixteen runs of
the two engines. The seeds leave on one 40-bit bus a clock into each bank and
then on ``seeds_out`` as today.

No step adds a block RAM. The whole image keeps 128 block RAMs and 29 go to
the register bus unit, which leaves 51 unused. The narrower seed energies take
6 bits a slot and 6 bits a slot pair off the seed energies that every merge
lane reads (144 wires into each lane), and they do not touch the claim buses
(47 bits a lane), which carry most of the cluster's congestion.

Step 4 keeps each slot on its own pair of DSP slices, in the multiplier rows
10 and 34 that the floorplan gives the cluster band, so the slots do not move.


Structures not taken
--------------------

.. table:: Structures examined for these units and why they were not taken
   :widths: 30 70

   ===================================  =====================================================
   structure                            reason
   ===================================  =====================================================
   seeding only at bins with records    At most 96 bins are nonzero, but every candidate then
                                        needs its own random 3x3 window of the summed grid,
                                        72 reads a clock from copies of the grid, which costs
                                        more than the sweep.
   rank by counting                     Each of 48 candidates compared with all others is
                                        1,128 comparisons a crossing, about 94 comparators a
                                        clock, as many as the present merge.
   insertion chains (systolic)          Four chains of 16 cells are needed for 48 candidates
                                        in 12 clocks, about 2,750 cells, and their four
                                        lists still need a merge.
   two seeds a clock from one engine    The runner-up needs the winner first, which puts five
                                        comparisons in the loop at 48 MHz with a third in
                                        hand.
   slot queues in block RAM             A row of three claims is 144 bits, four block RAMs a
                                        slot, 64 in all, and only 51 are free; the earlier
                                        version did not route.
   replay order without collisions      A record is claimed by up to four slots, so no fixed
                                        order of 96 records in 12 clocks keeps every slot at
                                        one claim per clock.
   engines per slot and port            Three claims a clock at four multipliers each is 192
                                        multipliers, and the device has 156.
   shares summed before the multiply    A rule that multiplies ``H_s`` once per slot removes
                                        the slot multipliers, but every claim then carries
                                        ``f``, ``f x`` and ``f y`` (78 bits), which widens
                                        the claim buses that already carry the most
                                        congestion.
   claim tests from row and column      The 12:1 and 8:1 mask selects cost what the 6- and
   masks                                7-bit window compares cost today.
   ===================================  =====================================================


Verification
------------

The histogram unit testbench (``tb/histogram``) compares every seed and flag
with the model and must pass unchanged in its suites, with the latency constant
taken from the package. Two cases are added: a crossing whose sixteenth seed
comes from row pair 1, which reads the payload and runs in the last clock
before the next crossing of the same engine writes them, and two crossings back
to back with full lists in both engines. The cluster testbench and the
top-level short run must pass with the new model. For step 4 the ALU54B model
needs its own test against the fabric adder it replaces, and a four-state run
that shows its outputs known after reset. The out-of-context runs of both units
(``flow/ooc_histogram.sh`` and ``flow/ooc_cluster.sh``, grades 8 and 7) must
stay above 64 MHz before the whole image is placed.


Risks and open points
---------------------

* The savings are estimates scaled from the measured parts, and synthesis
  moves a few per cent across such borders. Steps 1 and 2 should be measured
  out of context before steps 3 and 4 are started.
* Even with all four steps the estimate is about 220 cells above 62,700. If a
  step falls short, the shortfall stays a listed miss and the image is routed
  at the higher figure.
* Step 3 thins the efficiency margin from 1.09 to 0.83 points on the figure
  run. Harder mixes (busy crossings only) were at 94.6 % before the cap of six
  and were not rerun.
* Step 4 depends on nextpnr's placement and timing of the ALU54B, which the
  project has not used, and on a simulation model that we must write.
* The final comparison reads the payload store asynchronously in the clock of
  the comparison, a path of one comparator, one select and a distributed RAM
  read. If it misses 64 MHz out of context, the read moves one clock later and
  the latency becomes 51.
* The engines' schedule has no spare clock between the last read of crossing n
  and the first write of crossing n + 2. The unit testbench case above and a
  testbench assertion on the two clocks guard it.
* The rule changes need the specification (sections Seeding and Cluster slots
  and merge, Latency, Resources) and the model updated together with the RTL,
  and the figures rerun.
