Area re-plan of the histogram, seeding and cluster units
========================================================

The histogram and seeding unit and the cluster unit took 43,326 LUT cells
between them out of context before step 1, against 20,100 in the customer's
estimates, and they fill the die. This plan cuts them so that the whole image,
with the register bus and spy buffers added, comes near 75 % of the LUT cells.
We keep the fill, the sweep and the maxima of the histogram and replace its
ranking merge by two tournament engines that take turns by crossing. Seeds
carry the coarse value of their bin instead of the full one, which narrows the
seeding, the merge lanes and the slots. Two further steps, 10-bit coarse bins
and slot moment accumulators in the DSP blocks, each pass a go or no-go before
they are kept. Every output word stays bit-exact with the model once the model
carries the rule changes given here, and the output leaves the pins at the
same time as today. Step 1, the tournament ranking, is built and measured, and
it changes no rule of the model.

Costs are in LUT cells: a LUT4 counts once, a carry cell (CCU2C) twice and a
distributed RAM (TRELLIS_DPR16X4) six times, as in the specification (section
Resources). The two tables under `Measured baseline`_ and the figures of the
built ranking under `Histogram: ranking by tournament`_ are measured. Every
other figure is an estimate, with its arithmetic.


Budget
------

The image without the register bus, bridge and spy buffers packs to 70,962 of
83,640 LUT cells before step 1 (``make pack`` on the sources of commit 0d359bc,
70,989 on the routed seed 5 of ``runs/pnr_g8_routed.md``) and to 67,830 with
it (commit cae9dd9, ``runs/ooc_histogram_tournament.md``). The register bus
unit is estimated at 3,500 LUTs in the netlist. nextpnr packs about 8 % more
cells than the netlist count (70,962 packed for 65,556 counted), so the unit
adds about 3,780 packed cells. 75 % is 62,730 cells. Every netlist saving of
steps 2 to 4 is multiplied by 1.08 to give its packed saving.

.. table:: Packed LUT cells of the whole image with the register bus unit
   :widths: 46 18 18 18

   =============================================  ===========  ===========  ========
   step                                           netlist      packed       share of
                                                  saving                    83,640
   =============================================  ===========  ===========  ========
   before step 1, register bus unit added                      74,742       89.4 %
   1. tournament ranking (built, measured)        2,792        71,610       85.6 %
   2. coarse seed-bin energy                      3,640        67,679       80.9 %
   3. 10-bit coarse bins (go or no-go)            2,030        65,487       78.3 %
   4. moment accumulators in ALU54B (trial)       1,980        63,349       75.7 %
   =============================================  ===========  ===========  ========

The four steps do not reach 75 %. On the plan's own figures before step 1 was
built, from the routed 70,989, they end at about 63,670 packed cells (76.1 %),
about 940 cells above 62,730. That count takes step 1 at 2,900 less 275 for a
payload store per engine, step 2 at 3,640 once its flip-flops are left out,
steps 3 and 4 at 2,030 and 1,980, and the register bus unit packed like the
rest. With step 1 measured in
the whole image they end at about 63,350 (75.7 %), about 620 packed cells or
570 netlist cells above. We know of no further saving in these two units, so
75 % is a listed miss until one is found in another unit. Steps 1 and 2 are
the base plan. If step 3 or 4 fails its check, the image stays between 78.3 %
and 80.9 %.

.. table:: The two units out of context, netlist LUT cells (step 1 measured, the rest estimates)
   :widths: 24 14 14 14 14 20

   ==================  ========  ========  ==========  ==========  ==============
   unit                before    step 1    steps 1, 2  steps 1-4   block RAMs,
                                                                   multipliers
   ==================  ========  ========  ==========  ==========  ==============
   histogram, seeding  20,580    18,012    17,192      15,562      72, none
   cluster, merge      22,746    22,746    19,926      17,546      17, 76 (108
                                                                   and 32 ALU54B
                                                                   with step 4)
   both                43,326    40,758    37,118      33,108
   ==================  ========  ========  ==========  ==========  ==============

