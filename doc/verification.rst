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
                         and merge, receivers, rx link          ``tb/rxcounters``, ``tb/framer``
                         counters, timing block, framer
   threshold writes      ``seed_threshold`` written in turn     ``tb/histogram``, suites
                         between 100 and 60,000 (and 400 and    ``threshold_100_60000`` and
                         3,000) at every clock of back-to-back  ``threshold_400_3000``
                         crossings. Each crossing must equal
                         the model seeded with the value of
                         its clock 16 after ``first_in``, and
                         one that matches neither value fails
                         on its own
   spy control           freezes, re-arm inside a crossing and  ``tb/spy`` (see `Spy control
                         at every clock, whole output frames,   testbench`_)
                         freezes during a playback, requests
                         that meet a core reset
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
   power-up              the image from seeded flip-flops and   ``make top-powerup`` (seeds 6 and
                         RAMs: counters, registers and table    12), ``make powerup-seeds`` (1 to
                         entries as after configuration, and    20) outside CI (see `Power-up
                         every output word                      runs`_)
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
   release flow          the seed table and the stamp of        ``tools/tests`` (pytest), with
                         ``flow/pnr.sh`` (a seed counts only    stub nextpnr, ecppack and pnr.sh,
                         with a zero exit, a met summary and a  and a host clock design routed
                         bitstream), and the host clock held    with ``--no-pack`` at test time
                         at 60 MHz in the route of a placed
                         netlist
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

The cases below also carry host traffic through the bridge (see `Host
traffic`_). They are written by ``python3 -m tpgmodel.hostcases``, which takes
its packet encoders from ``host/fjord_host``.

