Area re-plan of the histogram, seeding and cluster units
========================================================

The histogram and seeding unit and the cluster unit take 43,326 LUT cells
between them out of context, against 20,100 in the customer's estimates, and
they fill the die. This plan cuts them so that the whole image, with the
register bus and spy buffers added, comes near 75 % of the LUT cells. We keep
the fill, the sweep and the maxima of the histogram and replace its ranking
merge by two tournament engines that take turns by crossing. Seeds carry the
coarse value of their bin instead of the full one, which narrows the seeding,
the merge lanes and the slots. Two further steps, 10-bit coarse bins and slot
moment accumulators in the DSP blocks, each pass a go or no-go before they are
kept. Every output word stays bit-exact with the model once the model carries
the rule changes given here, and the output leaves the pins at the same time
as today.

Costs are in LUT cells: a LUT4 counts once, a carry cell (CCU2C) twice and a
distributed RAM (TRELLIS_DPR16X4) six times, as in the specification (section
Resources). The two tables under `Measured baseline`_ and the engine prototype
under `Histogram: ranking by tournament`_ are measured. Every other figure is
an estimate, with its arithmetic.


Budget
------

The image without the register bus, bridge and spy buffers packs to 70,989 of
83,640 LUT cells on the routed seed 5 (``runs/pnr_g8_routed.md``). That unit is
estimated at 3,500 LUTs, so the full image would pack to about 74,500 cells
(89 %), and 75 % (62,700 cells) needs about 11,800 fewer. nextpnr packs about
8 % more cells than the netlist count (72,340 packed for 66,934 counted,
specification section Resources), so the netlist must lose about 10,900.

.. table:: Packed LUT cells of the whole image with the register bus unit
   :widths: 46 18 18 18

   =============================================  ===========  ===========  ========
   step                                           netlist      packed       share of
                                                  saving       (estimate)   83,640
   =============================================  ===========  ===========  ========
   today, with 3,500 added for the register bus                74,489       89.1 %
   1. tournament ranking                          2,900        71,361       85.3 %
   2. coarse seed-bin energy                      3,710        67,356       80.5 %
   3. 10-bit coarse bins (go or no-go)            2,030        65,164       77.9 %
   4. moment accumulators in ALU54B (trial)       1,980        63,026       75.4 %
   =============================================  ===========  ===========  ========

.. table:: The two units out of context, netlist LUT cells (estimates after the steps)
   :widths: 28 18 18 18 18

   ==================  ==========  ==========  ==========  ==============
   unit                today       steps 1, 2  steps 1-4   block RAMs,
                                                           multipliers
   ==================  ==========  ==========  ==========  ==============
   histogram, seeding  20,580      16,794      15,162      72, none
   cluster, merge      22,746      19,928      17,548      17, 76 (108
                                                           and 32 ALU54B
                                                           with step 4)
   both                43,326      36,722      32,710
   ==================  ==========  ==========  ==========  ==============

Steps 1 and 2 are the base plan. Steps 3 and 4 are needed to come near 75 %,
and with all four the estimate still sits about 330 cells above 62,700, inside
the error of the estimates. If step 3 or 4 fails its check, the image stays
between 78 % and 80.5 %, and the rest must come from a structure that this plan
examined and did not take (see `Structures not taken`_) or from another unit.


Measured baseline
-----------------

Both units were synthesized alone on the sources of commit 3a59961 as in
``flow/ooc_histogram.sh`` and ``flow/ooc_cluster.sh`` (yosys ``read_slang``,
then ``synth_ecp5 -nowidelut`` with a JSON netlist). ``read_slang`` flattens the
design even under ``-noflatten``, so the parts were counted by the
instance-name prefix of each cell and, within a module, by the net the cell
drives. The totals equal the records in ``runs/ooc_units.md``.

.. table:: Histogram and seeding, measured
   :widths: 46 14 40

   ============================================  ==========  ==================================
   part                                          LUT cells   main contents
   ============================================  ==========  ==================================
   banks, 8                                      2,320       read-modify-write 880, flags 432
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
   slots, 16                                     14,252      891 each
   merge lanes, 8                                6,569       821 each
   reciprocal tables, 4                          548         table addresses
   finalizer with its table                      859         normalizers, staging
   top level, record delay                       518         seed copies, pair sums
   **total**                                     **22,746**  **17 block RAMs, 76 multipliers**
   ============================================  ==========  ==================================

