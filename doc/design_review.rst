Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases (S1 to S5) was worked
through the plan later. Each row gives the failing case, its severity, the fix
in the design or the reason for none, and the test or run that covers it. A
cover marked *open* does not exist yet, and the README's known issues list it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A CRC error, a long retrain or a receiver reset leaves an old frame in
       its slot, and the core clusters it as new.
     - serious
     - Every slot stores a 47-bit tag and a written flag; the reader compares
       them with the expected tag and zeroes the module on a mismatch.
     - top-level cases ``crc_error`` and ``lost_link``; tag freshness and an rx
       reset in mid-traffic in ``tb/rx``; stale and unwritten slots in
       ``tb/front`` (slot reader)
   * - R2
     - A reset of one domain restarts its crossing count on an arbitrary clock,
       so latency moves.
     - serious
     - Timing block on the reference with the master count; every domain loads
       count and phase from the strobe.
     - timers in three domains and a domain reset alone in ``tb/rx`` (timing
       testbench); top-level core and reference resets alone in mid-traffic,
       latency checked on every crossing, and rx left, rx right and tx resets
       alone in mid-traffic with the first frame after each checked
       (``tb/top/short.sh``, cases ``reset_rx_left`` and ``reset_rx_right``)
   * - R3
     - A register access to a domain without a clock hangs the bridge; a reset
       between write and acknowledge repeats the write.
     - serious
     - Four-phase handshake cleared by the target's reset; host-side error from
       a synchronized reset and a timeout.
     - Murphi model ``register_transfer`` (``doc/protocols.rst``); bridge
       testbench ``tb/host`` (case ``resets``): a reset of each target before,
       during and right after a transfer, after its acknowledge, shorter than
       four host clocks and as an access arrives, a stopped clock before and
       inside a transfer and with the acknowledge high, the reference lost, a
       host reset in mid packet and in a transfer. Top level, with the domain
       registers: ``register_resets`` (an access to each of ref, rx left, rx
       right, core, tx and host while it is held in reset answers status 1 and
       is never carried out later, and per domain a sweep of accesses across
       the end of its reset is refused and then carried out in full, the
       change within one bridge clock of the release), ``write_interrupted``
       (core resets swept across a table write in flight: every write answered
       0 is carried out, every write answered 1 never) and ``clock_stopped``
       (with the reference stopped every target but the host answers status 1,
       no write is carried out and ``CLOCK_STATUS`` shows the reference domain
       in reset), see ``doc/verification.rst``. Left: in ``tb/host`` a
       synchronizer delivers at most one clock late, so the second clock of
       the bridge's wait before status 1 is not exercised, and at the top
       level resets during a transfer to targets other than the core are not
       run
   * - R4
     - The bridge clock reaches the fabric late and no PLL can cancel it, so
       rising-edge capture fails.
     - serious
     - Capture on the falling edge, launch on the rising edge, check the routed
       insertion delay against 1 to 5 ns.
     - simulated capture and launch in ``tb/host`` with the bridge timing
       budget of ``doc/pins.rst`` at both ends of its ranges (cases ``early``
       and ``late``), and one step past each of its three bounds, which must
       fail; at the top level every case runs the bridge chip model with the
       assumed window (valid 1 to 7.15 ns after its clock, 8 ns setup) at 1, 3
       and 5 ns of insertion delay with every answer as expected, and a 12 ns
       delay is seen to fail. The routed insertion delay and pin paths of the
       whole image on every seed and both grades are *open*
   * - R5
     - Seeds ranked by seed-bin energy drop a large shower on a bin corner in
       busy crossings.
     - serious
     - Rank by 3x3 sum.
     - model efficiency run (``runs/model_figures.md``); directed seed-ranking
       case in ``model/tests``
   * - R6
     - A floating-point reference on energies from before compression measures
       the front end, not the partition.
     - serious
     - The reference takes the received codes, decoded and calibrated in
       floating point.
     - model resolution run, with the figure against uncompressed energies
       printed for information
   * - R7
     - Four calibration entries per clock exceed one block RAM's read width.
     - moderate
     - Two block RAMs per lane.
     - out-of-context synthesis of one decode lane: 2 DP16KD and 4 multipliers
       (``flow/ooc_front.sh``); every top-level case at full rate
   * - R8
     - A commit splits one crossing between two table versions.
     - moderate
     - Two versions per table, the version carried with the crossing, commits
       and writes refused until drained and refreshed.
     - table controller testbench in ``tb/front``; Murphi model
       ``table_versions``; top-level ``table_update``: a commit under traffic,
       every crossing around it equal to the model with either the old or the
       new tables, the switch made once, and a write, a read and a commit
       during the drain refused
   * - R9
     - The histogram's distributed RAM exceeds its LUT estimate.
     - moderate
     - Budget restated at 12,000 LUTs; even tile origins; 72 bins per clock.
     - out-of-context run of the histogram: 44,248 LUT cells at first and
       29,591 after the area re-plan; 20,446 in the image netlist of commit
       0269436 after the sweep copy moved to block RAM, so the budget is still
       not met (``runs/pnr_g8_first.md``, ``runs/ooc_units.md``,
       ``runs/pnr_g8_third.md``)
   * - R10
     - A slot falls behind when a seam window needs more work than twelve clocks
       allow.
     - moderate
     - Merge forms E times the reciprocal once per lane; slot rate from the
       worst window (12 cells, one claim per clock).
     - worst windows on 12 consecutive crossings with queue and finish-time
       assertions in ``tb/cluster``; top-level case ``worst_window``
   * - R11
     - Spies freeze at every re-arm on a stand with unconnected modules.
     - moderate
     - Module enable mask; freeze only on an enabled module going invalid;
       freeze at crossing end.
     - top-level ``spy_enable`` (modules 5 to 7 disabled, the links of 6 and 7
       lost without a freeze, module 5 enabled again and its link lost with a
       freeze, cause 3), ``spy_freeze`` (command and link freezes read back
       against the frames and output words of their crossings) and
       ``playback`` (register freeze, partial load, playback checked word for
       word)
   * - R12
     - The input spy needs one more block RAM than its frame bits.
     - minor
     - 21 block RAMs.
     - top-level ``spy_freeze`` and ``spy_enable`` read back entries around
       the newest one, with the valid bits. Left: a read-back of all 128
       crossings, about 4.7 ms of bridge time, is not run
   * - S1
     - A dead link's frames match again when the 16-bit crossing number repeats
       or after a crossing zero.
     - serious
     - 47-bit tag that never restarts; the crossing number stays only in frame
       headers.
     - ``tb/rx`` (no tag written for a failed frame, crossing zero mid-run);
       top-level ``lost_link``; a run across a wrap of the crossing number is
       not practical in simulation
   * - S2
     - Output pairs start their four-bit cycle one edge-clock period apart
       because gearing resets are released while the edge clock runs.
     - serious
     - Start-up sequencer per edge clock on the reference: stop the clock,
       release CLKDIVF and the gearing cells, restart; also after a domain
       reset.
     - ``tb/io`` (every gearing reset released while its edge clock is stopped,
       and a planted early release caught); all eleven pairs rebuilt into one
       frame in every top-level case
   * - S3
     - A table write right after a commit reaches the version still in use and
       is then overwritten.
     - serious
     - Table writes are refused, like commits, until drain and refresh are
       complete; ready bit.
     - table controller testbench in ``tb/front``; Murphi model
       ``table_versions``
   * - S4
     - A quiet module locks at an arbitrary setting because its middle pair
       never toggles.
     - serious
     - Round-robin pair mapping, so every pair starts with a crossing-number
       bit; lock needs that bit's square wave.
     - model tests over all pair positions; quiet modules in ``tb/rx``
   * - S5
     - A reset of the reference domain loses the master count, and the next
       core reset spreads the error.
     - serious
     - Phase and counts cleared by the power-on reset only.
     - ``tb/rx`` timing testbench (an ordinary reset keeps phase, tag and bx,
       the power-on reset clears them); top-level reference reset followed by a
       core reset five crossings later, every later word and latency checked
       (``tb/top/short.sh``)