.. table:: Top-level cases with host traffic
   :widths: 20 80

   ==================  ==================================================================
   case                content
   ==================  ==================================================================
   registers           every register class read and written after lock (host, ref, rx
                       left, rx right, core, tx, spy control, table entries, both spy
                       windows), read-only, write-only and unlisted bits, bad addresses
                       and blocks outside the windows; the data path is checked
                       throughout, so no access disturbs it
   register_resets     each of ref, rx left, rx right, core, tx and host held in reset
                       during an access (status 1, nothing carried out later), then per
                       domain a sweep of accesses across the end of its reset, one reset
                       per step; the output is not checked
   write_interrupted   core resets of 1 µs swept in bridge-clock steps across a table
                       write in flight; each write's status must agree with the entry
                       read after the reset (fails, see below)
   clock_stopped       the reference held low for 30 crossings: ref, rx, core and tx
                       registers answer status 1 (never a timeout), the host registers
                       keep working, ``CLOCK_STATUS`` shows the loss, and every target
                       answers again once the PLLs have locked (fails, see below)
   table_update        16 calibration and 6 geometry entries written, read back and
                       committed in mid-traffic; the switch to the new version is checked
                       word for word, a write, a read and a commit straight after the
                       commit are refused (status 3), ``CORE_STATUS`` ready bit and
                       ``TABLE_REFUSED`` follow the drain and refresh
   spy_freeze          a spy-freeze command (cause 1) read back from both spies, a re-arm,
                       then module 5's link lost for good (cause 3): the newest input
                       entry holds module 5 invalid and the entries before it the frames
                       sent
   spy_enable          modules 5 to 7 disabled, then the links of 6 and 7 lost: the spies
                       keep capturing; module 5 enabled again and its link lost: both
                       spies freeze (cause 3)
   playback            a register freeze (cause 2), three entries partly loaded by block
                       writes (one module loaded invalid), a playback checked word for
                       word against the model, and a block write during it refused
   table_entries       every calibration and geometry entry of modules 0 and 4 whose low
                       address byte is that of a core counter (cells 4 to 7 and 16 to 23)
                       written while every counter holds a count, and refused writes at
                       0x1004 and 0x1204 during a drain; each counter must keep its value
                       and ``TABLE_REFUSED`` must count every refusal
   crossing_zero       a second crossing zero in mid-traffic (bx 0 from crossing 620) checked
                       word for word across it, and a spy-freeze command in crossing 620,
                       so that ``SPY_STATUS`` names crossing 618 or 619 with its old bx;
                       the short run repeats it with a core reset at crossing 625, whose
                       not-delivered frames include crossings before the zero
   spy_startup         a register freeze written in crossing 32, during the table load
                       (``CORE_STATUS`` bit 2 reads 0 after it): once bit 2 reads 1,
                       ``SPY_STATUS`` must read frozen with cause 2 and stay the same 80
                       crossings later; then a re-arm, a core reset by ``RESET_REQUEST``
                       and a register freeze whose last byte is read within 80 ns of
                       the reset's end, so that it reaches the core before its first
                       crossing start: frozen with cause 2, the newest crossing one of
                       the last read before the reset, and unchanged 20 crossings later;
                       the output is not checked
   spy_frames          busy crossings of 24 showers at least 5 cm apart, so that every
                       output frame has sixteen clusters and words 14 and 15 are never
                       zero; a spy-freeze command after more than 128 crossings of
                       capture, then twelve re-arms from frozen, each due 19.5 ns later
                       in its crossing than the one before and followed by a register
                       freeze four crossings later. After the freeze, entries newest - 11
                       and newest - 10 must hold crossings newest - 11 and newest - 10,
                       and entry newest - 9 the crossing 128 before newest - 9. For each
                       re-arm, the three entries whose frames were written as it reached
                       the core must each hold the frame last written there or the one
                       128 crossings older, with the older ones first and both kinds
                       present. Every entry read is compared with the model in all 34
                       halves
   spy_reset_requests  three requests written while the core is held in reset: a
                       register freeze and a playback request, each inside a core reset
                       by ``RESET_REQUEST``, and a register freeze with the reference
                       stopped (``CLOCK_STATUS`` bit 11 set before and after it). Each is
                       answered 0. After each freeze ``SPY_STATUS`` must read frozen with
                       cause 2, the newest crossing one of the last read before the reset,
                       and stay so 20 crossings later. The playback must run from the
                       first crossing after the reset: ``SPY_CONTROL`` bit 2 reads 1 four
                       and 124 crossings after the request and 0 after 138, and the newest
                       crossing stays the last read before the reset while it plays. The
                       output is not checked
   header_mismatch     one frame of module 2 (crossing 608) and one of module 6 (crossing
                       611) whose headers differ from ``bx`` in bits 12 to 15 only
                       (0x1000 and 0xE000 flipped), each with a good CRC. Every other
                       header in the short cases has these bits zero. Each of the two
                       must be a header mismatch of its own crossing: that module zeroed
                       there, checked word for word, and the frames before and after it
                       written. ``HEADER_MISMATCHES`` and ``SLOT_MISMATCHES`` (cleared
                       before) of each module read 1, ``CRC_ERRORS`` 0, ``LINK_STATUS``
                       in lock, and ``HEADER_MISMATCHES`` of module 3 reads 0
   ==================  ==================================================================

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

The short run also resets the core, the reference, the transmitter and the host
domain alone in mid-traffic (``tb/top/short.sh``); after the host reset every
word and latency must stay as before. A tx reset is placed late in a busy crossing,
so that the frame in flight is cut off with its clock, and the first frame after
it must match and leave at the same ``D`` as before. After an rx reset, the first
frame each module delivers once it relocks is checked the same way. Three runs of
the clean case must fail: one with a corrupted expected word, one with the data
edges that the forwarded-clock check sees moved by 0.7 ns (``--plusarg
tx_edge_offset=700``), and one with the lock bound moved to crossing 150
(``--plusarg lock_by=150``), which must fail on the bound.

Host traffic
------------

