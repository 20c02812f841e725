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
   receiver lock times   first lock and relocks of ``tb/rx``    ``tb/rx/lock_times.py`` after
                         over 48 seeds, each at most 600        ``tb/rx/run.sh``, outside CI
                         crossings, and every pair at every
                         lock outside the reach of its jitter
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
