Protocol models
===============

Two protocols of the image carry state across clocks and resets, and we check
both with small Murphi models before the register bus RTL is written. The
register transfer moves one host access at a time from the bridge into a target
domain by a four-phase handshake. The table versions let the host rewrite the
calibration and geometry tables while crossings flow through the core. The
models are in ``model/murphi``, and ``tools/run_murphi.sh`` builds every run
with rumur (2 threads, C compiled with ``-O2 -mcx16 -pthread``) into
``build/murphi`` and checks its outcome. When a model breaks a property, rumur
prints a counterexample, the shortest sequence of steps that leads there.


Register transfer
-----------------

Each target domain has its own request and acknowledge. The address, data and
direction lines are shared and change only when the bridge raises a request.

.. table:: Handshake signals
   :widths: 18 14 34 34

   ==============  =========  ==================================  ==============================
   signal          from, to   changes                             target's reset
   ==============  =========  ==================================  ==============================
   request         bridge,    raised with address, data and       clears the bridge flop
                   target     direction, dropped with the answer  asynchronously through the
                                                                  reset flag, and the target's
                                                                  synchronizer at its next clock
   acknowledge     target,    raised in the clock the transfer    held
                   bridge     is carried out, dropped when the
                              target sees the request low
   read data       target,    taken with the acknowledge, held    held
                   bridge     while it is high
   target reset    target,    the domain reset, which sets the    sets the flag
                   bridge     bridge's reset flag
   ==============  =========  ==================================  ==============================

Every signal crosses through two flip-flops, and the target's reset crosses as a
flag of the bridge that the reset sets asynchronously. In normal operation the
bridge raises the request once the target's synchronized reset is clear and the
acknowledge of the previous access to that target has dropped. The target
carries out the transfer and raises the acknowledge with the read data in the
same clock. The bridge answers status 0 with the data in the clock the
acknowledge comes through, and drops the request. The target then drops the
acknowledge.

The flag holds the request flop cleared, and the bridge clears the flag once the
reset has ended and no access to that target is open. If the bridge sees the
flag before it raises the request, it answers status 1 at once. If it sees the
flag while it waits for the acknowledge, it waits two more clocks and then
answers status 0 if the acknowledge has come through and status 1 if not. The
256-clock timeout runs from the start of the access, so it also covers the wait
for the previous acknowledge to drop, and it answers status 2.

**Model.** The model has one bridge and two symmetric target domains, reads and
writes, and a tag of two values standing for the address and data of a
transfer, so that each transfer can be told from the one before it. Every
synchronizer is a step of its own that can come at any time after its input
changed, so two synchronizers can deliver in either order. A target's reset can
assert at any step, and its clock can stop at any step, for a while or for good.
A target that never steps again models a domain held in reset or left without a
clock. A reset may end at any step after it began, so it can come and go before
the bridge has taken it. The run explores 455,075 states in about 4 s.

.. table:: Properties of the register transfer model
   :widths: 40 60

   ======================================  ================================================
   property                                check
   ======================================  ================================================
   every packet gets exactly one answer    an answer closes the transfer, a second one is
                                           an error, and from every state the bridge can
                                           get back to idle (liveness)
   a write answered with an error is       the transfer has not been carried out when it
   never carried out, then or later        is answered, and a target carries out only the
                                           transfer that the bridge has open
   a write answered ok was carried out     counted at the carry-out and checked at the
   exactly once                            answer
   read data belong to the request         the data returned carry the transfer's tag
   no deadlock                             rumur's deadlock check and the liveness
                                           property, with any target stopped for good
   no unexpected level                     an acknowledge rising with no request open or
                                           dropping before its request, a request rising
                                           before the acknowledge dropped or withdrawn
                                           before it was acknowledged
   ======================================  ================================================

**Decisions.** The interface leaves several points open, and the model shows
which way each has to go. The first also changes the interface's wording, which
has the target's reset clear its side of the handshake.

* The target's reset clears the request (both the bridge flop and the target's
  synchronizer) but holds the acknowledge and the read data. A reset that
  cleared the acknowledge could hide a write that had just been carried out.