The testbench models the bridge chip as a 245-style synchronous FIFO on its own
clock. ``usb_clk`` runs at 60 MHz with a frequency offset (40 ppm by default,
-45 ppm in the host cases) and a slow drift of its phase (1 ns, or 2 ns in the
host cases), shaped as the input pairs' drift is. The image sees the clock
behind an insertion delay (3 ns by default, 5 ns in the host cases and 1 ns in
``spy_enable``, the ends of the range in the interface's Host bridge section),
and its outputs reach the chip 2 ns after its clock edge. Every chip output
holds for 1 ns after a chip clock edge and is valid 7.15 ns after it: a flag
moves once at a random time in that
window, and the data lines show a wrong byte in it, so an image that sampled at
the wrong edge would read a wrong byte. At every chip clock edge the model checks
that ``usb_oe_n``, ``usb_rd_n``, ``usb_wr_n`` and (while writing) ``usb_data``
have been stable for the 8 ns setup time, that ``usb_rd_n`` is low only with
``usb_oe_n`` low and ``usb_wr_n`` only with it high, and that the image never
drives ``usb_data`` while the chip does. A byte moves at an edge where the
chip's flag and the image's strobe are both low. The host stalls each direction
at random (``usb_rxf_n`` or ``usb_txe_n`` held high for 1 to 12 clocks, with a
chance of 6 % per edge in the host cases), except while a packet marked steady
waits, which keeps the timed accesses of a sweep exact.

The host traffic is ``host.json``: each packet has the crossing and offset at
which it is due, its bytes and the answer expected. A packet can take its
address from an earlier read (the newest index of ``SPY_STATUS``, so that spy
entries around the freeze are read), and it then waits for that answer, as a
host would. The testbench logs every byte that moves, the release of every
domain reset and every output frame, and ``tb/top/host_check.py`` decodes the
answers with ``fjord_host`` after the run and checks each one. Beyond single
answers it checks:

* a sweep across the end of a reset: the steps are ordered by the time of their
  last request byte after that step's release, they must be refused (status 1)
  and then carried out (status 0), with no other outcome, and the last refused
  and the first carried-out step must lie within one bridge clock of each other,
  so that one access came in the first bridge cycle after the reset ended. The
  read after each step shows whether the write was carried out, and it must
  agree with the status. Which register shows a write depends on the domain:
  ``FC_CONTROL`` for ref, ``FRAMES`` for the rx sides (the link counters keep
  their values across an rx reset), a calibration entry for the core (a core
  reset keeps the tables) and ``SCRATCH`` for the host. A tx reset clears every
  tx register, so the tx steps read ``TX_STATUS`` instead, which must not show
  loaded counts straight after the release;
* a sweep of core resets that come during a write (``write_interrupted``):
  ordered by the time of the last request byte against the assertion, the
  writes are carried out (status 0) and then refused (status 1), and the kept
  table entry read afterwards shows each write carried out exactly when it was
  answered 0;
* spy read-back: freeze flag and cause, the newest crossing against the window
  that the crossing's timing allows, every input module read whole against the
  frame bits sent in that crossing (an invalid module against its valid bit and
  empty words only, because its frame bits are not specified), every output
  entry against the model's words of the crossing named in its header, with
  halves 34 to 63 zero. A case can also name the crossing that an entry at a
  given distance from the newest index must hold, or ask that each entry hold
  either the frame last written there before the freeze or the one 128
  crossings older, the entries read running from older frames to newer ones.
  A frame built from parts of two crossings then differs from both;
* a request written into a reset: its last byte must be read after the
  assertion of the named domain's reset and at least a given time before its
  release. The spy requests of ``spy_reset_requests`` allow 200 ns, against a
  measured 113 to 132 ns from the last byte to the request level in the core;
* deferred crossings, which the testbench leaves to the checker: each must equal
  one of its lines in ``deferred.txt``, and the labels must come in the given
  order, each in one run (the old, then the new table version);
* playback: the spy content is rebuilt from the frames sent in the captured
  crossings and the loaded words, the model runs the 128 entries from the oldest
  with their valid bits and the core's crossing numbers, and exactly one run of
  128 crossings in the window must equal it, the first within three crossings of
  the write's arrival, with the crossings around it equal to the traffic's
  words. With the spy's playback words planted one clock early (its
  ``playback_active`` taken from the unregistered read, in a copy of ad7ff50),
  ``top_playback`` fails on this check, run once by hand.

Each case's expectations come from the interface, the specification and the
model. Where a window is allowed (a freeze's newest crossing, the first crossing
on a new table version), it comes from the crossing timing (the core reads
crossing ``n`` in its crossing ``n + 3``) and the time a transfer needs.

Every kind of check is seen to fail once in ``tb/top/short.sh``: the checker runs
again on the answers of each passing host case with one expectation of one kind
spoiled (a register value, a sweep's order, an input spy word, an output spy
word, a deferred line, a played word), and it must fail on that kind. The
bridge pin checks fail on planted faults in ``table_update``: a read strobe
forced low with the output enable high, the image's drive of ``usb_data``
forced on while the chip drives, an output delay of 5 ns on top of the 5 ns
insertion delay (setup), and an insertion delay of 12 ns, which makes the image
sample the chip's data in its invalid window (wrong answers).