Out of context step 1 saves 2,568 cells, and in the whole image the histogram
goes from 20,420 to 17,613 (2,807), because abc maps the unit a little
differently there. The earlier estimate of 2,896 assumed one payload store for
both engines, which cannot serve two reads in the same clock (see `Histogram:
ranking by tournament`_).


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
D stay as they are, except for the count in stage C given below. Their edges
cost about four comparisons per bin, the count
of a full 3x3 test with every edge shared, so they are close to their floor.
The ranking (``rtl/tpg_histogram_rank.sv``) keeps each row pair's taken maxima
as a run and merges the runs of a crossing with a tournament, one seed per
clock in rank order. Sixteen seeds take sixteen clocks, more than the twelve of
a crossing, so two engines take turns. Each engine has its own runs, payload
store, queues and seed bank.

**Engine of a crossing.** A crossing writes its runs into the engine named by
the engine bit. The bit toggles at the end of the clock in which the crossing's
row pair 8 enters the ranking (clock 30), after the crossing has used it, and
that engine starts in the next clock. The next crossing's row pair 1 enters 12
clocks or more later and sees the new value. A reset clears the bit, so the
first crossing after a reset goes to engine 0. Each engine therefore has 24
clocks or more per crossing, whatever the crossing tags and gaps are.

**Runs.** Stage D still delivers, per row pair, up to six candidates in column
order. The entry stage gives each its rank within the row pair with the
fifteen comparisons it made before, the lower place first on equal sums. Run
``p`` of the engine stores the six entries in place order, each as its found
bit, sum ``S`` (16 bits), lower-row bit and rank (3 bits). Only row pairs 1 to
8 have runs. Row pair 0 (grid rows 0 and 1) lies outside every tile and never
holds a maximum, and an elaboration check fails the build if
``ROW_PAIR_BANKS[0]`` is not zero.

**Payload store.** Column (6 bits) and seed-bin energy (18 bits, 12 with step
2) of each candidate go into six distributed RAMs per engine, one per place,
each 16 words of 24 bits (6 DPR16X4). Row pair ``p`` goes to word ``p - 1`` or
``p + 7``, chosen by a buffer bit of the engine that toggles when the engine
starts, so a crossing is read from one half while the engine's next crossing
writes the other. The write is taken from the entry-stage registers in the
clock the run is written. A seed reads its payload back by (row pair, place)
in the clock it is ranked.

A store per engine is needed because a DPR16X4 has one read address. With one
store for both engines, crossing ``n`` reads it in its clocks 33 to 48 and
crossing ``n + 1`` in clocks 45 to 60 of the same count, so with 48 candidates
in ``n`` and a seed in ``n + 1`` the two would need different words in clocks
45 to 48, and seeds 12 to 15 of one or 0 to 3 of the other would get the
wrong column and energy.

**Tournament.** Each run has a head register, which holds the run's entry that
is next in rank, and a pointer to the rank after it. One select per run, on
found bit and rank equal to the pointer, gives the next entry while the
tournament runs. The pointer clears when the run is written, so the same
select gives rank 0 when the engine starts, and the head loads it then and
whenever the run gives a seed. Runs 1 to 4 and runs 5 to 8 each go through a
two-level tree, and each tree writes its winner into a two-entry queue
whenever the queue held fewer than two entries at the start of the clock. A
final comparison of the two queue heads ranks one seed per clock. The final
takes at most one entry per clock, so after the first write a queue is never
empty while its half has entries. The loop of a half holds two comparisons
and a select and that of the final one comparison, against the former
list-to-list loop that limited the core clock.

Every comparison lets its left input win on equal sums, and the left input
always comes from the lower row pair. Seeds therefore leave in the order ``S``
descending, row pair ascending, place ascending, which is the candidate number
order of the specification (section Seeding). An empty or used-up run loses
every comparison. Once both halves are used up, the remaining seed places are
written as zeros (invalid), so an engine writes all sixteen places every
crossing.