* The bridge keeps a flag per target that the target's reset sets
  asynchronously, synchronizes the flag instead of the reset, and holds the
  request flop cleared while the flag is set. It clears the flag only when the
  reset has ended and no access to that target is open. Every reset is then
  seen, however short, and answered with status 1 (a reset that the bridge
  missed would leave a write to time out with status 2). A request raised just
  after a short reset that the bridge had not yet seen would be answered with
  status 1 and withdrawn while the target carries it out, which the run
  ``transfer_flag_open_request`` finds when the flag does not hold the request.
* The bridge waits two clocks after it sees the reset before it answers with
  status 1. Two synchronizers that sample levels changing close together can
  deliver them a clock apart in either order.
* The bridge acts on a synchronized input in the clock it changes.
* The timeout fires only at a target whose clock has stopped. A running target
  answers within about 10 bridge clocks, against 256. Even the slowest target,
  on the 40 MHz reference, takes the request and carries it out in four of its
  clocks (100 ns), and the acknowledge needs three bridge clocks.
* The target carries out a transfer and raises its acknowledge from one enable
  in one clock (``access_valid`` and ``access_done``), and the reset does not
  gate that enable. Every domain's register block therefore answers
  (``access_done``) in the clock whose edge carries out the write. A block that
  answered a clock later let a reset in between clear the open access after the
  write, and the host got status 1 for a write that was done (top-level case
  ``top_write_interrupted``). In the core a table write or commit goes to
  ``tpg_tables`` in the clock of its answer, and the controller's ready level,
  which the core reset clears, decides between done and refused.
* The target's reset clears the synchronizer of the request on a clock edge and
  gates the drop of the acknowledge, rather than clearing the synchronizer
  asynchronously. The assertion of a domain reset is asynchronous, and an
  asynchronous clear there could change the acknowledge's next state in the
  clock edge where the reset arrives. A clock that returns inside a reset runs
  for at least three clocks before the release, so the synchronizer is clear by
  then.

The model relies on two facts about the rest of the image, and each breaks the
protocol when it is dropped (see the counterexamples below). A target's clock
comes back only while its reset is asserted, which holds for the PLL domains
because their resets follow the raw lock. The reference domain runs on the pin
clock and has no such reset, so its register target must be held in reset while
the reference is absent (``CLOCK_STATUS`` bit 0 low). The detector calls the
reference absent after 8 bridge clocks without an edge, so a shorter stop
returns without a reset but only delays the target, far inside the 256-clock
timeout that the counterexample needs. The second fact is that an acknowledge
stays high long enough for the bridge synchronizer to take it. The acknowledge
drops only in the first target clock after the reset ends, and
``tpg_clocks_reset`` holds a reset for more than two domain clocks, so an
acknowledge raised before a reset stays high for more than three clocks of its
domain, 25 ns at the fastest (rx, 120 MHz). That is longer than a bridge clock
(16.7 ns), so one sample of the first synchronizer flip-flop finds it high.

We chose the flag over a longer stretcher of the domain resets. A target reset
can be shorter than 4 bridge clocks, because ``tpg_clocks_reset`` holds a reset
only three domain clocks past its cause. The flag covers every domain and any
reset length without changing when a domain leaves its reset, whereas a
stretcher would need nine clocks in the rx domains and a length chosen per
domain clock. With the flag the model runs with resets of any length, and the
fact that the earlier version needed (every reset at least 4 bridge clocks)
becomes the acknowledge length above. Note that the model also passes without
the flag when the acknowledge outlasts the synchronizer, because a missed reset
then ends in a timeout, which the model does not tell from status 1.