In ``write_interrupted`` every domain's register block answers in the clock of
the write (``doc/protocols.rst``, Decisions), so writes up to 150 ns ahead of the
reset are carried out and answered 0, and later ones are answered 1 and never
carried out. In ``clock_stopped`` ``CLOCK_STATUS`` bit 8 (ref domain in reset)
reads 1 while the reference is absent. The first runs of both cases failed
(``runs/verification_faults.md``).

A block read of the input window moves one byte every 4.26 bridge clocks
(``make readback-time``), so a read-back of the whole input spy takes about
4.7 ms. The cases therefore read a few entries around the newest one, and no
case reads all 128 crossings of either spy.

In ``spy_frames`` the host never stalls, so each re-arm is read when it is due.
A re-arm due in crossing ``a`` reaches the core in crossing ``a + 1``, while the
output frames of crossings ``a - 13`` and ``a - 12`` are written, and the
entries of ``a - 13`` to ``a - 11`` are read for it. The captures of the twelve
re-arms span fewer than 128 crossings, so none overwrites the entries of another
or those read after the first freeze. A probe in a scratch copy of ``rtl/``
showed that on 9bc3197 the twelve re-arms reach the core in twelve different
clocks of a crossing, and that the newest output frame's entry 7 is written one
clock after the crossing start that freezes the spy. Steps of a whole core clock
put two re-arms in one clock, because the bridge reads on its own 16.7 ns grid.
By the same probe, the freeze and playback requests of ``spy_reset_requests``
reach the core 125 and 146 ns before the end of their ``RESET_REQUEST`` resets.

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
   * - ``host.json``
     - optional: the host packets, each with ``crossing``, ``offset_ps``,
       ``bytes``, ``label``, ``expect`` and optionally ``steady`` and
       ``address_from``, and the ``checks`` over several answers
   * - ``deferred.txt``
     - optional: lines as in ``expected.txt`` for the crossings in
       ``deferred``, one per label

The testbench also reads ``not_delivered_allowed`` and ``missing_allowed``
(crossing ranges that may arrive as not-delivered frames or not at all after a
reset), ``drift_shape`` (sine or triangle) and ``order`` of an uncertain window:
``AB`` (invalid then valid, the default), ``BA`` (valid then invalid), or
``BAB`` with ``invalid_by`` for an rx reset, where the module must be invalid
over exactly one run of crossings that starts by ``invalid_by`` and ends inside
the window. ``check_to`` ends the output check early (``-1`` leaves the output
unchecked), ``deferred`` names crossings that the checker compares after the
run, and ``host_clock`` and ``host_stall`` set the bridge clock and stalls.
``tb/top/run.sh`` states the options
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
   table write right after a commit        table controller unit test; top-level
                                           ``table_update`` (status 3, nothing
                                           changed)
   quiet module false lock                 model test over all pair positions; rx unit
                                           test with a quiet module
   reference reset losing the master       timing block unit test; top-level reset of
   count                                   the reference domain followed by a core reset
   ======================================  =============================================


Four-state start-up
-------------------

``make fourstate`` converts the RTL to plain Verilog with yosys, so that every
register keeps its own reset or the lack of one, and runs the first 100
crossings in Icarus with every register and every RAM but the input and output
slot buffers unknown. Once a domain has left reset, its probed control signals
and the image's outputs are sampled on their own clocks, and a single X fails
the run. The same run on a copy of the RTL without the reset of the crossing
timers' ``synced`` must fail on that flag.

The rx register block decodes each module's retrain request from the access's
module index with the request in every term, because Icarus makes a shift by an
unknown amount all X even while the request is low (``runs/verification_faults.md``).
On ad7ff50 the run gives 74 passed, 0 failed, and the planted fault is caught.


Power-up runs
-------------

Silicon starts with no value in any flip-flop or RAM, so we also run the image
from seeded contents. ``tb/top/powerup.sh SEED...`` builds ``tb_top`` with
``--x-initial unique``, ``--x-assign unique`` and ``POWERUP`` into its own
folder and runs the case ``top_powerup`` once per seed with
``+verilator+rand+reset+2 +verilator+seed+N``. Every variable without an
initial value then starts from the seed, the RAM arrays of the RTL included.
The RTL build instantiates none of the sim/ecp5 RAM models, and the I/O, clock
and PLL models that it does use keep their declared values.

