Verification plan
=================

The Python model in ``model/tpgmodel`` is the reference for every result bit.
Each RTL unit has a self-checking Verilator testbench that compares it with the
model, and the whole image has a top-level testbench that drives its pins with
the model's serial streams and checks every output word and the latency of
every crossing. ``make test`` runs the short form of all of them, and it is the
command that CI runs.

Levels
------

.. table:: Test levels
   :widths: 22 38 40

   ====================  =====================================  ====================================
   level                 what                                   where
   ====================  =====================================  ====================================
   model unit tests      formats, arithmetic and rules of the   ``model/tests`` (pytest), written
                         specification, against independent     from the specification
                         reference computations
   model figures         efficiency and resolution against the  ``make figures``
                         floating-point reference, 10,000
                         crossings
   pin layer             primitive models, gearing order,       ``tb/io``
                         start-up alignment of the pairs
   unit testbenches      slot reader, decode, sort, stitch,     ``tb/front``, ``tb/histogram``,
                         tables, histogram and seeding, slots   ``tb/cluster``, ``tb/rx``,
                         and merge, receivers, timing block,    ``tb/framer``
                         framer
   receiver sweeps       first lock and relocks of ``tb/rx``    ``make rx-seeds``, outside CI
                         over 48 seeds, each at most 600        (see `Receiver testbench`_)
                         crossings, every pair at every lock
                         outside the reach of its jitter,
                         centring points and phase drift
   fabric cell models    our LUT4, CCU2C, TRELLIS_FF, DPR16X4,  ``tb/netlist`` (``make cells``)
                         DP16KD and MULT18X18D models against
                         RTL, seven planted model faults
   top level             pins to pins, every output word and    ``tb/top`` with the cases in
                         every crossing's latency               ``tests/cases/top_*``
   line coverage         lines of ``rtl/`` reached by the       ``make coverage``, outside CI
                         passing runs of the short top-level
                         run, at least 90 % (Verilator line
                         points)
   netlist               the clean case on the synthesized      ``make netlist-smoke``, outside CI
                         image, word for word, same latency
   four-state start-up   no X on 64 control signals and the     ``make fourstate``, outside CI
                         outputs after each domain's reset,
                         in Icarus from yosys's plain-Verilog
                         RTL, every RAM but the input and
                         output slot buffers unknown
   synthesis and         the whole image through yosys and      ``make synth pack``;
   place and route       nextpnr, utilization, and timing       ``make pnr`` outside CI
                         signed off with every clock at its
                         target
   report checks         the place-and-route summary and the    ``tools/tests`` (pytest), on a
                         routed clock-domain crossings, each    small two-clock design routed at
                         bad input seen to fail                 test time and on edited reports
   ====================  =====================================  ====================================

Top-level cases
---------------

Each case is a folder written by ``python3 -m tpgmodel.vectors`` (see `Case
format`_ below). The short cases run in CI, and ``make cases`` writes them again
from the generator.

.. table:: Top-level cases
   :widths: 20 80

   ==============  ===================================================================
   case            content
   ==============  ===================================================================
   clean           ordinary traffic after lock
   busy            more than sixteen maxima per crossing (overflow and cap flags)
   seams           showers across module seams (partner sums)
   worst_window    the geometry's worst 3x3 window filled on consecutive crossings
   crc_error       one bit flipped in one frame: that module zeroed, counted and
                   retrained, the other seven untouched
   lost_link       one module's pairs stuck for 200 crossings, then back and relocked
   drift           clean traffic with 0.5 ns of slow input phase drift
   reset_rx_left   clean traffic with a reset of the left receivers alone at crossing
                   608: modules 0 to 3 zeroed while they retrain, 4 to 7 untouched
   reset_rx_right  the same for the right receivers, with the request at reference
                   phase 5
   ==============  ===================================================================

The testbench waits for the receivers before it checks anything. Checking
starts with the first crossing whose input begins after all eight modules are in
lock (``module_locked``), and from then on every crossing is checked word for
word and for its latency. A case fails if its modules are not all in lock when
the input of crossing ``lock_by`` begins, and it is then checked from that
crossing on. The generator sets ``lock_by`` to 600 and places every fault and
reset 8 crossings after it, so a fault always meets modules in lock, and
``tb/top/case_config.py`` rejects an event that comes earlier. In the committed
cases the last module locks in crossings 351 to 371. The synthesized netlist
has no lock flags, so ``make netlist-smoke`` checks from ``lock_by`` on.

The short run also resets the core, the reference and the transmitter alone in
mid-traffic (``tb/top/short.sh``). A tx reset is placed late in a busy crossing,
so that the frame in flight is cut off with its clock, and the first frame after
it must match and leave at the same ``D`` as before. After an rx reset, the first
frame each module delivers once it relocks is checked the same way. Two runs of
the clean case must fail: one with a corrupted expected word, and one with the
lock bound moved to crossing 150 (``--plusarg lock_by=150``), which must fail on
the bound.