.. table:: Counterexamples of the register transfer
   :widths: 24 50 26

   ======================  ==============================================  ===========================
   case                    steps                                           fix
   ======================  ==============================================  ===========================
   acknowledge cleared by  the target carries out a write and raises the   acknowledge and read data
   the target's reset      acknowledge, its reset clears it before the     held through the reset
                           bridge synchronizer takes it, and the bridge
                           answers status 1 for a write that was done
   no settling after the   as above with the acknowledge held, but the     two more bridge clocks
   reset                   bridge takes the reset a clock before the       before status 1
                           acknowledge and answers status 1
   wait for the drop with  an access is answered ok, the target's clock    timeout counted from the
   no timeout              stops for good with the acknowledge high, and   start of the access
                           the next access to it waits forever
   no wait for the drop    the next access raises its request while the    the interface's rule,
                           old acknowledge is still high, and the bridge   kept
                           answers ok at once with the old read data and
                           the new transfer is never carried out
   clock back without a    the target takes the request into its           clock back only inside
   reset                   synchronizer, its clock stops, the bridge       the reset, and a reset of
                           times out and drops the request, the clock      the reference target while
                           returns and the target sees a request that      the reference is absent
                           was withdrawn (it could carry out the
                           timed-out write)
   reset shorter than the  a write is acknowledged, a short reset comes    a reset flag in the bridge,
   bridge can see          and goes, the target drops the acknowledge      and an acknowledge that
                           before the bridge took it, and the bridge       outlasts the bridge
                           answers status 1 or times out                   synchronizer
   acknowledge shorter     as above with the flag, but the acknowledge     the acknowledge drops only
   than the synchronizer   drops before the bridge synchronizer took it    after the reset ends
   flag that does not      a short reset comes and goes before the bridge  the flag holds the request
   hold the request        raises the request, the bridge then sees the    cleared until the answer
                           flag and answers status 1 while the target
                           carries the transfer out
   ======================  ==============================================  ===========================

**Left out.** The packet layer (bytes, the 1 ms packet timeout, block transfers
of the spy windows, which stay in the host domain) is not modelled, and neither
is the bridge's own reset. A refusal by the target (status 3) is an acknowledge
with a status and behaves as status 0 here. Metastability appears only as the
freedom of each synchronizer to deliver late. The effect of a write is reduced
to a count of how often it was carried out.


Table versions
--------------

``tpg_tables`` keeps a mirror of both versions of every table, because the lane
block RAMs spend their only read port on the data path. A host write goes to the
inactive version, into the mirror in the clock it is accepted and into the lane
one clock later. A commit flips the active version. A crossing takes the active
version at its slot-reader start, decode reads the calibration table with it,
and the version travels with the crossing through decode and the crossing carry
(a four-entry FIFO) to stitching, which reads the geometry table with it. After
a commit the sequencer waits for four crossing starts, then copies the new
active version onto the other one through the lane write port, entry by entry.
Writes and commits are refused until the copy is done.

.. table:: Stage clocks of a crossing, counted from its slot-reader start
   :widths: 60 40

   ===================================================  ==================
   event                                                clock
   ===================================================  ==================
   version taken                                        0
   a new start up to here drops it in the slot reader   3
   decode reads the calibration table                   6 to 17
   pushed into the crossing carry                       9
   stitching reads the geometry table                   26 to 37
   popped from the carry, histogram fill starts         28
   sweep reads its last row pair                        50
   first refresh write into its version, after a        51
   commit in the clock of its start
   ===================================================  ==================

**Model.** The model runs clock by clock, 12 clocks per crossing, with the RTL
latencies above and the registers of ``tpg_tables`` one for one. In every clock
the environment picks a host request (none, a commit, or a write of one entry),
whether the core reset is asserted, and in one run whether the crossing phase
moves. A phase move cuts the crossing in progress to between 1 and 11 clocks,
as a crossing-zero command can. The model holds one lane with two cells in each
table, so four entries per version. Entries hold one bit, and a host write always
flips its entry. Fill and sweep read no run-time table, because tile origins and
partner lists are build parameters, but they still count as users of their
version, as the specification's rule has it.

.. table:: Properties of the table version model
   :widths: 40 60

   ======================================  ================================================
   property                                check
   ======================================  ================================================
   every crossing reads one version        decode and stitching read with the version the
                                           crossing took, and stitching finds an entry in
                                           the carry
   no stage reads a version while it is    every lane write goes to a version that no
   being written                           crossing in flight holds, up to the end of its
                                           sweep, and no read meets a write to its version
                                           in the same clock
   an acknowledged write is never lost     every read returns what its version should hold
   and never reaches a version in use      after the writes and refreshes so far, both
                                           copies of every version hold it when the table
                                           is idle, and an acknowledged commit flips the
                                           active version
   no deadlock or livelock of busy         rumur's deadlock check, and from every state
                                           the table can become ready (liveness)
   ======================================  ================================================