At 1 ps, once the RTL's own initial values are in place, the testbench prints
twelve words of RAMs and table controller flops and stops the run if all of
them are zero, because the seed would then not have reached the model. It
checks that the power-on reset, its count, the core power-on flag and the
power-on flags of both rx sides start as the configuration gives them. The
request toggles, the reference divider and the five target acknowledges are
started from the configuration in the RTL without being power-on sources, so
the testbench gives them values from the seed. The power-on reset and the six
domain reset stages are then pulled low for 1 ps and rise again at 2 ps, as a
power-on cell's output rises with the supply. A reset that is high from time 0
gives no edge in simulation, and the asynchronous resets behind it would not
act before their first clock, which silicon does not do.

The case carries 2,000 crossings of ordinary traffic, every output word checked
against the model as in the other cases, and the reads below, which
``tb/top/host_check.py`` counts group by group.

.. table:: Power-up reads of ``top_powerup``
   :widths: 18 16 66

   ===============  =============  ================================================
   group            from crossing  expected
   ===============  =============  ================================================
   core             4              during the table load, before any crossing has
                                   entered the core: ``TABLE_REFUSED``,
                                   ``OVERFLOWS``, ``CAPS``, ``DROPPED_CELLS`` and
                                   the eight ``SLOT_MISMATCHES`` zero,
                                   ``MODULE_ENABLE`` 0xFF, ``SEED_THRESHOLD`` 100,
                                   and ``CORE_STATUS`` at version 0, not ready, at
                                   both ends of the group
   rx               8              ``CRC_ERRORS``, ``RETRAINS``,
                                   ``HEADER_MISMATCHES`` and ``FRAMES`` of all
                                   eight modules zero, with ``LINK_SUMMARY`` bits
                                   15 to 0 zero before and after, so no module was
                                   in lock
   registers        after rx       ``SCRATCH``, ``BRIDGE_ERRORS``, ``FC_CONTROL``,
                                   ``FC_UNKNOWN`` zero, ``SPY_CONTROL`` armed,
                                   ``SPY_STATUS`` bits 3 to 0 zero
   tables           80             ``CORE_STATUS`` ready at version 0, then all
                                   768 calibration and geometry entries of version
                                   1 equal to ``rtl/tables``
   after traffic    1750           ``DROPPED_CELLS`` and ``TABLE_REFUSED`` zero,
                                   ``OVERFLOWS`` and ``CAPS`` between the model's
                                   counts after ``lock_by`` and over the whole
                                   case (1 cap), the three error counters of every
                                   module zero, ``LINK_SUMMARY`` 0xFFFF,
                                   ``SPY_STATUS`` bits 3 to 0 zero, ``FC_UNKNOWN``
                                   zero
   ===============  =============  ================================================

Version 0 is active from configuration on, so a host can never read it as it
was loaded. A host read returns the inactive version, and the refresh after a
commit overwrites version 0 from version 1 before reads are taken again.
Version 0 is therefore checked only through the output words and
``DROPPED_CELLS``. Every cell of every module is among the twelve kept with
some energy in at least one checked crossing, but a wrong entry of a cell whose
energy joins no cluster can still leave every word unchanged. The counters of
the tx domain, the spy contents and the frames before lock are not checked at
power-up, because ``NOT_DELIVERED`` counts the not-delivered frames sent while
the tables load and unfilled spy entries are not specified.

A seed passes only when the testbench reaches its summary with no failure, the
power-up lines are in its log, and every group was answered in full. After the
seeds ``powerup.sh`` runs the model from zeros (``+verilator+rand+reset+0``),
which must stop on the zero check, and checks the answers of the first passing
seed again with one expectation spoiled, which must fail the power-up check.
``make test`` runs seeds 2, 6 and 12 (``make top-powerup``, about 13 s a seed
after a build of about 130 s), and ``make powerup-seeds`` runs seeds 1 to 20.
``make top-short`` also runs ``top_powerup`` from zeros as an ordinary case.


Power-up from arbitrary contents
--------------------------------