Case format
-----------

A case folder holds five files.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - file
     - content
   * - ``case.json``
     - ``crossings`` (N), ``bc0_crossing`` (the crossing that gets bx 0; the
       testbench sends the crossing-zero word in crossing ``bc0_crossing - 2``),
       ``check_from`` (first crossing with expected lines, and the earliest
       that is checked), ``lock_by`` (the crossing by which every module must
       be in lock), ``t_seed``,
       ``version``, per module ``phase_ns`` (arrival phase, 0 to 150 ns),
       ``skew_bits`` (extra delay of each pair in bit periods, 0 to 16),
       ``drift_ns`` and ``drift_period`` (crossings), ``events`` (CRC errors and
       link outages, already in the bits, and resets that the testbench
       applies), ``uncertain`` windows and ``latency_crossings`` (20)
   * - ``stream.txt``
     - one line per crossing: the crossing, the fast-command word (3 hex
       digits) and 24 fields of 30 hex digits; field ``3m + p`` is pair ``p``
       of module ``m``, a 120-bit number whose most significant bit is
       ``w_p[0]``, the first bit sent
   * - ``expected.txt``
     - ``<crossing> <A|B> <17 words of 16 hex digits>``, the output of input
       crossing ``n``, which leaves in crossing ``n + 20``; inside an uncertain
       window a crossing can have several lines, one per module valid mask,
       labelled ``A``, ``B``, ``C`` and so on (bit ``j`` of the label's index is
       the valid bit of the window's ``j``-th module, so ``A`` has them all
       invalid), and the line whose mask matches the received header is checked
   * - ``calib.hex``, ``geometry.hex``
     - the tables, 1024 lines each, address ``version * 512 + module * 64 +
       cell``; they must equal ``rtl/tables``, because the image loads its
       tables from there

The testbench also reads ``not_delivered_allowed`` and ``missing_allowed``
(crossing ranges that may arrive as not-delivered frames or not at all after a
reset), ``drift_shape`` (sine or triangle) and ``order`` of an uncertain window:
``AB`` (invalid then valid, the default), ``BA`` (valid then invalid), or
``BAB`` with ``invalid_by`` for an rx reset, where the module must be invalid
over exactly one run of crossings that starts by ``invalid_by`` and ends inside
the window. ``tb/top/run.sh`` states the options
in its first comment.


Receiver testbench
------------------

``tb/rx/tb_rx.sv`` drives the receivers of one side (``tpg_rx_side``: four
modules, twelve pairs) through our DELAYF and IDDRX2F models with serial streams
that ``tb/rx/make_streams.py`` builds with the model. Every bit edge moves by up
to 400 ps either way, uniformly, and eclk is locked to the reference, so a pair's
passing range is 2083 - 800 = 1283 ps. The testbench compares every slot write
with its frame, checks the four counters of each module, checks that every good
frame after a module's first is written except between a fault and the module's
next write, and checks at every lock and relock that each pair samples outside the
reach of its jitter.

.. table:: Receiver cases
   :widths: 12 10 78

   ========  ======  =============================================================
   case      seed    content
   ========  ======  =============================================================
   main      1, 2    traffic, a header mismatch, a CRC error, a link dead for 120
                     crossings, a crossing zero and an unknown command
   reset     3       a link reset with the modules in lock and one disabled, a
                     resync, and an rx reset of 40 clocks
   edges     4       earliest and latest arrival with the largest pair skews
   retrain   6       retrain paths of the aligner while the modules train (below)
   drift     5       phase drift of every pair after lock (below)
   ========  ======  =============================================================

``make unit-rx`` runs these seeds, and ``make rx-seeds`` (outside CI) runs the
sweeps over many seeds and the testbench's bad inputs.

**Retrain case.** The faults come while the modules train. When a module
trains depends on the seed, so the testbench places every fault of this case
itself, watching the aligners. After each retrain it checks, two crossings
later, that the aligner has sent the pair retrain and that all three pairs of
the module are back in the pair search, unlocked.

.. table:: Retrain case
   :widths: 35 65

   ==================================  ==========================================
   fault                               expected
   ==================================  ==========================================
   link reset two crossings after no   every module retrains, and none counts a
   module checks frames yet and one    retrain, because none had a lock to lose
   that can lock trains with a pair
   past its search
   retrain request to module 1 while   module 1 retrains and counts nothing
   it trains with a pair locked
   CRC error (module 0) or header      the module leaves the check without lock,
   that does not count up (module 2,   retrains and counts nothing; the frame
   the frame of five crossings later   is two crossings after the module enters
   with its good CRC) in a check       the check, and a module that leaves the
   frame                               check on its own first gets it again
   pair 1 of module 3 24 bits (six     the deskew misses its marker each time the
   words) behind the others, beyond    three pairs lock and gives them back; the
   the 4 words of the deskew           module never locks and counts nothing
   retrain request to module 0 once    module 0 loses lock, counts one retrain
   modules 0 to 2 are in lock          and relocks; modules 1 and 2 keep theirs
   ==================================  ==========================================