In one slot the port selects take 235 cells, the queue RAM 222, the head select
47, the accumulators 102, the moment adds 52 and the right shift of the share
for ``p`` of 18 and 19 another 83. In one merge lane the claim tests take 304
cells and the claimant sum ``W`` with its normalization about 500.


Histogram: ranking by tournament
--------------------------------

The fill, the bank copies, the sweep, the seam sums and the maxima stages A to
D stay as they are. Their edges cost about four comparisons per bin, the count
of a full 3x3 test with every edge shared, so they are close to their floor.
The new ranking keeps each row pair's taken maxima as a sorted run and merges
the runs of a crossing with a tournament, one seed per clock in rank order.
Sixteen seeds take sixteen clocks, more than the twelve of a crossing, so two
engines take turns. An engine bit toggles at every ``first_in``, as the fill
buffer bit does today, and travels with its crossing, so each engine has 24
clocks per crossing whatever the crossing tags are.

**Runs.** Stage D still delivers, per row pair, up to six candidates in column
order. The entry stage gives each its rank within the row pair with the
fifteen comparisons it makes today, the lower place first on equal sums. Run
``p`` of the engine stores the six entries in place order, each as its sum
``S`` (16 bits) and rank (3 bits), with the count of candidates. Only row
pairs 1 to 8 have runs. Row pair 0 (grid rows 0 and 1) lies outside every tile
and never holds a maximum, and an elaboration check fails the build if
``ROW_PAIR_BANKS[0]`` is not zero.

**Payload store.** Column (6 bits), lower-row bit and seed-bin energy (12
bits) of each candidate go into six distributed RAMs, one per place, addressed
by engine bit and row pair (16 words of 19 bits, 5 DPR16X4 each). The write
comes one register stage after the run's. A seed reads its payload back by
(row pair, place) in the clock it is ranked.

**Tournament.** Each run has a head register that holds its entry of rank
``pointer`` and loads the next rank when the run gives a seed. Runs 1 to 4 and
runs 5 to 8 each go through a two-level tree, and each tree writes its winner
into a two-entry queue. A final comparison of the two queue heads ranks one
seed per clock. A half advances when its queue has room or gives a seed in
that clock. The loop of a half therefore holds two comparisons and that of the
final one, against the present list-to-list loop that limits the core clock.

Every comparison lets its left input win on equal sums, and the left input
always comes from the lower row pair. Seeds therefore leave in the order ``S``
descending, row pair ascending, place ascending, which is the candidate number
order of the specification (section Seeding). An empty or used-up run loses
every comparison. Once both halves are used up, the remaining seed places are
written invalid, so an engine writes all sixteen places every crossing.

**Hand-over.** Each engine writes its seeds one per clock into its own bank of
sixteen seed registers. When the bank is full, a registered 2:1 select by the
engine bit puts it on ``seeds_out`` with ``first_out``. One bank would not do,
because a crossing's seeds take sixteen clocks and the next crossing starts
writing twelve clocks after it. The crossing's tag, valid mask and flags are
held per engine as well and leave with its seeds.

.. table:: Schedule of crossing n in its engine, clocks after the histogram's first_in
   :widths: 22 78

   ==============  ==================================================================
   clock           step
   ==============  ==================================================================
   0 to 11         fill, unchanged
   14 to 22        sweep of row pairs 0 to 8, unchanged
   21 + p          stage D gives row pair p's candidates, unchanged
   22 + p          entry stage ranks them within the row pair
   23 + p          run p holds them (p = 1 to 8), payload p is written at the end
   31              run 8 complete, head registers load rank 0 of every run
   32              half trees give their first winners
   33 + k          the final ranks seed k (k = 0 to 15) and reads its payload
   34 + k          seed k is in the engine's bank
   50              ``first_out`` with all sixteen seeds (LATENCY 50, today 35)
   ==============  ==================================================================

The same engine takes crossing n + 2 24 clocks later. Its run p is written at
the end of clock 46 + p, and crossing n last reads a run for a seed it needs in
clock 46, because the head that becomes seed 15 is loaded at the latest in the
clock before it enters its queue. Its payload p is written at the end of clock
47 + p, and the last payload read of crossing n is in clock 48, before the
first of those writes takes effect. The bank of crossing n is read in clock 49
and written again at the end of clock 57. Crossing n + 1 uses the other engine
and touches none of these registers.

**Depths.** A run holds six entries because stage D gives at most six. An
engine holds eight runs because eight row pairs can hold maxima, so it ranks at
most 48 candidates. A half queue holds two entries. A half writes at most one
entry per clock and stops when both entries wait and the final takes neither,
so the queue never overflows. It writes whenever it has room, so after its
first write the queue is never empty while its half has entries, and the final
ranks one seed every clock. The payload store holds 16 words, eight row pairs
for each engine, and each seed bank the sixteen seeds of one crossing.