**Decisions.** Host requests may come in every clock, more often than the bus
can deliver them. The crossing phase moves at most once in a run, because a
crossing-zero command moves it only after the fast-command word alignment was
lost and found again, which takes at least 20 crossings. The power-on load is
checked in a run of its own with 24 cells and no host traffic, because the
finding depends on the load lasting longer than the core takes to start
crossings, and host requests are refused during the load anyway.

**Findings.** The model found three counterexamples in the first version of
the table controller and the core, and each is now a run that must keep
finding its error with the old behaviour switched back on.

A. *A core reset lost the last refresh write.* In clock x the sequencer reads
   the last entry (module 7, cell 47) from its copy, and at the end of the clock
   the state goes to idle and ``copy_pending`` is set. In clock x + 1 the core
   reset is asserted. The copy took the entry, but the reset cleared the lane
   write strobes, so lane 7 never got it, and the next commit made that stale
   entry active. ``tpg_tables`` now clears ``copy_pending`` and the lane write
   strobes on the power-on reset only, so the write in flight completes during
   the reset (run ``table_versions_lane_port_reset`` with the old behaviour).

B. *Crossings read the tables while they were loaded after power-on.* The load
   of both versions takes 768 clocks, lane by lane, and the core used to start
   its first crossing 13 to 24 clocks after the first reset release, reading
   zeros from the lanes not yet loaded and sending those crossings as delivered
   frames. ``tpg_core`` now starts crossings only once ``tpg_tables`` reports
   ``loaded``, so the first crossings leave as not delivered (run
   ``table_versions_load_unguarded`` with the old behaviour).

C. *A phase move shortens the drain.* The drain counts four crossing starts. A
   crossing-zero command that moves the phase during the drain cuts one
   crossing short, and the refresh then writes the old version at clocks 40 to
   50 of that crossing, while it is still in fill or sweep. Stitching, the last
   stage that reads a table, ends at clock 37, so no read sees the refresh. The
   specification therefore states that a version is in use until its last
   crossing has left stitching (run ``table_versions_moves_sweep`` keeps the
   old rule, up to the sweep, and finds the case).

D. *The drain length.* Three crossing starts would also keep the reads safe,
   because the first write would come at clock 39, after stitching, but they
   leave no margin and break the stricter rule on every commit (run
   ``table_versions_drain_3``). The controller waits four.

**Left out.** The model has one lane instead of eight and two cells instead of
48, one cell per table in the run with phase moves, which otherwise would not
finish in five minutes. The read-back of table entries, the refusal of cell
numbers beyond 47 and the refusal counter are not modelled. Requests that come
in while the core is in reset get no response from ``tpg_tables``, which the
register transfer covers by answering status 1.


Runs
----

``bash tools/run_murphi.sh`` runs every line below and prints one line per run
with the states explored. Runs that must find an error are searched on one
thread, so the same counterexample comes first each time. The script fails when
a run that should pass finds an error, when a run does not find the error it is
listed with, when a model does not build or finish in 300 s, or when rumur is
missing.

.. table:: Model runs
   :widths: 28 42 14 16

   ==============================  ====================================  ==========  ============
   run                             configuration                         expected    states, time
   ==============================  ====================================  ==========  ============
   register_transfer               as designed above                     pass        455,075, 4 s
   table_versions                  as the RTL stands                     pass        430,464, 36 s
   table_versions_moves            phase moves, one cell per table       pass        395,904, 26 s
   table_versions_load             power-on load, 24 cells               pass        29,484, 2 s
   table_versions_lane_port_reset  lane strobes cleared by core reset    error A
   table_versions_load_unguarded   crossings start during the load       error B
   table_versions_moves_sweep      phase moves, rule up to the sweep     error C
   table_versions_drain_3          drain of three crossings, sweep rule  error D
   transfer_*                      each register transfer decision       error
                                   undone, one run per counterexample
   fault_target_repeats            planted fault, the target carries     error
                                   out whenever it sees the request
   fault_commit_in_drain           planted fault, a commit is accepted   error
                                   and flips the version during the
                                   drain
   ==============================  ====================================  ==========  ============