These cases reach the eleven lines of ``tpg_rx_module.sv`` that no testbench
reached before (the retrain in training, the failed deskew and the failed check).
With the six cases of ``make unit-rx`` on a ``--coverage-line`` build of
``tb_rx``, ``tpg_rx_module.sv`` has 174 of 174 line points covered, and 163 of
174 without the retrain case (run record ``runs/rx_retrain.md``).

**Drift case.** Once every module is in lock, every pair moves by the allowance
one way over 200 crossings, holds for 150, moves through zero to the allowance
the other way over 400, holds for 150 and comes back over 200, 1,100 crossings
in all (2.5 ps per crossing at 500 ps). The three pairs of a module move
together, and the modules move alike. The case passes with no CRC error, no
retrain and no missed frame. At the start of the drift the testbench prints the
margin that each pair will have at either extreme, which is its margin at lock
less the allowance. ``tb/rx/run.sh --drift PS`` sets the allowance, 75 ps by
default, the largest that every seed of the sweep takes. The allowance of the
specification (Input frame, Phase drift) is 500 ps, and ``make rx-seeds`` runs it
over seeds 1 to 68 with ``tb/rx/drift_sweep.py``, which fails while any seed
fails.

.. table:: Receiver sweeps, ``make rx-seeds``
   :widths: 28 36 36

   ==========================  ==================================  ==================================
   script                      what                                result on the current RTL
   ==========================  ==================================  ==================================
   ``tb/rx/lock_times.py``     lock and relock times and margins   as in the specification (Retrain
                               at lock, main 1 to 40, reset 1 to   time), smallest margin at lock
                               8, each lock at most 600 crossings  22 ps, all runs pass
   ``tb/rx/scan_points.py``    every centring point with the bit   8,659 points in the wanted eye
                               it samples, main 1 to 60, reset 1   outside the reach of the jitter,
                               to 8; fails on a point in the       none failed
                               wanted eye outside the reach of
                               the jitter that fails
   ``tb/rx/bad_inputs.sh``     planted RTL faults and broken       all caught
                               cases, each to be caught with its
                               message
   ``tb/rx/drift_sweep.py``    drift case at 500 ps, seeds 1 to    2 of 68 seeds pass (a listed
                               68, and the largest drift that      miss); every seed takes 77 ps,
                               every seed takes                    seed 17 fails at 81 ps
   ==========================  ==================================  ==================================

The figures come from ``make rx-seeds`` on the grade-7 receiver RTL (merges
3efc964 and 181e548), recorded with those of the earlier RTL in ``runs/rx_drift.md``,
``runs/rx_scan_points.md`` and ``runs/rx_retrain.md``.

**Bad inputs.** ``tb/rx/run.sh`` must see ``tb_rx`` fail on a corrupted
expected tag and on a drift of 700 ps, beyond half the passing range.
``tb/rx/bad_inputs.sh`` builds ``tb_rx`` on six planted faults of the receiver
RTL (a training module that ignores a link reset or request, an aligner that
keeps its lock flag on a retrain, a check that never fails, a deskew window of 7
words, pairs that never lock, retrains counted outside lock) and runs five
broken cases (the link reset moved into lock and into the first crossings, the
link reset left out, and cases cut short before the last retrain request and
before the end of the drift). It also builds ``tb_rx`` on DELAYF models with 28 ps
taps and with taps that stop at 100, on which ``tb/rx/scan_points.py`` must
fail. Each must fail with the message of the check it is aimed at.

Cases from the second review of the plan
----------------------------------------

.. table:: Where each case is covered
   :widths: 30 70

   ======================================  =============================================
   case                                    test
   ======================================  =============================================
   stale frame matching after a crossing   rx unit test (tag never written for a bad
   number repeat                           frame); top-level ``lost_link``; a run
                                           across 65,536 crossings is not practical in
                                           simulation, so the tag width argument in the
                                           specification stands for it
   output pairs two bits apart             pin-layer test of the start-up sequencer;
                                           every top-level case rebuilds the frame
                                           from all eleven pairs
   table write right after a commit        table controller unit test
   quiet module false lock                 model test over all pair positions; rx unit
                                           test with a quiet module
   reference reset losing the master       timing block unit test; top-level reset of
   count                                   the reference domain followed by a core reset
   ======================================  =============================================