.. table:: Ranking resources
   :widths: 46 14 40

   ============================================  ==========  ==================================
   part                                          LUT cells   arithmetic
   ============================================  ==========  ==================================
   entry stage ranks                             294         measured today, kept
   head select, per run                          82          six 3-bit rank compares and a
                                                             one-hot 6:1 of 19 bits (19 x 4)
   half trees, per engine                        184         2 x (3 comparators of 18 cells and
                                                             2 selects of 19 bits)
   half queues, final, control, per engine       220         queue selects 100, final 40,
                                                             pointers and counts 80
   two engines                                   2,196       measured on the prototype below
                                                             (estimate 2 x (8 x 82 + 184 + 220)
                                                             = 2,120)
   payload store and read                        275         30 DPR16X4 (180), 6:1 of 19 bits
   seed banks and write enables                  40          flip-flops with decoded enables
   bank select                                   640         16 seeds x 40 bits, a LUT a bit
   flags                                         60
   **total**                                     **3,505**   **today 6,599**
   ============================================  ==========  ==================================

The table assumes the 12-bit seed-bin energy of step 2. With full energies the
payload store needs 42 DPR16X4 and a 25-bit select (377 cells) and the bank
select 46 bits (736 cells), so step 1 alone takes the ranking to 3,703 cells
and saves 2,896. The engines (2,486 flip-flops in the prototype below), the
seed banks (1,280) and the output select (640) hold about 3,000 flip-flops more
than the ranking's 1,439 today, with the device's flip-flops at 51.7 %.

**Prototype.** The two engines alone (runs, head selects, half trees, queues,
final and control, without payload store, banks and select) were written as a
throwaway module and synthesized as above: 1,960 LUT4, 118 CCU2C and 2,486
flip-flops, 2,196 cells. A Verilator bench loaded 3,000 random crossings of
eight runs, half of them with sums drawn from four values, and compared the
sixteen seeds with a sorted reference. It found no difference and no gap in
the one-seed-per-clock stream, and it reported 21,684 wrong seeds with the tie
rule of the comparisons reversed. Placed and routed alone
(``nextpnr-ecp5 --out-of-context --placer static --router router1 --seed 1
--freq 64``), it reached 89.88 MHz on grade 8 and 74.87 MHz on grade 7, on a
path through a half tree. The prototype and its bench are not part of the
repository.


Seed-bin energy on coarse bins
------------------------------

A seed carries ``Hc_s = min(4095, H(r, c) >> 3)``, the coarse value of its own
bin, instead of ``H_s``, and the merge shares a record by those coarse values.
This is a rule change of the model (specification section Cluster slots and
merge, where ``H_s`` becomes ``Hc_s``). Every seed is at least one coarse step,
so ``W`` is never zero. The seeds, the claims and every unshared record stay
exactly as they are, and only the split of a shared record moves, by less than
8 / ``H_s`` of its energy for the smallest claiming seed. The normalization
``Wn = (W << (19 - p)) >> 10``, the reciprocal table, ``F``, the share, the
accumulators and the cluster word stay as they are.

In the histogram the seeding then needs no full bin value. The leading select
carries 12 bits instead of 18 (900 to 600 cells), stage D selects 12 bits of
energy instead of 18 (960 to 640), its registers shrink (216 to 144), and the
payload store and the bank select shrink as given above (102 and 96 cells).
The histogram saves about 890 cells.

In the cluster ``W`` is at most 4 x 4,095, which is 14 bits, so ``p`` runs from
1 to 13. The pair selects, quarter sums and normalizer of every merge lane
narrow from 20 to 14 bits, about 180 cells a lane (the measured 500 scaled by
14/20, and a shorter shifter). In the slots ``Hc_s`` is below ``2^(p+1)`` and
``17 - p`` is at least 4, so the one-hot multiplier always forms the whole
shift and the right shift for ``p`` of 18 and 19 (83 cells a slot) goes. A
share can still reach ``E (1 + 2^-9)``, so the top bit of the moments stays.
The cluster saves about 8 x 180 + 16 x 83 + 50 = 2,820 cells, and both units
together about 3,710.