**Clearing.** When the engine starts (clock 31), both queues are emptied and
the seed count clears. A full list leaves candidates of rank 16 and below in
the queues, and without the clearing the final would compare those stale
heads in the engine's next crossing. An entry that a half writes in the
final's last clock can never become a seed, so the halves stop after the
final's fifteenth seed and the final after its sixteenth.

**Hand-over.** Each engine writes its seeds one per clock into its own bank of
sixteen seed registers. When the bank is full, a registered 2:1 select puts it
on ``seeds_out`` with ``first_out``. One bank would not do, because a
crossing's seeds take sixteen clocks and the next crossing starts writing
twelve clocks after it. The crossing's flags are held per engine, and its tag
and valid mask move through five holding registers of the histogram, one per
crossing period, to leave with ``first_out``.

.. table:: Schedule of crossing n in its engine, clocks after the histogram's first_in
   :widths: 22 78

   ==============  ==================================================================
   clock           step
   ==============  ==================================================================
   0 to 11         fill, unchanged
   14 to 22        sweep of row pairs 0 to 8, unchanged
   21 + p          stage D gives row pair p's candidates, unchanged
   22 + p          entry stage ranks them, run p and payload p are written at the
                   end of the clock (p = 1 to 8)
   30              row pair 8 enters, the engine bit toggles at the end
   31              engine start: heads load rank 0, queues empty, seed count and
                   buffer bit change
   32              half trees give their first winners
   33 + k          the final ranks seed k (k = 0 to 15) and reads its payload
   34 + k          seed k is in the engine's bank
   47              last clock of the halves
   49              bank full, registered select
   50              ``first_out`` with all sixteen seeds (LATENCY 50, formerly 35)
   ==============  ==================================================================

The same engine takes crossing ``n + 2`` 24 clocks later or more. Its run
``p`` is written at the end of clock ``46 + p``, which also clears that run's
pointer. The head that can still become seed 15 of crossing ``n`` is loaded at
the latest in clock 46, and the halves stop after clock 47, so the write of
run 1 at the end of clock 47 is the earliest that crossing ``n + 2`` makes and
no pop of crossing ``n`` follows it. A testbench check fails when a run is
written while the older crossing's halves can still pop in the next clock.
The payload of crossing ``n + 2`` goes to the other half of the store, which
crossing ``n + 4`` writes again from the end of clock 71. The queues are
emptied at clock 55, and the bank of crossing ``n`` is read in clock 49 and
written again from the end of clock 57. Crossing ``n + 1`` uses the other
engine and touches none of these registers.

**Depths.** A run holds six entries because stage D gives at most six. An
engine holds eight runs because eight row pairs can hold maxima, so it ranks at
most 48 candidates. A half queue holds two entries. A half writes at most one
entry per clock and only into a queue that held fewer than two, so the queue
never overflows. The payload store of an engine holds 16 words, eight row
pairs for each of two crossings, and each seed bank the sixteen seeds of one
crossing.

.. table:: Ranking resources, measured out of context (full seed-bin energies)
   :widths: 46 14 40

   ============================================  ==========  ==================================
   part                                          LUT cells   contents
   ============================================  ==========  ==================================
   entry stage ranks                             294         15 comparators, as before
   next-entry selects, 16 runs                   1,358       six rank compares and a one-hot
                                                             6:1 of 21 bits, 85 a run
   heads and pointers                            146
   half trees, queues and finals                 664         7 comparators an engine
   payload stores, read selects, seed words      686         72 DPR16X4 (432), two 6:1 of
                                                             24 bits
   bank select                                   782         16 seeds x 46 bits, a LUT a bit
   control and flags                             102
   **total**                                     **4,032**   **formerly 6,599**
   ============================================  ==========  ==================================