A domain whose PLL output starts only at lock sees just the three edges of its
reset release with the reset asserted, and at the first of them every
flip-flop without a reset and every RAM holds an arbitrary value. Three checks
start the units concerned that way in Verilator (``--x-initial unique`` with
``+verilator+rand+reset+2``, one seed per run). The cluster and rx counter
runs are part of their unit testbenches in CI. The slot write check is part of
every top-level run, and it can fire only in a run from seeded contents, such as
the power-up runs above.

.. list-table:: Power-up checks
   :header-rows: 1
   :widths: 28 72

   * - check
     - what
   * - ``make unit-cluster``, power-up runs
     - seeds 1 to 8, the reset held for three clocks, then four crossings. The
       first has sixteen seeds and no cell energy, so every word must carry
       zero energy and no cells, and every word is checked against the model
       as in the ordinary run
   * - ``make unit-rxcounters``
     - seeds 1 to 4. Sixteen instances each read one address at every clock
       from the second edge of the power-on clear (held for four edges) to
       eight clocks after its walk, and every read must be zero. Another
       instance counts 1 to 16 events per counter, saturates from
       ``fffffffe``, clears one counter and keeps the others, and clears one
       with an event pending (0 or 1 afterwards). A run fails if fewer than
       250 of the 256 power-up words are nonzero
   * - ``tb_top``, kind ``slot write in reset``
     - at every core clock edge, the output slot buffer's write enable must be
       low while the core reset is asserted. It can fire only in a run from
       seeded contents, and CI's power-up seed 2 starts ``writing`` at 1

Four faults planted in a copy of ``tpg_rx_counters.sv`` with its registered
increment are each caught by the rx counter testbench: no saturation, no single
clear, no counting, and a zero read only for addresses above the entry the walk
writes in that clock rather than from it.

The rx counter testbench runs the counters alone. The timing of the first host
read after an rx reset, through the register target, is not simulated.


Bridge testbench
----------------

``tb/host`` (``make unit-host``) runs the host side of the image, that is
``tpg_host_fifo``, ``tpg_host_packets``, ``tpg_reg_master``, ``tpg_host_regs``
and ``tpg_reset_stretch``, with one ``tpg_reg_target`` in each of the five
target clocks. Behind every target sits a register block of the testbench that
holds its domain's registers as the register map gives them, answers in zero to
three of its clocks and refuses writes on command. The spy page and both spy
windows are answered by a similar block on the host-local port. The host
traffic is written by ``tb/host/cases.py`` with the encoders of
``host/fjord_host``, which reads the register map from the tables of
``doc/interface.rst``, and ``tb/host/check.py`` checks the run's log.

The pins go through a model of the 245-style FIFO with the figures of the
bridge timing budget in ``doc/pins.rst``. The bridge's outputs (data,
``usb_rxf_n``, ``usb_txe_n``) carry random values from 1 ns to 7.15 ns after
its clock edge and after ``usb_oe_n`` falls at its pin, and the new value after
that. ``usb_clk`` reaches the image's flops ``t_clk`` later, a pin reaches the
sampling flop ``t_in`` later, the strobes reach their pins ``t_io`` after the
launching edge, and the data and their enable reach theirs ``t_co`` after it,
which can be more than a clock. The model samples the image's outputs on its
own edge and fails a run when one of them changed less than 8 ns before, when
an output changes away from the rising host clock edge, when both sides drive
the bus, or when a read strobe comes without the output enable a cycle ahead.
The testbench also fails a run when an acknowledge rises with no request, a
request rises over a high acknowledge, or the shared address, data and
direction lines change while a request is high. In the stall cases
``usb_rxf_n`` and ``usb_txe_n`` go high at random in a given share of the
bridge clocks. All clocks drift slowly against each other. In the cases
``drift`` and ``resets`` every change of a request or an acknowledge reaches
its synchronizer up to one destination clock late, at random, as a synchronizer
that resolves late would deliver it, and the shared lines reach each target up
to two of its clocks late, the bound of the specification's crossing table.

The checker takes the answers in packet order and requires the status that the
interface gives. Where a reset races a transfer, it accepts status 0 or 1 (or 2
where a clock stops), but a status 0 must come with exactly one access carried
out by the block and an error status with none, then or later. Read data must
match a model of the blocks' registers, and every byte the host sent must be
read once. Status 2 must come 256 host clocks after the packet's last byte,
status 6 ``IDLE_CLOCKS`` after the last byte (both within 1 % and 40 clocks),
status 1 for a domain already in reset within 40 clocks, and every
``RESET_REQUEST`` must give one reset of exactly 16 reference cycles. A passing
run's answers are then taken again through ``fjord_host.Client`` over a stream
that replays the log, and the client must send the same bytes and see the same
statuses and data. The cases themselves are written with the encoders rather
than the client, because the whole stimulus is written before the simulation
starts.