**Expected figures.** A trial run of the model with this rule (not committed)
on the figure run of ``make figures`` (10,000 crossings, seed 1) found 74,792
of 76,252 clusters (98.09 %, unchanged) and an effective RMS of 0.1107 against
0.1108, a ratio of 1.017 as today. With the change committed, ``make figures``
is rerun, and we expect the efficiency unchanged and the ratio within 0.002 of
1.017.


Cluster slots and merge
-----------------------

The slots, queues, ports, window schedule, lane copies and finalizer stay as
the specification describes them (section Cluster slots and merge), and the
unit's latency stays at 46 clocks. The record delay grows from 36 to 51 clocks
with the histogram's latency, which its 64-word block RAM holds. We found no
structure without the slot queues that fits the device (see `Structures not
taken`_): a slot can get a claim from each of three ports in one clock, and it
needs four multipliers to take one claim per clock.

**Moment accumulators in ALU54B (step 4).** Each slot adds ``e x`` and ``e y``
into 36-bit fabric adders. An ECP5 DSP slice pairs two MULT18X18D with one
ALU54B, which can add both products to its own 54-bit result every clock. For
``SX`` the first multiplier forms ``e[17:0] x`` and the second ``(2 x)
(e[18] 2^17)``, which is the top-bit term ``x << 18``, and the ALU adds both to
the running sum. ``SY`` uses a second slice the same way. In the clock the
slot's window opens, the opcode input loads instead of adding, which replaces
the clear at the capture. A slot then uses six multipliers and two ALU54B, 96
multipliers and 32 ALU54B for the slots (the device has 156 and 78) and 140
multipliers in the image. The accumulators and moment adds (124 cells a slot)
leave the fabric, 1,980 cells in all.

The step needs our own simulation model of the ALU54B in ``sim/ecp5``, a
synthesis flow that keeps the instantiated DSP cells, and evidence that
nextpnr places each slice pair with its ALU and times its paths. A trial on
one slot out of context decides the step.


10-bit coarse bins (step 3)
---------------------------

Seeding takes ``Hc(r, c) = min(1023, H(r, c) >> 5)`` (320 MeV a step), and the
threshold test becomes ``Hc >= max(T_seed >> 5, 1)``. This is a second rule
change of the model (section Seeding), in the shift and the saturation value
only. The seed-bin energy of step 2 becomes 10 bits and ``W`` 12 bits. A
``T_seed`` of 32,768 or more still stops all seeding.

Every comparator of the maxima loses two bits (392 comparators, about 2 cells
each, 780 cells). The sums and ``S`` lose two bits (about 12 % of the 2,729
cells of the sums, 105 in stage D and 210 in the engines), the seed-bin energy
paths two more bits (about 210) and the merge lanes two bits of ``W`` (about
400). The step saves about 2,030 cells.

**Expected figures.** The trial model with both rule changes (not committed)
found 74,600 of 76,252 clusters (97.83 %, bar 97 %) and a ratio of 1.016 (bar
1.05) on the same run, with 192 more misses than today. The step is kept if
the rerun of ``make figures`` on the committed model gives at least 97.5 %,
which keeps half a point over the requirement for harder mixes, and a ratio of
at most 1.03. Otherwise it is dropped and its figures are recorded.


Latency
-------

The histogram's latency grows by 15 clocks, which the output slot buffer
pads, so the output frame leaves the pins at the same time as today.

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
``SEED_DELAY``. The core holds about 11 crossings in flight instead of 10, so
the top-level testbench's allowance of twelve crossings lost around a core
reset must be checked again.


Special cases
-------------

**Equal sums.** Within a row pair the lower place goes first, and between runs
the lower row pair. With ``S`` = 500 at (row pair 3, place 1), (3, 0) and
(2, 4), the seeds leave as (2, 4), (3, 0), (3, 1). The 48 crossings with six
peaks per row pair and few distinct sums in the histogram testbench check
this. In the run that added them they failed when a tie went to the later row
pair (``runs/ooc_histogram_seeding.md``).

**Full lists.** With six maxima in every row pair, an engine ranks 48
candidates, the first sixteen become seeds and the overflow flag (more than
sixteen taken) is set. With more than six maxima in a row pair, stage D takes
the six with the lowest columns and sets the cap flag, as today, and the runs
never see the others. With fewer than sixteen, both halves run out and the
remaining seed places are written invalid. The tournament always takes sixteen
clocks, so the schedule holds in every case.

**Worst window of twelve cells.** The slots, their window of twelve claims and
their queues of sixteen rows do not change, so the depth argument of the
specification (section Cluster slots and merge, Queue depth) stands, and the
worst-window crossings of the cluster testbench, which fill all sixteen rows
of slots 7 and 15, stay its check.