The unit as a whole went from 20,580 to 18,012 LUT cells (11,390 to 10,580
LUT4, 4,163 to 3,500 CCU2C, 144 to 72 DPR16X4) and from 10,969 to 14,520
flip-flops, most of the increase in the runs, the seed banks and the output
register. It routes alone at 80.39 MHz on grade 8 and 71.63 MHz on grade 7
(before 78.70 and 68.43), with a half's loop the worst path on grade 8 and the
bank's fill copy on grade 7 (``runs/ooc_histogram_tournament.md``). The first
build missed 64 MHz on grade 7 by 0.07 MHz on the maxima's serial count of
blocks under the cap in stage C, which now sums the six group counts as a
balanced tree (58 cells). With the 12-bit seed-bin energy of step 2 the stores
need 60 DPR16X4 and the bank select 40 bits a seed.

**Prototype.** Before the build, the two engines alone (runs, head selects,
half trees, queues, final and control) were written as a throwaway module with
the final's decision in the loop of the halves: 2,196 cells, and 89.88 MHz on
grade 8 and 74.87 MHz on grade 7 placed and routed alone. A Verilator bench
compared its seeds with a sorted reference over 3,000 random crossings without
a difference. The prototype and its bench are not part of the repository.


Seed-bin energy on coarse bins
------------------------------

A seed carries ``Hc_s = min(4095, H(r, c) >> 3)``, the coarse value of its own
bin, instead of ``H_s``, and the merge shares a record by those coarse values.
This is a rule change of the model (specification section Cluster slots and
merge, where ``H_s`` becomes ``Hc_s``). Every seed is at least one coarse step,
so ``W`` is never zero. The seeds, the claims and every unshared record stay
exactly as they are, and only the split of a shared record moves, by less than
8 / ``H_s`` of its energy for the smallest claiming seed. That bound holds only
below saturation: two seeds with ``H`` of 40,000 and 33,000 both carry 4,095
(1,023 with step 3), so a record they share splits 50/50 instead of 54.8/45.2,
4.8 % of the record. The cluster testbench gets a case of two saturated seeds
sharing records, and the figure run counts the shared records with a
saturated claimant. The normalization
``Wn = (W << (19 - p)) >> 10``, the reciprocal table, ``F``, the share, the
accumulators and the cluster word stay as they are.

In the histogram the seeding then needs no full bin value. The leading select
carries 12 bits instead of 18 (900 to 600 cells), stage D selects 12 bits of
energy instead of 18 (960 to 640), and the payload stores and the bank select
shrink as given above (about 100 and 96 cells). The registers of stage D
shrink as well (216 to 144 flip-flops), which saves no LUT cells. The
histogram saves about 820 cells.

In the cluster ``W`` is at most 4 x 4,095, which is 14 bits, so ``p`` runs from
1 to 13. The pair selects, quarter sums and normalizer of every merge lane
narrow from 20 to 14 bits, about 180 cells a lane (the measured 500 scaled by
14/20, and a shorter shifter). In the slots ``Hc_s`` is below ``2^(p+1)`` and
``17 - p`` is at least 4, so the one-hot multiplier always forms the whole
shift and the right shift for ``p`` of 18 and 19 (83 cells a slot) goes. A
share can still reach ``E (1 + 2^-9)``, so the top bit of the moments stays.
The cluster saves about 8 x 180 + 16 x 83 + 50 = 2,820 cells, and both units
together about 3,640.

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
unit's latency stays at 46 clocks. The record delay is ``SEED_DELAY + REPLAY``
of ``tpg_cluster``, where the core sets ``SEED_DELAY`` to the package constant
``HISTOGRAM_LATENCY`` and ``REPLAY`` is 1, so it grows from 36 to 51 clocks
with step 1. Its 64-word block RAM holds up to 63, and an elaboration check of
the delay buffer fails beyond that. We found no structure without the slot
queues that fits the device (see `Structures not taken`_): a slot can get a
claim from each of three ports in one clock, and it needs four multipliers to
take one claim per clock.