The area re-plan of the histogram, seeding and cluster units
(``doc/area_replan.rst``) got the same review before its RTL was written, with
only the requirements and the plan. Its findings are A1 to A10.

.. list-table:: Findings on the area re-plan
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - A1
     - The two ranking engines share one payload store with one read address.
       In clocks 45 to 48 of crossing ``n`` both engines read it, so with 48
       maxima in ``n`` and a seed in ``n + 1`` four seeds get the other
       crossing's column, row bit and energy.
     - serious
     - A payload store per engine.
     - ``tb/histogram``: full candidate lists back to back with sparse crossings, in both
       orders, every seed's payload checked
   * - A2
     - The engines' two-entry queues keep the candidates ranked 16 and up of a
       full crossing, and the same engine's next crossing compares those stale
       heads first.
     - moderate
     - The queues empty and the seed count clears when the heads load rank 0;
       the halves stop at sixteen seeds.
     - ``tb/histogram``: a full list followed two crossings later by a sparse crossing
       on the same engine
   * - A3
     - A crossing stays 134 clocks in the core, so 12 crossings are in flight
       and a core reset of 13 to 24 clocks drops 13, more than the top-level
       testbench allows.
     - moderate
     - Derive the number of crossings a core reset drops and set the
       testbench's allowance from it.
     - specification, Latency (crossings lost to a core reset); the top-level core
       reset runs of ``tb/top/short.sh`` with the allowance of
       ``tb/top/case_config.py``
   * - A4
     - Slot moments in ALU54B blocks add a held product again on clocks without
       a claim, and registered DSP stages shift the load and the capture.
     - moderate
     - Zero the share on clocks without a claim, fix the register options and
       delay load and capture alike.
     - *open*, step 4 is not built
   * - A5
     - On the plan's own figures the four steps reach about 76.1 % of LUT cells
       (63,680 packed), not 75 %.
     - moderate
     - The shortfall is stated in the plan and the known issues.
     - README known issues
   * - A6
     - The go or no-go of 10-bit coarse bins ignores the busy mix, which is
       already below 97 %.
     - moderate
     - Figures per part of the mix, busy included, in the go or no-go.
     - ``make figures`` gives each part of the mix; the step-3 trial per part is in
       ``runs/model_rule_trials.md``
   * - A7
     - With coarse seed-bin values, two seeds of 40,000 and 33,000 both saturate
       and split a shared record 50/50 instead of 54.8/45.2.
     - moderate
     - Bound stated below saturation only; a two-saturated-seeds case in the
       cluster testbench; the figure run counts such records.
     - the figure run counts shared records with a saturated claimant (none in the
       mix, ``runs/model_rule_trials.md``); the cluster testbench case is *open*,
       step 2 is not built
   * - A8
     - 10-bit coarse bins change the threshold register's step to 32 units.
     - minor
     - Stated in the interface with the threshold of the figure runs.
     - *open*, step 3 is not built
   * - A9
     - The two units stay well above the customer's 20,100 LUTs after every
       step.
     - minor
     - Known-issues entry with the arithmetic.
     - README known issues
   * - A10
     - The record delay's constant, the store's row-pair map and the engine
       bit's timing are not given.
     - minor
     - Given in the plan.
     - ``doc/area_replan.rst``