.. table:: Bridge testbench cases
   :widths: 16 84

   ================  ==========================================================
   case              content
   ================  ==========================================================
   ``basic``         every register of the map read, written and read back,
                     read-only writes (7), bad addresses in every page and
                     outside the decode (4), refused writes in every domain and
                     input-spy writes in playback (3), a block write that meets
                     the start of playback, blocks of 1 to 4,096 words, blocks
                     of 0 and 4,097 words and blocks outside a spy window (4),
                     unknown codes and the drop after them (5), packets cut at
                     every field (6), 60 packets back to back,
                     ``RESET_REQUEST`` of each domain, ``CLOCK_STATUS`` and
                     ``LINK_SUMMARY`` with several input values
   ``stalls``        random traffic and 4,096-word blocks with ``usb_rxf_n``
                     and ``usb_txe_n`` high in 30 to 70 % of the clocks
   ``drift``         as ``stalls``, with every clock off by up to 0.2 % and
                     wandering by 0.3 %, and late synchronizers
   ``early``         random traffic at ``t_clk`` 1 ns and ``t_in`` 2 ns, the
                     tight end of the input setup
   ``late``          random traffic at ``t_clk`` 5 ns, ``t_io`` 3.5 ns and
                     ``t_co`` 20 ns, the tight end of the output setups
   ``resets``        for each target: access during a reset (1), reset swept
                     over the transfer from the request and from the
                     acknowledge, reset right after a transfer, access swept
                     over the end of a reset, resets shorter than four host
                     clocks, back-to-back accesses to a slow target, a stopped
                     clock before and inside a transfer and with the
                     acknowledge high (2); the reference lost and back, with
                     ``CLOCK_STATUS`` read about 24 clocks after it stops and
                     200 and 320 after it returns, and a reset request while it
                     is absent; a host reset in mid packet and in a transfer
   ``idle_default``  unknown code and packet timeout at the image's
                     ``IDLE_CLOCKS`` of 60,000 (1 ms); the other cases use 2,000
   ``late_strobe``   ``t_io`` 3.8 ns at ``t_clk`` 5 ns, past its 3.67 ns bound,
                     which must fail on the bridge's setup
   ``late_data``     ``t_co`` 21 ns at ``t_clk`` 5 ns, past its 20.33 ns bound,
                     which must fail on the bridge's setup
   ``late_capture``  ``t_in`` 2.3 ns at ``t_clk`` 1 ns, past its 2.18 ns bound,
                     which samples the data too early and must fail
   ================  ==========================================================

On commit 7b41dbd with the package constants of the register bus (``REG_OK``
and the target indices in ``rtl/tpg_pkg.sv``), every case ran as expected in
116 s from an empty build folder, both builds included. The resets case gave 45
writes carried out and 115 answered with status 1 over the sweep from the
request, every write answered ok after the acknowledge, and 191 ok and 34
status 1 for the accesses swept over the end of a reset. The checker fails on a
corrupted expected value, and planted faults 7 and 8 of ``tests/mutants.csv``
(a request raised before the previous acknowledge dropped, and capture on the
rising edge) are both caught when ``tools/mutate.py run`` applies them to
commit 389082b.

Where the interface is silent, the testbench takes the following reading:

* A host reset while a transfer is in flight may answer with an error status or
  not at all, and the transfer is carried out at most once.
* The bridge releases the bus 7.15 ns after ``usb_oe_n`` rises at its pin.
* The register blocks of the testbench read zero from a write-only register.

The testbench does not cover the following. A synchronizer delivers at most one
clock late, so the second clock that the bridge waits before status 1 is not
exercised, and a one-clock wait planted by hand passes. The ``BRIDGE_ERRORS``
saturation, answers stalled by ``usb_txe_n`` for longer than ``IDLE_CLOCKS``,
the image's top-level wiring with the real domain registers and ``tpg_clocks``,
and the routed timing of the bridge pins are outside it. Whether an answer has
left the image before the next packet is taken is not checked, because the
bridge model sees only the order of the bytes.