**Moment accumulators in ALU54B (step 4).** Each slot adds ``e x`` and ``e y``
into 36-bit fabric adders. An ECP5 DSP slice pairs two MULT18X18D with one
ALU54B, which can add both products to its own 54-bit result every clock. For
``SX`` the first multiplier forms ``e[17:0] x`` and the second ``(2 x) (e[18]
2^17)``, which is the top-bit term ``x << 18``, and the ALU adds both to the
running sum. ``SY`` uses a second slice the same way. In the clock the slot's
window opens, the opcode input loads instead of adding, which replaces the
clear at the capture. The ALU adds its inputs every clock, so on a clock
without a claim the slot drives ``e`` to zero, because the multiplier inputs
still hold the last claim and its products would be added again. The register
options of the MULT18X18D and ALU54B (input, pipeline and output registers)
are fixed in the RTL, and the load and the capture are both delayed by the
number of registered DSP stages. That moves the capture by the same count, and
the step restates the unit's latency (46 clocks today) with it. The cluster
testbench gets a window with clocks without a claim between claims. A slot
then uses six multipliers and two ALU54B, 96 multipliers and 32 ALU54B for the
slots (the device has 156 and 78) and 140 multipliers in the image. The
accumulators and moment adds (124 cells a slot) leave the fabric, 1,980 cells
in all.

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

The step changes what the threshold register means. ``T_seed`` then acts in
steps of 32 units (320 MeV) instead of 8, so a value between two steps acts as
the step below it. The interface document must say so, and the figure runs
give their ``T_seed``. The default of 100 gives a threshold of 96 units in
both cases (12 steps of 8, or 3 of 32).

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
at most 1.03. The decision also takes the busy mix (busy crossings only),
which stood at 94.6 % before the cap of six, with a cap of 4. It is rerun on
today's model and on the step-3 model, and a result below 97 % on either is
listed as a miss whatever the decision. If the step fails, it is dropped and
its figures are recorded.


Latency
-------

The histogram's latency grows by 15 clocks (``HISTOGRAM_LATENCY`` from 35 to 50
in the package), which the output slot buffer pads, so the output frame leaves
the pins at the same time as before.

.. table:: Latency of crossing n, clocks from the start of core crossing n + 3
   :widths: 40 15 15 30

   ================================  ========  ========  ===========================
   stage                             before    step 1    ends (step 1)
   ================================  ========  ========  ===========================
   slot read, decode, sort, stitch   28        28        first record at clock 28
   histogram and seeding             35        50        seeds at clock 78
   slots, merge, finalizer           46        46        clusters at clock 124
   output slot write                 9         9         done at clock 133
   ================================  ========  ========  ===========================

Clock 133 lies in core crossing n + 14 (11 x 12 + 1), where clock 118 lay in
n + 12. The tx domain checks the tag in its crossing n + 19, so four crossings
of padding remain instead of six, and the framer and the slot times do not
change. The constants that move are ``HISTOGRAM_LATENCY`` and with it the seed
delay and the record delay of the cluster unit.

**Crossings lost to a core reset.** Crossing n is in the core from clock 0 of
core crossing n + 3, when its slots are read, to clock 133, when its last
output word is written. At the start of core crossing k the crossings k - 14
to k - 3 are therefore in flight, twelve of them (ten before step 1, k - 12 to
k - 3). A core reset of L clocks from the start of crossing k drops those
twelve and the crossings that would start during it, 12 + floor((L - 1) / 12)
in all, for example 13 for 13 to 24 clocks, and then those that start before
the core has reloaded its tag at the next strobe. The oldest crossing lost is
k - 14 when the reset comes in clock 0 or 1 of core crossing k, and k - 13
later in the crossing. The top-level testbench therefore allows not-delivered
frames from crossing k - 14 on for a core reset requested in crossing k
(``tb/top/case_config.py``), where it allowed them from k - 12 before.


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
units, the engine bit, the engine starts, the half and final enables and the
bank-full flags, and the tap chain of the cluster. The crossings in flight are
dropped and no ``first_out`` leaves for them. Runs, pointers, queues, payload
stores and seed banks keep their contents. Every crossing writes all eight
runs of its engine, which clears their pointers, before that engine starts,
the start empties the queues, the store is read only for a seed of a run, and
every bank place is written before it is read. The first crossing after the
reset goes to engine 0.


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
stage alone, and the entry stage the sixteen runs. The seeds of each engine
leave on one 46-bit bus (40 bits with step 2) into its bank and then through
the bank select on ``seeds_out``.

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