**Reset in mid-crossing.** A core reset clears the crossing schedule of both
units, the engine bit, the run counts, pointers, queue states and bank-full
flags, and the tap chain of the cluster. The crossings in flight are dropped
and no ``first_out`` leaves for them. Runs, payload store and seed banks keep
their contents, because a run is read only below its count, the store only for
a seed of a run, and every bank place is written before it is read. The first
crossing after the reset goes to engine 0 with empty runs.


Placement and wiring
--------------------

On the routed seed 5 the histogram sits beside the block-RAM rows 70 and 82,
with its ranking as an island in the cluster's band (``runs/pnr_g8_routed.md``).
The ranking merge took about 17 % of the router's overuse, and its loop is the
core's critical path. In the engines
every run register feeds only its own head select and every head one
comparator of its half, so the wiring is local and the engines can sit beside
stage D between the histogram's block-RAM rows. Stage D's outputs (six
candidates of 41 bits today, 35 bits with 12-bit energies) feed the entry
stage alone, and the entry stage the sixteen runs. The seeds leave on one
40-bit bus into the banks and then on ``seeds_out`` as today.

No step adds a block RAM, so 51 stay unused beside the register bus unit's
29. The narrower seed energies take 144 wires off the inputs of every merge
lane and leave the claim buses (47 bits a lane), which carry most of the
cluster's congestion, as they are. Step 4 keeps each slot on its own DSP
slices in the multiplier rows 10 and 34 of the cluster band.


Structures not taken
--------------------

.. table:: Structures costed for these units and why they were not taken
   :widths: 30 70

   ===================================  =====================================================
   structure                            reason
   ===================================  =====================================================
   2x2 leader test                      Half the comparisons, but each compared neighbour
                                        needs a 4:1 select of 12 bits, which costs as much.
   sweep of 54 bins a clock             Saves a quarter of the maxima, but its row-pair
                                        selects (about 1,300 cells) take half of that.
   seeding only at bins with records    Each of up to 96 candidates needs its own 3x3 window,
                                        72 random reads a clock from copies of the grid.
   rank by counting, insertion chains   About 94 comparators a clock, or four chains of 16
                                        cells (2,750 cells) whose lists still need a merge.
   slot queues in block RAM             64 block RAMs (144-bit rows) with 51 free; the
                                        earlier version did not route.
   engines per slot and port            Three claims a clock at four multipliers each is
                                        192 multipliers, and the device has 156.
   shares summed before the multiply    Frees the slot multipliers, but each claim then
                                        carries ``f``, ``f x`` and ``f y`` (78 bits).
   ===================================  =====================================================


Verification
------------

The histogram unit testbench (``tb/histogram``) must pass all its suites with
the latency taken from the package. Two cases are added: a crossing whose
sixteenth seed comes from row pair 1, which reads runs and payload in the last
clocks before the same engine's next crossing writes them, and crossings back
to back with full lists in both engines. A testbench assertion checks that no
run or payload word is written while a seed of the older crossing still needs
it. The cluster
testbench and the top-level short run must pass with the new model. For step 4
the ALU54B model needs its own test against the fabric adder it replaces and
a four-state run that shows its outputs known after reset. Both units must
stay above 64 MHz out of context (``flow/ooc_histogram.sh`` and
``flow/ooc_cluster.sh``, grades 8 and 7) before the whole image is placed.


Risks and open points
---------------------

* The savings are estimates scaled from the measured parts, good to a few per
  cent, and with all four steps they end about 330 cells above 62,700. Steps 1
  and 2 are measured out of context before steps 3 and 4 start, and a step
  that falls short stays a listed miss.
* Step 3 thins the efficiency margin from 1.09 to 0.83 points on the figure
  run. The harder mixes (busy crossings only) were at 94.6 % before the cap of
  six and have not been rerun.
* Step 4 depends on nextpnr's placement and timing of the ALU54B, which the
  project has not used, and on a simulation model that we must write.
* The final comparison reads the payload store in its own clock, a path of one
  comparator, one select and a distributed RAM read that the prototype did not
  have. If it misses 64 MHz, the read moves a clock later, the latency becomes
  51 and the payload writes of crossing n + 2 must move a clock later with it.
* The payload store has no spare clock between the last read of crossing n and
  the first write of crossing n + 2, and the runs have one.
* The rule changes need the specification (sections Seeding, Cluster slots and
  merge, Latency and Resources) and the model updated together with the RTL,
  and the figures rerun.