Spy control testbench
---------------------

``tb/spy`` (``make unit-spy``) runs ``tpg_spy_host`` with both spies. The
testbench plays the core's side: a crossing start every 12 core clocks with the
tag of the crossing read, the slot words one clock after their address and the
valid mask in clock 6. The output frame of the crossing 10 earlier starts in
clock 6 and ends in clock 2 of the next crossing, as the core writes it, so
entry 7 of the newest frame at a freeze comes one clock after the crossing start
that freezes the spy. The testbench reaches ``SPY_CONTROL``, ``SPY_STATUS`` and
both windows through the host-local port. After every freeze it reads the status
and checks that the crossing that asked is the newest entry of the input spy and
its output frame the newest of the output spy, and that the crossing after it is
in neither. An output frame is read from the lower half of one word of each
entry and of word 16, and it is whole when all of them carry one crossing.

.. table:: Spy control testbench
   :widths: 36 64

   =====================================  ==========================================
   step                                   expected
   =====================================  ==========================================
   freeze by command, by register and by  frozen, that cause, the asking crossing
   an enabled module's link error         newest in both spies
   a disabled module drops                no freeze
   command or register with a link error  the lower cause
   in one crossing
   link error and register freeze while   ignored, the first freeze stays
   frozen, or while disarmed
   disarm reaching the core in crossing   the link error is ignored, and a register
   ``c - 2`` and re-arm inside ``c``,     freeze six crossings later freezes with
   before the valid mask of ``c`` drops   cause 2 and its own crossing as newest
   a module, from armed and from frozen
   link error, command freeze and         link error ignored, command and register
   register freeze during a playback      freeze the spies, the output spy stops after
                                          the asking crossing, the input spy captures
                                          nothing
   command or register freeze after a     frozen with that cause at that start, which
   configuration or a core reset, before  neither spy captures; after a core reset the
   the core's first crossing start        last crossing before it stays the newest,
                                          and after a configuration ``SPY_STATUS``
                                          stays as it is
   disarm, register and command freeze    ignored, and the first crossing is captured
   and re-arm, all before the first       in both spies
   start after a core reset
   register freeze before the first       the old freeze stays, with its cause and
   start after a core reset, frozen       newest crossing
   since before the reset
   disarmed over a core reset, re-armed   ignored, and a register freeze four
   and asked by command and register in   crossings later freezes with its own
   the first crossing; a re-arm inside a  crossing as newest
   crossing after the reset, as above
   re-arm from frozen, the write moved    the four frames written around the
   by one core clock each time until the  re-arm whole, the first whose entry 0
   level has reached the core in every    comes after the re-arm and every later
   clock of a crossing (14 re-arms on     one new, the earlier ones as they were
   9bc3197), and a register freeze four
   crossings later
   register freeze made before a core     frozen with cause 2 at the first crossing
   reset, or written while the reset is   start after the reset, the last crossing
   asserted                               before it newest in both spies
   command freeze while the core reset    ignored, and the first crossing after the
   is asserted                            reset is captured
   playback request made before a core    exactly the 128 crossings from the first
   reset, or written while the reset is   after the reset are played
   asserted                               (``playback_active`` in their clock 6),
                                          none of them is captured, and the one
                                          after them is
   =====================================  ==========================================

For a reset the testbench stops the crossings after a whole crossing, lets the
output frame in flight finish, and starts them again two tags later. A request
made before a reset must have crossed its two flip-flops, three core clocks,
before the reset asserts, and one written during the reset before its release,
which comes 24 core clocks after the assertion. A core reset that cuts an output
frame in flight is not tested, because the documents do not say what the entry
then holds. A command can come while they are stopped, as the
core's timer passes one on at its first strobe after a reset, before it is
synced. A configuration is played in mid-run by the power-on, core and host
resets together, so the synchronizer flip-flops, which have no reset, keep
their values instead of starting arbitrary.

The re-arm write is checked to be taken after the start of crossing ``c`` and at
least three core clocks before its valid mask, so the level has crossed by then.
Where the documents are silent, we read the newest crossing of a freeze during a
playback as the last crossing captured before the playback, because the input
spy captures nothing while it plays. ``tb/spy/run.sh`` also runs the testbench
with one expected cause spoiled, which must fail.