The histogram unit testbench (``tb/histogram``) passes all its suites with the
latency taken from the package. Its main suite gained 33 crossings that load
both engines in turn:

* full lists of 48 candidates back to back with crossings of a few seeds, in
  both orders, and with each other,
* a full list followed two crossings later, on the same engine, by a sparse
  crossing whose seeds rank below every candidate the full list left unranked,
* crossings whose sixteenth seed comes from row pair 1, followed two crossings
  later by one that rewrites row pair 1.

The testbench compares every field of every seed, the
column, lower-row bit and seed-bin energy included, and it reads a check in
the ranking that fails when a run is written while the older crossing's
halves can still pop in the next clock.

Each of these was seen to fail on a copy of the RTL with a planted fault.
Without the queue clearing at the engine start, 23 of the 33 crossings failed,
all six sparse ones among them. With engine 1 reading engine 0's store
whenever engine 0 ranks, which is what one shared store does, 17 failed. With
the halves running one clock longer, the check fired 381 times in the main
suite, where only four crossings gave wrong seeds.

The cluster testbench now runs at the core's seed delay, so it checks the
51-clock record delay, and the top-level short run passes with the core reset
allowance derived under `Latency`_. For step 4 the ALU54B model needs its own
test against the fabric adder it replaces and a four-state run that shows its
outputs known after reset. Both units must stay above 64 MHz out of context
(``flow/ooc_histogram.sh`` and ``flow/ooc_cluster.sh``, grades 8 and 7) before
the whole image is placed.


Risks and open points
---------------------

* The savings of steps 2 to 4 are estimates scaled from the measured parts,
  good to a few per cent, and with all four steps the image ends about 620
  packed cells above 75 %. Unless a further saving of about 570 netlist cells
  is found, 75 % is a listed miss. Step 2 is measured out of context before
  steps 3 and 4 start, and a step that falls short stays a listed miss.
* The requirement names about 51,000 LUTs for the design. After all four steps
  the two units take about 33,110 netlist cells out of context against 20,100
  in the customer's estimates, and the image about 58,610 (62,764 counted with
  step 1, plus 3,500 for the register bus unit, less 7,650 from steps 2 to 4),
  15 % above that figure. This goes into the known issues with this
  arithmetic.
* Step 3 thins the efficiency margin from 1.09 to 0.83 points on the figure
  run, and the busy mix has not been rerun since the cap of six.
* Step 4 depends on nextpnr's placement and timing of the ALU54B, which the
  project has not used, and on a simulation model that we must write.
* The final comparison reads the payload store in its own clock, a path of one
  comparator, one select, a distributed RAM read and a 6:1 select. It was not
  the worst path out of context on either grade, but nextpnr reports only the
  worst path, so its own margin is not known. If it misses in the whole image,
  the read moves a clock later and the latency becomes 51.
* The ranking adds about 3,550 flip-flops to the unit (10,969 to 14,520), in
  the runs, the seed banks and the output register. The image packs to 46,289
  flip-flops (55.3 %) against 43,250 (51.7 %) before.
* The rule changes of steps 2 and 3 need the specification (sections Seeding,
  Cluster slots and merge, Latency and Resources) and the model updated
  together with the RTL, and the figures rerun.
