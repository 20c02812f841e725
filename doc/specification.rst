Stage-1 clustering partition: specification
==============================================

The partition receives the trigger cells of eight silicon modules every
crossing, finds up to sixteen electromagnetic clusters and sends them to stage 2
exactly 20 crossings later. The prototype keeps the chip's schedule on a time
base ten times slower than the collider's: a crossing lasts 250 ns, and the core
spends twelve 48 MHz clocks on each. This document fixes every format and rule
with numbers, so that the RTL, the Python model and the testbench can be written
from it. The Python model (``model/tpgmodel``) is the reference for every
result bit; where this text and the model disagree, the disagreement is a bug in
one of them and is fixed, never tolerated.

What is seen at the ports and registers is specified in the interface document
(``doc/interface.rst``). The pin and clock plan is in ``doc/pins.rst``. The
design review table is in ``doc/design_review.rst``.

.. contents::
   :local:
   :depth: 1


Data path
---------

.. table:: Units and their rates
   :widths: 22 10 24 24 20

   ==========================  =======  ========================  ========================  ====================
   unit                        clock    in per crossing           out per crossing          per clock
   ==========================  =======  ========================  ========================  ====================
   receivers (24 pairs)        rx 120   8 frames of 360 bits      8 frames, 8 tags          12 bits per module
   input slot buffers (8)      rx/core  8 frames                  8 lanes of 48 codes       4 codes per lane
   decode and calibration (8)  core 48  48 codes per lane         48 energies per lane      4 cells per lane
   module sort (8)             core 48  48 cells per lane         12 cells, descending      4 in, 1 out
   seam stitching (8 lanes)    core 48  96 cells                  96 cell records           8 records
   histogram and seeding       core 48  96 cell records           up to 16 seeds            8 writes, 72 bins
   cluster slots (16), merge   core 48  96 records, 16 seeds      16 clusters               8 records offered
   output slot buffer          core/tx  17 words of 64 bits       17 words                  1 word
   output framer (11 pairs)    tx 100   17 words                  1100 bits                 44 bits
   ==========================  =======  ========================  ========================  ====================

A module is a lane through the core. Modules 0 to 7 are lanes 0 to 7, and a
module that is disabled, out of lock or late still occupies its lane with zeros,
so it never moves another module in time.


Time base and crossing numbers
------------------------------

The 40 MHz reference gives ten reference clocks per crossing. A timing block on
the reference, with no PLL behind it, keeps three things:

* the crossing phase, a count of 0 to 9, where phase 0 marks the reference
  rising edge that starts a crossing;
* the crossing number ``bx``, 16 bits, zeroed by the crossing-zero command and
  incremented at every crossing start (it wraps after 65,536 crossings);
* the crossing tag, 47 bits, incremented at every crossing start from power-up
  and never zeroed or loaded again. At one crossing per 250 ns it wraps after
  about 1.1 years of continuous running, so it never wraps in service.

The crossing number is what the front ends put in their frame headers and what
stage 2 sees in the output header. The tag is what every slot buffer stores and
compares, so a frame left in a slot before a crossing zero, or 65,536 crossings
ago, can never match the crossing that a reader expects. Both counts change at
the same reference edge, so a domain holds a pair (tag, bx) for every crossing.

The phase and both counts are cleared only by the power-on reset, which comes
from configuration and is never asserted again. The ordinary reset of the
reference domain clears the fast-command decoder, its counters and its
registers, and leaves phase, tag and bx running. A crossing-zero command is the
only thing that moves the phase. It is decoded from the fast-command word that
arrives during crossing ``k`` (see `Fast commands`_), and sets ``bx`` to zero for
the crossing that starts two crossings later, at the reference edge that is
phase 0 of that word alignment. If that edge is already phase 0 of the running
phase, the phase does not change. Otherwise the crossing in progress is cut
short and every domain follows the new phase at its next strobe (see
`Clocks and resets`_). The tag still advances by exactly one per crossing start.

Every other domain keeps its own (tag, bx) pair and its own phase counter,
loaded from the crossing strobe. The strobe is a toggle in the reference domain
that changes at every phase-0 edge, together with registered copies of the
tag and bx of the crossing that starts there. A domain synchronizes the toggle
with two flip-flops and detects its edge; its local crossing begins at the
clock after that. At every local crossing start it loads tag and bx (and the
command flags of that crossing) from the reference registers, which by then
have been stable for at least two of its clocks. Loading every crossing rather
than counting locally means that a sample torn by the one short crossing a
phase move can make is wrong for one crossing at most, and a resync needs no
action of its own. A domain is synced from its second crossing start after
reset, when it also holds the previous crossing's tag and bx, and no port opens
before that. The stable time is the bound checked on the routed design (see
`Clock-domain crossings`_).

The core works on crossing ``t - 3`` and the framer sends crossing ``t - 19``,
and a crossing zero can lie between either and the current crossing, so their
crossing numbers cannot be worked out from the current bx. The reference
domain keeps the crossing numbers of the last 19 crossings and registers those
of ``t - 3`` and ``t - 19`` with the strobe, and the core and tx load them in
place of bx. After power-on the history counts back from zero.

.. table:: Clocks per crossing and local strobe delay
   :widths: 20 15 20 45

   =========  ===========  ====================  =====================================
   domain     clock (MHz)  clocks per crossing   crossing start after phase-0 edge
   =========  ===========  ====================  =====================================
   ref        40           10                    0
   rx         120          30                    3 or 4 clocks (25 to 33 ns)
   core       48           12                    3 or 4 clocks (63 to 83 ns)
   tx         100          25                    3 or 4 clocks (30 to 40 ns)
   =========  ===========  ====================  =====================================

All PLL clocks are locked to the reference, so the synchronizer delay is the
same every crossing in a given lock, but it can differ by one clock from one
lock to the next. Every schedule below keeps one clock of margin either way,
and the output timing absorbs it (see `Latency`_).


Input frame
-----------

Each module sends one 360-bit frame per crossing on three LVDS pairs at
480 Mb/s, 120 bits per pair, with no idle bits between frames. Frame bits are
numbered ``f[0]`` to ``f[359]`` in the order given here.

.. table:: Frame layout
   :widths: 20 20 60

   ==============  ========  ======================================================
   bits            field     content
   ==============  ========  ======================================================
   f[0]..f[15]     header    ``bx`` of the crossing, least significant bit first
                             (``f[i]`` = ``bx[i]``)
   f[16]..f[351]   cells     48 codes of 7 bits; cell ``c`` is
                             ``f[16+7c]``..``f[22+7c]``, most significant bit first
   f[352]..f[359]  CRC       CRC-8 of ``f[0]``..``f[351]``, most significant bit first
   ==============  ========  ======================================================

**CRC.** The polynomial is x^8 + x^2 + x + 1 (0x07), the register starts at
0xFF, bits enter most significant first in frame order, nothing is reflected and
nothing is XORed at the end. With the all-ones start a frame of zeros does not
give a zero CRC. As a known answer, a frame with ``bx`` = 0 and 48 zero codes
has CRC 0x1B, one with ``bx`` = 0x1234 and the code of cell ``c`` equal to
``c`` has CRC 0xDF, and one with ``bx`` = 0xFFFF and every code 0x7F has CRC
0xD1.

**Pair mapping.** Frame bits are dealt round-robin to the module's three pairs:
pair ``p`` (0, 1 or 2) carries ``w_p[k]`` = ``f[3k+p]`` for ``k`` = 0 to 119,
and sends ``w_p[0]`` first. Each pair therefore begins its 120 bits with header
bits, and pair ``p`` begins with ``bx[p]``:

.. table:: Header bits per pair
   :widths: 15 85

   ======  ==========================================================
   pair    header bits at k = 0, 1, ...
   ======  ==========================================================
   0       bx[0], bx[3], bx[6], bx[9], bx[12], bx[15]
   1       bx[1], bx[4], bx[7], bx[10], bx[13]
   2       bx[2], bx[5], bx[8], bx[11], bx[14]
   ======  ==========================================================

We chose this mapping because a quiet module (all codes zero) must still lock
every pair at the right bit. With 120 consecutive frame bits per pair, the
middle pair would carry only zero codes and would pass the CRC at every delay
and slip setting. With the round-robin mapping, bit ``k`` = 0 of pair ``p``
is a square wave with a period of 2^(p+1) crossings. For a quiet module a CRC
bit can still follow that wave for a while: over every crossing number,
``w_2[117]`` (``f[353]``) follows ``bx[2]`` for up to 64 crossings in a row
(exactly 64 from crossing 160), ``w_1[117]`` and ``w_1[118]`` follow ``bx[1]``
for up to 32, and ``f[354]`` follows pair 0's wave from crossing 714
(``runs/rx_scan_points.md``). The model's tests check only four starting
crossings. Over the 16 crossings that the pair search watches, a pair can
therefore lock falsely there. The module check of 8 good frames then fails and
the search goes on, which costs retrain time and never data.

**Frame boundary.** The receiver finds the frame from the header and the CRC
alone (see `Receivers`_).

**Arrival window.** The first bit of crossing ``n``'s frame (``w_p[0]`` of the
pair that arrives first) must reach the input pins between 0 and 150 ns after
the reference edge at phase 0 of crossing ``n``, as seen at the reference pins.
The three pairs of one module may be skewed against each other by up to
16 bit periods (33 ns). A frame that arrives outside the window is received,
but it lands in the wrong crossing and fails the header check (counted), or its
slot is read before it is complete. Within the window the output timing does
not depend on the arrival phase.

**Phase drift.** Each pair is sampled once per bit by an IDDRX2F behind a
DELAYF, and the receiver centres the sampling point in the passing range of delay
taps when it locks. The front ends run from the same reference, so their phase
against it changes only slowly. The passing range is at least 1.2 ns wide at
480 Mb/s (a unit interval of 2.08 ns less about 0.9 ns for jitter, skew and the
sampling window), so a sampling point in its middle would take 0.6 ns of drift
either way, and we ask the front ends to stay within 0.5 ns of their phase at
lock (an assumed figure, to be confirmed on a test stand).

The receiver does not hold that allowance today. It does not track the phase
after lock, so a pair takes a drift only up to its sampling margin at lock, and
the centring sets that margin no more finely than one scan step (200 ps) plus
the points past an edge that pass by chance (see `Receivers`_, Centring). By
construction the margin can therefore be close to zero. In the receiver
testbench (a passing range of 1.28 ns) the smallest margin at lock was 22 ps,
every one of 68 seeds took a drift of 77 ps either way after lock without an
error, and only 2 of 68 took 0.5 ns (``runs/rx_drift.md``). The allowance that
the design holds is therefore this measured 77 ps, not the 0.5 ns above, until
the centring finds the edges to a tap or two. A larger drift gives a CRC error,
the loss of that module's frames while it retrains (a median of 106 and up to
196 crossings after a CRC error, see `Receivers`_, Retrain time), and a
new centring. An active tracking loop is not possible without errors here: the
only way to find an edge of the passing range with one sampler is to sample
across it, which corrupts a frame.

Receivers
---------

Each of the 24 pairs has a DELAYF, an IDDRX2F and a pair controller in its
side's rx word clock. Each module has an aligner that deskews its three pairs,
checks header and CRC, and writes good frames into the module's input slot
buffer.

**Pair word.** The IDDRX2F gives four bits per 120 MHz clock. The pair
controller keeps a 7-bit bit window and selects four consecutive bits from it by
a bit slip of 0 to 3, then counts 30 words per crossing from a word phase of 0
to 29. The pair's frame boundary is the word at that phase, and its first bit
is the one at the bit slip.

**Pair search.** The search and centring of the twelve pairs of a side share
one engine, which keeps each pair's state in distributed RAM and serves one pair
every two clocks. At the current delay, the engine steps the word phase through
its 30 positions, downward, and checks the four bit slips side by side. At each
position it watches bit ``k`` = 0 once per crossing, and that bit must follow a
square wave of period 2^(p+1) crossings (it is ``bx[p]``). A position is
rejected at its first wrong bit, so most positions are rejected within two
crossings. A position is accepted after 16 consecutive crossings that follow the
wave, with both levels seen, and among the slips that pass, the latest is taken.
In a quiet module the last CRC bits of the previous frame, two or three bits
before the true first bit, can follow the wave for 16 crossings, and the
downward order with the latest slip reaches the true bit first. A retrain
restarts one word above the position it lost. If no position is accepted, the
delay moves up by 40 taps, about half a bit, and the search repeats. From tap 88
on it moves by 80 taps instead, modulo the 128 taps of the DELAYF. A bit is
about 83 taps, so a step of 40 across tap 127 would come back only 5 taps below
the phase it left, which lies between the same eyes again, while a step of 80
lands about half a bit away (tap 96 goes to 48). Starting from tap 0, the search
visits taps 0, 40, 80, 120, 72, 112, 64 and so on, which reaches every phase in
steps of 8 taps. The RAM may hold anything after configuration or a reset, so
the first round after a reset (30 clocks) ignores what it reads and writes the
idle search state into every pair's word. That write reaches the pair without a
delay move, because the pair's own reset has already loaded tap 0.

**Centring.** At the accepted position, the engine checks the wave at delay taps
0, 8, 16 and so on to 120, dropping a tap at its first wrong crossing and
keeping it after four good ones, and takes the longest run of passing taps. A
run of at least four points sets the delay to its centre, unless it touches tap
0 or tap 120 but not both. Such a cut run may go on beyond the scan, so the
delay is set 32 taps inside its far edge, and it needs at least five points. The
32 taps are half the narrowest passing range (24 taps) and one scan step more,
because a tap just past the edge of the eye, which the jitter reaches only now
and then, usually passes its four crossings by chance. In the receiver testbench
a run went on past the error-free range by one point at 43 % of its edges, by
two at 27 %, by three at 8 % and by four at 0.7 %. For a run inside the scan
these extra points at its two ends roughly cancel, but a cut run shows only its
far edge. With the delay set 24 taps inside that edge, one pair in seed 8 of the
reset case passed taps 0 to 24 where only tap 0 lay in its eye, was set to tap 0
at the very reach of the jitter, and its module took a CRC error 250 crossings
later.

A shorter run makes the search start again one bit further in, 80 taps above
the tap it searched at when that tap is below 64 and 80 taps below it
otherwise. A short run most often means that the eye lies mostly beyond one end
of the scan, and one bit further in the same phase fits. Every delay change goes
upward: a scan step adds 8 taps, and any other move reloads tap 0 and steps up,
so DIRECTION is always 0. A pair that has been centred is locked.

The centring knows each edge only to within a scan step and the chance passes,
so it does not always keep the 0.6 ns on either side that the phase drift
allowance of `Input frame`_ counts on. The receiver testbench, whose passing
range is 1.28 ns, checks at every lock that each pair samples outside the reach
of its jitter. Over seeds 1 to 60 of its main case and 1 to 8 of its reset
case, the smallest margin at lock was 22 ps, and 31 % of the pairs locked less
than 500 ps inside the range.

**Module lock.** When all three pairs of a module are locked, the aligner
delays the earlier pairs so that the three frame boundaries coincide. The
largest pair skew it accepts is 4 words (33 ns, 16 bits). The module is in lock
after 8 consecutive frames with a good CRC whose headers count up by one, where
a header of zero also counts as counting up, so a crossing zero does not cost a
retrain. A module whose pairs lock at a skew beyond 4 words, or that fails the
8-frame check, puts all three pairs back into the search. The deskew times the
pairs' frame boundaries and delays the earlier pairs through a 16-word
distributed-RAM delay line, 1 to 5 words back. The CRC runs over all 360 bits
and is good when its residue is zero on the clock after the frame. That test is
registered, and the lock state and the slot writer act on it one clock later,
so no compare follows the CRC logic within a clock.

**Loss of lock and retrain.** A module in lock loses it on a CRC error, on a
link reset command or on a register request. The square wave is not checked
after lock, because a crossing zero breaks it. A module that loses lock writes
no further frames, so its slots age and the core zeroes it (see
`Input slot buffers`_). It retrains from the pair search. Every loss of lock is
counted as a retrain. CRC errors and header mismatches are counted only in
lock, and a mismatch only for a frame whose CRC is good. The counters survive
an rx reset and are cleared only by the power-on reset or a register write. The
other seven modules are never touched by a retrain.

**Header to tag.** At the frame's third word, the aligner compares the frame's
header ``h`` with its domain's current crossing number ``bx``, and registers the
results with both tags of that clock, because the local crossing may move on
before the tag is chosen on the next clock. If ``h`` = ``bx`` the frame belongs to the
current tag, and if ``h`` = ``bx`` - 1 to the previous tag. Any other header is
a header mismatch: the frame is not written and the mismatch is counted, but
the module keeps its lock, because a front end that lost its crossing count is
not a link fault.

**Retrain time.** Lock times are measured in the receiver testbench, with
400 ps of edge jitter, by ``tb/rx/lock_times.py`` over seeds 1 to 40 of its main
case (160 modules) and seeds 1 to 8 of its reset case. The percentile is taken
by nearest rank, and relocks count from the crossing in which the module lost
lock, or from the return of a dead link. The figures below are from the sources
with the grade-7 pipelining of the receivers (``runs/ooc_g7_paths.md``), in
which a delay step reaches its pair two clocks later than before. A scan point
whose sample then misses its crossing costs one crossing more, which moved the
95th percentile of the first lock from 358 to 391 crossings and its longest from
476 to 481.

.. table:: Lock times in crossings
   :widths: 40 12 12 12 12 12

   ==============================  =====  =====  ======  =====  =====
   event                           count  min    median  95 %   max
   ==============================  =====  =====  ======  =====  =====
   first lock                      160    97     235     391    481
   relock after a CRC error        48     93     106     181    196
   relock after a dead link        40     232    352     366    432
   relock after a link reset       24     93     104     172    193
   relock after an rx reset        32     105    265.5   370    391
   ==============================  =====  =====  ======  =====  =====

The long locks come from the search. When the delay tap lies between two eyes,
all 30 word phases are rejected before the delay moves. That round costs 65 to
135 crossings on pair 0 and 155 to 200 on pair 2, whose wave has a period of 8
crossings and needs about six of them to reject a phase. The longest first locks
are two rounds on pair 2, one between the eyes at tap 0 and one at tap 40 that
finds the right word near its end, followed by the centring and the module
check. A relock after a CRC error usually finds the pair at its old tap in about
105 crossings. A cut run of only four points is retried one bit further in (see
Centring above), which adds about 90 crossings, and one such retry made the
longest relock after a dead link (seed 32 of the main case). The top-level
testbench therefore waits until every module is in lock before it checks a case,
and it allows 600 crossings for the first lock and for a relock (see the
verification plan).


Input slot buffers
------------------

Each module has one block RAM (512 words of 36 bits) written in the rx clock of
its side and read in the core clock. It holds 32 slots of 16 words. A frame of
tag ``t`` is written to slot ``t mod 32``.

.. table:: Slot layout
   :widths: 18 82

   ============  ==============================================================
   word          content
   ============  ==============================================================
   0 .. 9        the raw frame, ``f[36j + i]`` in bit ``i`` of word ``j``
   10            tag[35:0]
   11            bits [10:0]: tag[46:36]; bit 11: written flag (1)
   12 .. 15      unused
   ============  ==============================================================

The writer writes words 0 to 9 while the frame arrives, one word every three
rx clocks, each two clocks after its last bits, once the frame's tag is known.
After the CRC check it writes words 10 and 11 in two consecutive clocks, the
fourth and fifth rx clocks after the frame's last word, and only if the CRC is
good and the header maps to a tag. A bad frame leaves the old tag in the slot, which belongs to a crossing at least 32
crossings earlier, so the frame's words are never used.

The core reads slot ``t mod 32`` for tag ``t`` during its local crossing
``t + 3``: words 11 and 10 in its first two clocks and words 0 to 9 in the next
ten. It compares the stored tag and the written flag with ``t``. On a match it
uses the codes and sets the module's valid bit. On a mismatch, or when the
module is disabled in the enable mask, it uses 48 zero codes and clears the
valid bit, and it counts a mismatch of an enabled module. Block RAM contents
are zero after configuration, so the written flag is clear in every slot until
the first good frame. Ten words of 36 bits give 360 bits per crossing, more
than the 28 bits per clock that decode takes over twelve clocks, so a small
gearbox per lane keeps decode fed from the sixth clock on. The reader registers
each word from the slot buffer before it uses it.

The read three crossings later follows from the arrival window: the last bit of
crossing ``n`` reaches the pins at most 433 ns after phase 0 of ``n`` (150 ns of
window, 250 ns of frame and 33 ns of pair skew), the receiver pipeline adds at
most 17 rx clocks (142 ns), and the core's crossing ``n + 3`` starts at least
750 ns after phase 0 of ``n``. The margin is 175 ns. A reader never sees a half-written tag, because it reads a slot at least
two crossings after the tag write.


Decode and calibration
----------------------

**Decode.** A code ``c[6:0]`` has a 4-bit exponent ``e = c[6:3]`` and a 3-bit
mantissa ``m = c[2:0]`` (the 4E3M format of *Algorithms for the Level 1 Trigger
Primitives Generation in the High-Granularity Calorimeter at the
High-Luminosity LHC*, chapter 3, section 2). The decoded value ``D`` has 18 bits:

* ``e`` = 0: ``D = m``;
* ``e`` = 1: ``D = 8 + m``;
* ``e`` >= 2: ``D = ((8 + m) << (e - 1)) + (1 << (e - 2))``.

For ``e`` >= 2 the value is the middle of the interval that the front end's
truncating encoder maps to the code, so decoding adds no bias. The largest value
is 253,952 (code 0x7F). The front end encodes a linear value ``v`` (18 bits) as
``c = v`` for ``v`` < 8, and otherwise as ``e = p - 2``, ``m = (v >> (p - 3)) & 7``,
where ``p`` is the position of the most significant bit of ``v``.

**Calibration.** Each cell has an 18-bit table entry: a coefficient ``k``
(bits [17:8], unsigned, 256 is unity, so 0 to 3.996) and a threshold ``T``
(bits [7:0], in energy LSB). The calibrated energy is

   ``E = min(262143, (D * k + 128) >> 8)``, then ``E = 0`` if ``E < T``.

``E`` has 18 bits. One LSB of ``E`` is the energy unit of the whole core; the
crossing generator uses 1 LSB = 10 MeV. A lane decodes four cells per clock
(cells 4w to 4w+3 in clock w) and reads their four table entries from two block
RAMs, each giving two entries of 18 bits per clock. Each block RAM holds both
table versions (see `Tables`_).


Module sort
-----------

Each lane keeps the twelve cells with the largest ``E`` out of its 48, ordered by
``E`` descending. Equal energies are ordered by cell index, the lower index
first. Cells with ``E = 0`` take part like any other, so a lane always delivers
exactly twelve cells, and a quiet lane delivers cells 0 to 11 with zero energy.
The sort takes four cells per clock in index order and emits one cell per clock,
the largest first. A cell leaves the sort as (index, E).

**Leaves.** Every clock, the four cells that arrive (group ``g``, cells ``4g`` to
``4g + 3``) are ranked by six comparisons, a tie going to the lower cell. The
group then waits in stage register ``g mod 4`` while its cells are written into
leaf RAM ``g``, one per clock in rank order, each with its place in the group.
A leaf RAM is 16 words of 20 bits (five DPR16X4) and holds four crossings of
four ranks. Two crossings would not be enough, because the tree still reads
crossing ``n`` in clock 26 after its first_in, and crossing ``n + 2`` writes its
first cells in clock 25. The read is asynchronous, so a leaf's head is simply the
word at its pointer.

**Tree.** The two leaves of each pair are compared within the clock, and so are
the two pair winners of each third of the lane (four leaves, 16 cells). Each
third's best remaining cell sits in a level-2 register. Every clock the root
register takes the better of thirds 0 and 1, then the better of that and third 2,
and the third that gave it pulls its next cell through its pair and leaf within
the same clock. The left side always holds the lower indices, so it wins a tie.
A third can give at most 13 cells per crossing (one when it loads and one per
root load), fewer than its 16, so the level-2 registers carry no valid flag.

.. table:: Schedule of one crossing, in clocks after its first_in
   :widths: 22 78

   ==============  ==========================================================
   clock           step
   ==============  ==========================================================
   g (0 to 11)     group ``g`` is ranked and staged
   g + 1 to g + 4  group ``g`` is written to leaf ``g``, rank 0 first
   14              the tree switches to the crossing's quarter of the leaves
   15              each level-2 register loads its third's best cell
   16 to 27        the root loads kept cells 0 to 11
   17              first_out, with kept cell 0 (latency 17)
   ==============  ==========================================================

Out of context (``flow/ooc_sort.sh``) one sorter takes 598 LUT4, 153 CCU2C,
60 DPR16X4 and 499 flip-flops, 1,264 LUT cells in all, and routes at 103.0 MHz
on grade 8 and 88.4 MHz on grade 7. The earlier version, which held each
crossing twice in flip-flops and registered three tree levels, took 1,411 LUT
cells and 2,249 flip-flops.


Geometry
--------

**Modules.** A module is a regular hexagon of area 192 cm^2 (side
s = 8.5966 cm, 14.8897 cm across the flats) with two sides parallel to the y
axis. It is split into three diamonds by the lines from its centre to the
vertices at 90, 210 and 330 degrees. Diamond ``d`` is spanned from the centre
by the vectors ``A_d`` and ``B_d`` of length s at angles 330 + 120d and
90 + 120d degrees. Each diamond has 4 x 4 cells of 4.0 cm^2, and cell
``(d, u, v)`` (u and v from 0 to 3) has index ``16d + 4u + v`` and centre

   ``centre = module centre + ((u + 0.5) / 4) A_d + ((v + 0.5) / 4) B_d``.

The layout follows the HGCAL low-density silicon module with trigger cells of
about 4 cm^2 (*Algorithms for the Level 1 Trigger Primitives Generation in the
High-Granularity Calorimeter at the High-Luminosity LHC*, chapter 3, section 1).

**Placement.** The default placement is one layer with two offset rows of four
modules. With w = 14.8897 cm, module ``m`` < 4 has its centre at
(x0 + m w, y0), and module ``m`` >= 4 at (x0 + (m - 3.5) w, y0 + 1.5 s). The
layout is centred on the grid: x0 = (72 - 4.5 w) / 2 + w / 2 = 9.9431 cm and
y0 = (36 - 3.5 s) / 2 + s = 11.5526 cm. The modules tile the plane, so there is no gap
and no overlap at the seams.

**Grid.** The partition grid is square in (x/z, y/z). Because the partition
covers one layer, we express it in centimetres at that layer, with a pitch of
2 cm. It has 18 rows and 36 columns (648 bins). Positions are given in fine
units of 1/64 of the pitch (0.3125 mm), as 12-bit unsigned numbers
``round(x * 32)`` and ``round(y * 32)``, so x runs to 2,304 and y to 1,152. A
cell lies in the bin of its rounded position: row ``y_fine >> 6`` and column
``x_fine >> 6``. The rule matters for the twelve cell centres of the default
placement that fall exactly on a bin edge, which go to the higher bin.

**Tiles.** Module ``m`` owns a tile of the grid, 8 columns by 12 rows, with
origin (``r0_m``, ``c0_m``), where ``r0_m`` is the lowest bin row of its cells
rounded down to an even number and ``c0_m`` the lowest bin column. Every cell of
the default placement lies in its own module's tile. Tile origins on even rows
make every partition row pair one word of every bank.

.. table:: Default tile origins
   :widths: 20 10 10 10 10 10 10 10 10

   ========  ====  ====  ====  ====  ====  ====  ====  ====
   module    0     1     2     3     4     5     6     7
   ========  ====  ====  ====  ====  ====  ====  ====  ====
   r0        2     2     2     2     8     8     8     8
   c0        1     9     16    24    5     12    20    27
   ========  ====  ====  ====  ====  ====  ====  ====  ====

Tile origins are build parameters, generated from the default placement by the
model (``model/tpgmodel/geometry.py``) into ``rtl/tpg_geometry_pkg.sv``. They
are not run-time registers: a run-time origin would need a 36-way shifter per
bank on the sweep path (several thousand LUTs) for a placement that the board
never changes. The geometry table can still move any cell to any bin of its own
module's tile, which covers the alignment corrections a test stand needs.

**Partner entries.** A partition bin whose column lies in more than one tile's
column range is a seam bin, and the banks that cover it are its partners. The
sweep adds the partner banks' values for every seam bin (see `Histogram`_).
The partner list per column follows from the tile origins and is generated with
them.

**Geometry table.** Each lane has a table of 48 entries per version, one per
cell, in one block RAM. An entry has 31 bits:

.. table:: Geometry entry
   :widths: 20 20 60

   ========  ======  ==============================================
   bits      field   meaning
   ========  ======  ==============================================
   [30:27]   row     bin row within the module's tile, 0 to 11
   [26:24]   col     bin column within the tile, 0 to 7
   [23:12]   x       cell centre x, fine units
   [11:0]    y       cell centre y, fine units
   ========  ======  ==============================================

The default table maps each cell to the bin of its centre and gives the centre
as its position. An entry with a tile row of 12 or more, or whose global row
(``r0 + row``) is 18 or more, is invalid: the cell is dropped (energy zero), and
every kept cell with an invalid entry is counted, whatever its energy.

**Cell record.** Stitching turns each kept cell into a record of its energy
(18 bits), global bin row (5 bits, ``r0 + row``), global column (6 bits,
``c0 + col``), x and y (12 bits each).


Histogram
---------

Each lane owns one bank, which holds its module's tile of the grid for one
crossing. A bank word is one row pair of the tile: 16 bins of 18 bits, the bin
at tile row ``r`` and column ``c`` in word ``r >> 1`` at position
``2c + (r & 1)``. A group is the two bins of one tile column in a word. A bank
holds two crossings, one being filled while the other is swept. Each bank keeps
two copies of its contents, both written by the fill: a fill copy in one block
RAM that the read-modify-write uses, and a sweep copy in eight block RAMs of
512 x 36 bits, one per group, so that one read of all eight gives a whole word.
The registered read of the sweep copy feeds the seam sums directly, and each
block RAM feeds those of a single partition column. Instead of a clearing
write, a written flag per group and crossing makes a stale group read as zero,
through the synchronous read reset of its block RAM, because the write port is
busy with the next crossing while the sweep runs. A row pair outside the tile
is cleared the same way.

**Fill.** Each kept cell adds its energy to its bin with saturation at 262,143
(a read-modify-write of one group per clock). The fill copy is read one stage
before the add, so the only hazard is two cells of one lane in the same group on
consecutive clocks, and the later read is then bypassed from the earlier write.
Cells with zero energy write nothing.

**Sweep.** The sweep reads all eight banks in step, partition row pair by row
pair, 9 row pairs in 9 clocks. A bank
whose tile does not cover the row pair gives zeros. The value of partition bin
(r, c) is the saturating sum (at 262,143) of the partner banks' bins at that
position:

   ``H(r, c) = min(262143, sum over banks b covering (r, c) of bank_b[r - r0_b][c - c0_b])``.

In the default placement at most two banks carry energy in any bin, because
the hexagons do not overlap, but the rectangular tiles overlap more and the sum
covers every tile.


Seeding
-------

**Coarse bins.** Seeding works on coarse bins ``Hc(r, c) = min(4095, H(r, c) >> 3)``
(12 bits, 80 MeV per unit, saturating at 327 GeV in one bin). The full bins
still give the seed-bin energy used for sharing. Seeding at full width cost
about 42,000 LUTs (runs/pnr_g8_first.md), and the coarse bins change the model's
figures by little: over 3,000 crossings the efficiency stayed at 98.05 % and the
resolution ratio went from 1.010 to 1.021.

**Local maximum.** Bin (r, c) is a maximum when ``Hc(r, c) >= max(T_seed >> 3, 1)``,
where ``T_seed`` is the 18-bit seed threshold register, and the bin beats all
eight neighbours under the tie rule: it must be strictly greater than the
neighbours that come before it in raster order (row ``r - 1``, and row ``r`` at
column ``c - 1``), and greater than or equal to those that come after it (row
``r`` at column ``c + 1``, and row ``r + 1``), all compared as coarse bins.
Neighbours outside the grid count as zero. Two neighbouring bins can never both
be maxima, so a row pair has at most one maximum per column.

**Sum.** Each maximum has a 3x3 sum ``S``, the sum of the coarse values of its
own bin and its eight neighbours (16 bits, no saturation, at most 36,855).

**Cap per row pair.** The sweep takes at most 6 maxima per row pair, those with
the lowest column numbers. Further maxima of that row pair are dropped and set
the cap flag of the crossing. The model's efficiency run sets the figure: over
3,000 crossings, a cap of 4 found 97.3 % of the clusters, 6 found 98.05 % and 8
found 98.06 %, so a cap above 6 buys nothing.

**Ranking.** The maxima taken are numbered in the order they are found: row
pair by row pair, and by column within a row pair. They are ordered by ``S``
descending, ties by that number ascending, and the first sixteen become the
crossing's seeds in that order. More than sixteen taken maxima set the seed
overflow flag. Ranking by the 3x3 sum rather than by the seed bin keeps the most
energetic clusters when a crossing has more than sixteen: the seed bin alone
holds between a fifth and three quarters of a shower, depending on where it
hits the bin.

A seed carries its bin (r, c), its full seed-bin energy ``H_s = H(r, c)`` and
its sum ``S``.

Because the threshold is compared after the shift, a ``T_seed`` of 32,768 or more
stops all seeding. Each crossing is seeded with one value of ``T_seed``, the one
the register holds when row pair 0 reaches the maxima (clock 44 of the latency
table, clock 8 of core crossing ``n + 6``), and the sweep keeps it to row pair 8.

**Ranking structure.** The maxima of a row pair are ranked among themselves
as they leave the sweep (fifteen comparisons, the lower place first on equal
sums) and kept as a run of up to six. Runs of row pairs 1 to 8 exist, because
row pair 0 lies outside every tile. Once row pair 8 is in, a tournament merges
the eight runs and gives one seed per clock: runs 1 to 4 and runs 5 to 8 each
feed a two-entry queue through a two-level tree, and a final comparison of the
two queue heads ranks the seed. Every comparison lets the lower row pair win
on equal sums, so the seeds leave in the order given above. Sixteen seeds take
sixteen clocks, so crossings alternate between two engines, engine 0 first
after a reset, and each engine has its own runs, queues, payload store and
bank of sixteen seeds.

.. table:: Schedule of a crossing in its engine, clocks after the histogram's first_in
   :widths: 22 78

   ==========  ==============================================================
   clock       step
   ==========  ==============================================================
   22 + p      row pair p is ranked, its run and payload are written
   31          engine start: heads take rank 0, queues empty, count clears
   33 + k      seed k is ranked and reads its column and seed-bin energy
   49          bank full, registered select to the output
   50          ``first_out`` with all sixteen seeds
   ==========  ==============================================================

The payload store of an engine is six distributed RAMs (one per place in the
row pair) of 16 words, row pairs 1 to 8 of two crossings, so an engine reads
one crossing while its next one is written. The queues empty when the engine
starts and the tree halves stop after the fifteenth seed, so no entry of one
crossing reaches the engine's next. The same engine's next crossing writes its
first run at the end of clock 47, the last clock of the halves, and a check in
the histogram testbench fails on a run write while the halves can still pop.


Cluster slots and merge
-----------------------

After seeding, the crossing's 96 kept cell records are replayed from a delay
buffer, one per lane per clock, in sort order, for 12 clocks. Seed ``k`` of the
ranking owns slot ``k``; slots without a seed stay empty.

**Claims.** Slot ``k`` claims a record with ``E > 0`` whose bin (r, c) lies in
the 3x3 window of its seed: ``|r - r_k| <= 1`` and ``|c - c_k| <= 1``. Seeds are
never neighbours, so a record is claimed by at most four slots.

**Sharing.** For a record claimed by the set K of slots, let
``W`` = sum of ``H_s`` over K (at most 20 bits). If K has one slot, its share is
``E``. Otherwise the merge computes, with ``p`` the position of the most
significant bit of W (1 to 19):

* ``Wn = (W << (19 - p)) >> 10`` (10 bits, 512 to 1023),
* ``R = RECIP[Wn - 512]`` from the 512-entry table ``RECIP[i] = floor(2^26 / (512 + i))``
  (18 bits),
* ``F = (E * R) >> 17`` (18 bits),

and slot ``k`` in K takes the share ``(F * H_s,k) >> p``. The merge forms ``F``
with one multiplier per lane. Because ``Wn`` truncates ``W``, the reciprocal can
be high by up to 1/512, so the shares of one record add up to at most
``E (1 + 2^-9)`` (for example ``E`` = 262,143 with seed-bin energies 1,024 and
1,023 gives 131,199 + 131,070). The accumulator widths below allow for it.

**Accumulation.** Each slot adds, for every claimed record, its share ``e`` to
``ES`` (24 bits), ``e * x`` to ``SX`` and ``e * y`` to ``SY`` (36 bits each).
None of these can overflow: a slot claims at most 12 records (see below).

**Position.** At the end of the crossing, with ``q`` the position of the most
significant bit of ``ES`` (if ``ES`` > 0):

* ``En = (ES << (23 - q)) >> 14`` (10 bits), ``R = RECIP[En - 512]``,
* for each of ``SX`` and ``SY``: ``A' = A >> (q - 5)`` if ``q >= 5``, else ``A << (5 - q)``,
* ``x = min(4095, (SX' * R) >> 22)`` and ``y = min(4095, (SY' * R) >> 22)``.

The reciprocal keeps 10 significant bits, so a position can read up to 0.2 %
high (4 fine units at the right edge of the grid), well inside a bin.

A slot with ``ES = 0`` (possible only when every share rounds to zero) reports
its seed bin centre (``x = 64 c + 32``, ``y = 64 r + 32``) and zero energy. The
division is done once per crossing for every slot by a shared finalizer with a
dual-port reciprocal table and four multipliers, which serves the sixteen slots
in eight clocks.

**Slot rate.** The worst 3x3 window of the default geometry holds 12 cells of
the partition (computed by the model over every window), so a slot never has
more than 12 claims per crossing and processes one claim per clock. Claims can
arrive several in one clock, so each slot has a queue. The lanes are grouped
into three ports, {2, 4, 7}, {1, 6} and {0, 3, 5}, computed at build time from
the tile origins so that no 3x3 window reaches two lanes of one port. A slot
therefore takes at most three claims per clock. Its queue keeps one row of
three 47-bit claims per replay clock with a claim, in 16 rows of distributed
RAM with an asynchronous read. Each slot processes the claims of crossing ``n``
inside a fixed 12-clock window that opens 8 clocks after the first offer, and
slot ``k``'s window opens ``k mod 8`` clocks after slot 0's, so that the
finalizer can take the sums of two slots per clock. The 8 clocks are the
smallest delay at which twelve claims offered three per clock in the last beats
still finish inside the window. The next crossing's claims queue behind, and
since every crossing brings at most 12 clocks of work, the delay does not grow.
A slot therefore needs three products per claim (share, e·x, e·y). It uses four
multipliers, 64 in all, because the right shift of the share runs through one
of them. A claimant's ``H_s`` is below 2^(p+1), so ``(F * H_s) >> p`` equals
``(F * (H_s << (17 - p))) >> 17``, and a multiplier with a one-hot operand
forms ``H_s << (17 - p)`` in place of a 19-bit shifter of about 130 LUTs. Only
p of 18 and 19 leave a shift of one or two bits. The finalizer uses four more
multipliers. A geometry table whose worst window exceeds 12 cells, or that lets
a window reach two lanes of one port, is not supported.

**Queue depth.** We count clocks from the first clock in which a row of the
crossing can be read. No row of a crossing can leave before its window opens,
so at the opening a queue holds at most the 12 rows of its own crossing and the
rows of the next crossing that can already be read. Slots 7 and 15 open last,
15 clocks in, and the next crossing's rows can be read from clock 12, so they
hold at most 4 of those. From then on each window clock takes one claim, and a
crossing with fewer than 12 claims leaves as many clocks idle, so the rows
still queued from the open crossing never exceed 12 minus the clocks elapsed.
The next crossing adds at most one row per clock, so a queue never holds more
than 16 rows, which is its depth. A row is written into a full queue only in
the clock its head row leaves. The unit testbench flags any offer that finds no
room, and its worst-window crossings fill all 16 rows of slot 7 or 15.

The lane outputs reach the slots through four registered copies, one for every
group of four slots, so no lane output drives more than four slots. The unit's
latency is 46 clocks: the copies and the multiplier that scales ``H_s`` add a
clock each, and the asynchronous queue read saves one against a registered
read.

A share can reach 262,655 (``E (1 + 2^-9)``), which is 19 bits, so ``e·x`` and
``e·y`` add the top bit back as ``x << 18`` beside the 18 x 12-bit product.

**Cluster.** A slot's cluster is (``ES`` saturated to 18 bits, x, y, seed row,
seed column, the number of claimed records saturated at 15, and a flag set if
any of its records was shared).


Output slot buffer
------------------

The core writes each crossing's 17 words into a block RAM of 512 entries of
128 bits (four block RAMs), written in the core clock and read in the tx
clock. It holds 32 slots of 16 entries, and crossing ``n`` goes to slot
``n mod 32``. Entry ``e`` of a slot holds words ``2e`` (bits [127:64]) and
``2e + 1`` (bits [63:0]) for ``e`` from 0 to 7, and entry 8 holds word 16 in
bits [127:64] and the tag in bits [46:0], with the written flag in bit 47. Two
words per entry let the core write a crossing in 9 clocks of its 12. The core
writes the tag entry last.

The tx domain checks the tag entry of slot ``n mod 32`` two clocks after the
frame start phase of its local crossing ``n + 19``, and sends the frame from the
frame start phase of crossing ``n + 20``. The buffer's read data pass through
a register behind the block RAM, whose clock-to-out alone takes half of the tx
clock on grade 7, so a read returns two clocks after its address. The framer
therefore reads entry 0 three clocks before that frame start and every other
entry three clocks before its first bit is sent, so the framer holds one entry
and the last 40 bits of the previous one instead of the whole frame. The frame
start phase is a build constant of the framer, chosen so that the first bit
leaves about 200 ns after phase 0 (see `Latency`_).


Output frame
------------

A crossing's output is one header word and sixteen cluster words of 64 bits.
Cluster word ``k`` carries slot ``k``, and words of empty slots are all zero.

.. table:: Header word
   :widths: 18 22 60

   ========  ==============  ====================================================
   bits      field           meaning
   ========  ==============  ====================================================
   [63:48]   bx              crossing number of the clustered crossing
   [47:43]   count           number of clusters, 0 to 16
   [42]      overflow        more than sixteen maxima were taken
   [41]      cap             a row pair had more than six maxima
   [40:33]   valid           module valid mask, bit m for module m
   [32]      not delivered   the core did not deliver this crossing; count,
                             flags and mask are zero and so are all cluster words
   [31]      version         table version the crossing was processed with
   [30:0]    reserved        sent as zero
   ========  ==============  ====================================================

.. table:: Cluster word
   :widths: 18 22 60

   ========  ==============  ====================================================
   bits      field           meaning
   ========  ==============  ====================================================
   [63]      valid           1 for a cluster
   [62:45]   energy          ``ES`` saturated at 262,143
   [44:33]   x               fine units
   [32:21]   y               fine units
   [20:16]   seed row        0 to 17
   [15:10]   seed column     0 to 35
   [9:6]     cells           claimed records, saturated at 15
   [5]       shared          a record of this cluster was shared
   [4:0]     reserved        zero
   ========  ==============  ====================================================

**Serial format.** The 17 words and 12 marker bits make 1100 bits
``g[0]`` to ``g[1099]``, sent on eleven pairs at 400 Mb/s in one crossing:

* ``g[0]`` to ``g[10]`` are the markers of pairs 0 to 10 and equal NOT ``bx[0]``,
  and ``g[11]`` equals ``bx[0]``, so the first bit of every pair toggles every
  crossing and pair 0 starts with the pair ``10`` or ``01``;
* word ``j`` (0 is the header) bit ``b`` is ``g[12 + 64 j + 63 - b]``, most
  significant bit first;
* pair ``q`` carries ``g[11 i + q]`` for ``i`` = 0 to 99, ``i`` = 0 first.

Each pair's word clock of 100 MHz carries four bits, so a frame is 25 words.
The forwarded clock pair carries the 200 MHz edge clock through an ODDRX2F with
a constant pattern, so its edges are aligned with the data bit edges: a rising
edge starts every even bit ``i`` and a falling edge every odd one. Stage 2
centres its sampling with its own input delay.

**Not delivered.** The tx domain reads crossing ``n``'s words from the output
slot buffer. If the slot's tag is not ``n`` (the core was in reset, lost its
clock or fell behind), it sends a header with the tx domain's own ``bx`` for
``n``, the not-delivered flag and zeros elsewhere, with correct markers, and
counts the event.


Latency
-------

The latency is measured from the first bit of crossing ``n``'s input frame at
the input pins (the earliest of its three pairs) to the first bit of its output
frame at the output pins (``g[0]``..``g[10]``, which leave together). It is 20
crossings: the output frame of crossing ``n`` leaves at a fixed time ``D`` after
the reference phase-0 edge of crossing ``n + 20``, and with an arrival between
0 and 150 ns after phase 0 of ``n``, the measured time lies between
``20 x 250 + D - 150`` ns and ``20 x 250 + D`` ns. We fix ``D`` between 160 and
240 ns, so the latency counted in whole crossings,
``floor((t_out - t_in) / 250 ns)``, is exactly 20 for every arrival in the window.
The testbench measures ``t_out - t_in`` on every crossing and fails outside that
range.

.. table:: Latency of crossing n, in crossings after its phase-0 edge
   :widths: 34 16 50

   =================================  ==========  =========================================
   stage                              clocks      ends
   =================================  ==========  =========================================
   arrival, receive, slot write       (3 cr.)     written before core crossing n + 3
   slot read, decode, sort, stitch    29          first record at clock 29 of n + 3
   histogram and seeding              50          seeds at clock 79
   slots, merge, finalizer            46          clusters at clock 125
   output slot write                  9           done at clock 134, crossing n + 14
   padding in the output slot         (4 cr.)     tx checks the slot tag in tx crossing n + 19
   framer and gearing                 (1 cr.)     first bit leaves at n + 20 and D
   **total**                          **20 cr.**
   =================================  ==========  =========================================

Core clocks count from the start of core crossing ``n + 3`` (12 clocks per
crossing). Each unit's latency is a fixed build constant, so the schedule never
depends on data.

The core's own pipeline takes 135 clocks, about 11 crossings, and the output
slot buffer pads the rest. Later stages (grade-7 pipelining, the energy sum) are
absorbed in the padding, and the output does not move. Inside the core, the
slot reader's register on the slot word (one clock) is such a stage. The receivers write one rx clock later, which the
input slot margin takes (see `Input slot buffers`_), and the framer reads the
output slot buffer one tx clock earlier to make up for its read register, so the
frame leaves at the same ``D``.

**Crossings lost to a core reset.** Crossing ``n`` is in the core from clock 0
of core crossing ``n + 3``, when its slots are read, to clock 134, when its
last output word is written. At the start of core crossing ``k`` the twelve
crossings ``k - 14`` to ``k - 3`` are in flight. A core reset of ``L`` clocks
from that start drops them and the crossings that would start during it,
``12 + floor((L - 1) / 12)`` in all (13 for 13 to 24 clocks), and then those
that start before the core reloads its tag at the next strobe. The oldest
crossing lost is ``k - 14`` for a reset in clocks 0 to 2 of core crossing
``k``, and ``k - 13`` later in it, so the top-level testbench accepts
not-delivered frames from crossing ``k - 14`` on for a core reset requested in
crossing ``k``.


Clocks and resets
-----------------

The clock plan and the PLL settings are in ``doc/pins.rst``. Each domain has its
own reset, asserted asynchronously and released synchronously in its own clock,
held while its PLL is unlocked or its gearing is not ready, and requested alone
by a register or by the testbench.

.. table:: What a reset of one domain alone does
   :widths: 12 44 44

   ========  ============================================  =============================================
   domain    during the reset                              after it
   ========  ============================================  =============================================
   ref       phase, tag and bx keep running (only the      the decoder finds its word alignment again
             power-on reset clears them); the command      (16 words); commands during that time are
             decoder and its registers are cleared; the    lost and counted once it locks; no crossing
             strobe keeps toggling                         phase moves
   rx left   the side's modules (0 to 3 or 4 to 7) write   each domain reloads tag and bx at the next
   or right  nothing; their slots age and the core         strobe, then the pairs retrain from scratch;
             zeroes and counts them; link counters keep    each module writes again once in lock
             their values (their RAM has no reset)
   core      no slot is read; the output slot buffer is    the core reloads tag and bx at the next
             not written, so tx sends not-delivered        strobe and starts with crossing ``t - 3``'s
             frames; the table versions are kept           slots; the first crossings it delivers are
                                                           complete
   tx        the request runs the gearing start-up         tx reloads at the next strobe and sends from
             again, which resets the domain and the        the frame start after it is synced, at
             output gearing together two or three          exactly the ``D`` it had before; the
             reference cycles later; the data pairs and    sequencer starts the edge clock on even
             the forwarded clock then stop, cutting off    reference cycles only, counted from
             a frame in flight, and about 0.8 µs after     configuration, so the word clock comes back
             the request ends the clock runs again with    on the same edges; frames of the crossings
             zero data                                     it missed never leave
   host      a packet in flight gets no answer; a          the bridge waits for a new packet
             register transfer that had already reached
             its target may still be carried out there,
             so the host reads back after a host reset;
             traffic is not touched
   ========  ============================================  =============================================

No port accepts a transfer while the logic behind it is in reset: the register
bus answers an error for a target in reset, a slot buffer is neither written nor
read, and the output pins send zeros. Inside the core a unit's result is valid
only in the clock of its ``first_out`` strobe. Result registers without a reset
can still change on the reset edge and show a dropped crossing until the next
strobe, so every reader (the next unit, a spy) takes them in that clock only.

**Gearing start-up.** For each edge clock (rx left, rx right, tx) a sequencer
on the reference clock keeps the gearing reset asserted, stops the edge clock
with ECLKSYNCB, resets and releases CLKDIVF and releases the gearing cells while
the edge clock is stopped, then restarts it. Every IDDRX2F and ODDRX2F on that
edge clock therefore starts its four-bit cycle on the same edge, and CLKDIVF
starts in a known phase against them. The sequence runs after every PLL lock and
after a reset of the domain.


Clock-domain crossings
----------------------

.. table:: Every crossing between clock domains
   :widths: 22 14 34 30

   ==========================  ==========  ===================================  ==============================
   crossing                    from, to    synchronizer                         bound on the routed delay
   ==========================  ==========  ===================================  ==============================
   crossing strobe             ref, all    toggle, 2 flip-flops, edge detect    under 1 destination period
   tag and bx                  ref, all    held 10 ref clocks, sampled 1 clock  under 2 destination periods
                                           after the synchronized strobe        minus 1 ns
   input slot buffers          rx, core    block RAM, tag compare, read 3       written 2 crossings before
                                           crossings after the write            read; no path timed
   output slot buffer          core, tx    block RAM, tag compare               written 10 crossings before
                                                                                read; no path timed
   fast commands               ref, all    as the strobe, one command per       as the strobe
                                           crossing, held 10 ref clocks
   gearing ready, resets       ref, rx,    2 flip-flops (release only)          none (asynchronous assert)
                               tx
   PLL lock, domain resets,    any, host   2 flip-flops per bit                 none (status)
   gearing ready, link status
   register bus                host, all   four-phase handshake, 2 flip-flops   request and acknowledge under
                                           each way, lines and answer held by   1 destination period, lines and
                                           the handshake                        answer under 2
   target reset into the bus   all, host   flag set asynchronously, cleared     none (asynchronous set)
                                           by the master, 2 flip-flops
   reset requests              host, ref   toggle per domain, 2 flip-flops,     under 2 destination periods
                                           edge detect
   reference present           ref, host   reference divided by 2, 2            under 1 destination period
                                           flip-flops, gap count
   ref target reset            host, ref   asynchronous assert by reference     none (asynchronous assert)
                                           absent, released by 2 flip-flops
   spy buffers                 core, host  block RAM, frozen before read        written before the freeze
                                                                                flag is seen
   spy requests                host, core  level, 2 flip-flops, echoed back     under 1 destination period
   spy echoes, busy            core, host  2 flip-flops                         under 1 destination period
   spy status                  core, host  toggle, 2 flip-flops, edge detect;   toggle under 1 destination
                                           register set held a crossing,        period; register set under 2
                                           sampled 1 clock after the            destination periods minus
                                           synchronized toggle                  1 ns
   link counters, status       rx, host    through the register bus             as the register bus
   module enable               core, rx    2 flip-flops per bit (static level)  none (setting)
   ==========================  ==========  ===================================  ==============================

nextpnr has no max-delay constraint and ignores false paths, so
``tools/cdc_report.py`` reads the routed delay of every path between domains
from the JSON report of nextpnr (``--report`` with ``--detailed-timing-report``)
and checks it against these bounds. A domain is the clock net of the flip-flop
at each end of a path, named by the frequency that nextpnr constrains on that
net. The tool sorts the paths by the flop that ends them, using the register
names of ``tpg_crossing_timer``, ``tpg_clocks_reset``, ``tpg_clocks_edge`` and
``tpg_spy_host`` and the register bus modules, and prints the worst delay of
each class with its bound. The delay is
nextpnr's arrival at the endpoint, from the launching clock edge and without
clock insertion delay. A path between two domains that fits no class is an
unlisted crossing and fails the check (exit status 2). A report that lacks a
section, names a clock the image does not have or has an entry the tool cannot
parse fails as well (exit status 1).

The report names only one launch clock per net. Where a net is reached from two
clocks, as the command flags are (the strobe edge gates them in the destination
domain), the tool traces the net back through the routed netlist (``--write``)
and charges the endpoint's worst arrival to the crossing.

.. table:: What the crossing report checks
   :widths: 20 44 36

   ==================  ============================================  ==============================
   class               path ends at                                  bound
   ==================  ============================================  ==============================
   crossing strobe     ``strobe_meta`` of every crossing timer       1 destination period
   tag and bx          ``tag`` and ``bx`` of every crossing timer    2 destination periods minus
                                                                     1 ns
   fast commands       the five command flags of every crossing      1 destination period
                       timer
   domain resets       reset input of the three release flops of     none, listed only
                       every domain
   gearing start-up    gearing reset, divider reset and ECLKSYNCB    100 ns, one sequencer step
                       STOP, from the sequencers                     (``doc/pins.rst``)
   spy requests        ``armed_meta``, ``freeze_request_meta`` and   1 destination period
                       ``playback_request_meta`` of the spy control
   spy echoes, busy    ``freeze_ack_meta``, ``playback_ack_meta``    1 destination period
                       and ``playing_meta`` of the spy control
   spy status toggle   ``status_meta`` of the spy control            1 destination period
   spy status          ``status_sample`` of the spy control          2 destination periods minus
                                                                     1 ns
   bus request         ``request_meta`` of every register target     1 destination period
   bus lines           ``access_address``, ``access_write`` and      2 destination periods
                       ``access_data`` of every register target
   bus acknowledge     ``acknowledge_meta`` of the bus master        1 destination period
   bus answer          ``access_status`` and ``access_read_data``    2 destination periods
                       of the bus master
   bus reset flags     set input of the master's reset flags         none, listed only
   reset requests      ``toggle_meta`` of the reset stretcher        2 destination periods
   reference present   ``divided_sync`` of the host registers        1 destination period
   ref target reset    set input of the ref target's reset flops     none, listed only
   host status         the status synchronizers of the host          none, listed only
                       registers
   module enable       ``enable_meta`` of the rx register blocks     none, listed only
   slot buffers, spy   none                                          no register path may exist
   buffers
   ==================  ============================================  ==============================

The STOP path into the tx ECLKSYNCB is printed but not checked against the
cell's falling edge. nextpnr times it from the reference edge, but it has no
timing model for the sampling inside ECLKSYNCB and reports no clock insertion
delay, so the phase of the tx edge clock at that cell against the reference
flops is not known from its report.


Fast commands
-------------

Fast commands arrive on their own LVDS pair at 40 Mb/s, one 10-bit word per
crossing, most significant bit first. The sender launches bit 9 of a word at a
reference rising edge, and that edge, as seen at the reference pins, is phase 0
of a crossing once the word alignment is known. Bits [9:6] are the marker ``1010`` and
bits [5:0] the command code. The decoder samples the line once per reference
clock on the edge selected by a register (falling by default), finds the word
alignment as the position where the marker appears in 16 consecutive words, and
loses it after 4 consecutive words without the marker.

.. table:: Command codes
   :widths: 15 25 60

   ======  ===============  ========================================================
   code    command          action
   ======  ===============  ========================================================
   0x00    idle
   0x01    crossing zero    ``bx`` = 0 at the crossing that starts two crossings
                            after the one in which the word arrived (see
                            `Time base and crossing numbers`_). Crossing zeros
                            must come at least 200 crossings apart, because
                            closer ones can keep a module that retrains out of
                            lock
   0x02    resync           every domain reloads tag and bx at the next strobe
   0x03    link reset       every enabled module loses lock and retrains
   0x04    spy freeze       both spies freeze at the end of the current crossing
   0x05    spy playback     the input spy replays into the core from the next
                            crossing
   others  unknown          counted and ignored
   ======  ===============  ========================================================


Tables
------

The calibration table (per lane, 48 entries of 18 bits) and the geometry table
(per lane, 48 entries of 31 bits) each hold two versions. One version is active.
The host writes entries of the inactive version only and then commits.

A crossing takes the active version number when it enters decode and carries it
down the pipeline, so decode and stitching use the same version. The sweep
reads no table, because the partner sums are built in, so stitching is the last
reader. A commit makes the inactive version active for the next crossing that
enters decode.

The lanes read their tables every clock (decode 72 bits, stitching 31 bits), so
their block RAMs have no port left for reading. The table controller therefore
keeps its own copy of both versions of both tables (three block RAMs) and
writes the lanes from it. After a commit, the old version is still in use until
the last crossing that took it has left stitching, and the controller waits 4
crossing starts for that (3 would do, with 2 clocks of margin). It then copies
the new active version into the inactive one of every lane and of its own copy,
one entry per clock, 384 clocks (32 crossings). Until the copy is complete the
tables are busy, for about 36 crossings after a commit: commits and table writes
are refused with an error response, and the ready bit of ``CORE_STATUS`` is
clear. A refused write changes nothing, so a write that was acknowledged is
never lost and never reaches a version in use. A core reset keeps both versions
and the active version number, and a copy in progress starts over.

After configuration the controller loads both versions of every lane from its
copy, which holds the default tables, in 770 clocks (64 crossings). The tables
are busy until then. No crossing enters the core before the load is complete,
and a core reset during the load starts it over.


Spy buffers
-----------

The input spy holds 128 crossings of the eight raw frames (360 bits each) with
their valid bits, in 21 block RAMs: 368,640 frame bits fill 20 block RAMs exactly,
and the 1,024 valid bits take one more. The output spy holds 128 output frames
(1,088 bits each) in 8 block RAMs. Both write every crossing while armed and
freeze at the end of the crossing in which a spy freeze command, a register
write or a link error asks for it. A link error freezes the spies only when an
enabled module goes from valid to invalid, so a stand with unconnected modules
still captures. The input spy can be loaded by block writes from the host and
played into the core in place of the slot buffers.

Both spies are true dual-port block RAMs, written and played in the core clock
and reached by the host through their second port in the host clock. The
register map and the window layout are in the interface document.

**Capture.** The input spy takes frame words 0 to 9 of every module as the core
reads them from the slot buffers, and the valid mask in the clock the slot
readers deliver it. The output spy takes entries 0 to 7 as the core writes them
to the output slot buffer, and word 16 from the core's output register. A
crossing of tag ``t`` goes to index ``t mod 128`` in both spies, so a crossing's
input frames and its output frame share an index, the output arriving 10
crossings later. The output spy decides once per frame, when entry 0 is written,
whether it takes the frame, and then takes all eight entries or none. A freeze,
an arm or a disarm that lands while a frame is written therefore leaves every
index with one whole frame, the new one or the one it held before. A core reset
is the exception: it stops the output slot writer in the middle of a frame, and
the index then keeps the entries written before the reset beside older ones.

**Input spy layout.** The core reads one 36-bit word of every module in each
clock, so the eight words of a clock must go to eight different block-RAM
pairs. Each module has a main bank of two block RAMs (1,024 words of 36 bits),
and every four modules share one more bank. Module ``4q + r`` keeps frame words
``2r`` and ``2r + 1`` in shared bank ``q``, and words 8 and 9 in the places they
leave free in its main bank. In the clock of word ``j`` only module ``4q + j/2``
uses shared bank ``q``, and every other module its own main bank.

.. table:: Input spy banks, index i
   :widths: 22 20 58

   ===============  ================  ==================================================
   bank             address           content
   ===============  ================  ==================================================
   main, module m   8i + p            frame word p, or word ``8 + p - 2r`` for p = 2r
                                      and 2r + 1 (``r = m mod 4``)
   shared, q        8i + 2r + b       frame word 2r + b of module 4q + r
   valid            i / 2             valid mask in byte ``i mod 2``, bit m for module m
   ===============  ================  ==================================================

The host window gives 32-bit slices of the frame, which do not line up with the
36-bit words. The host side therefore moves one 4-bit nibble per clock between
a bank word and the window word, and writes the bank word back for a block
write. An input window word is answered at most 18 host clocks after its
request for a read and 20 for a write, and an output window word 5.

**Freeze.** Freeze requests are gathered from one core crossing start to the
next, and the start that ends the crossing acts on them, so the crossing that
asked is the last one both spies capture. The cause is the lowest number among
the requests of that crossing. A link error is an enabled module that was valid
in the previous crossing read from the links and is invalid in this one. The
first crossing after a playback or a core reset is compared with nothing, so it
gives no link error. A
request while frozen or disarmed is ignored, and so is a request in a crossing
whose start found the spy frozen or disarmed, even when ``armed`` is set again
within that crossing. A request before the core's first crossing start after
configuration or a core reset is acted on at that start when the spy is armed
and not frozen then. The host answers a register request before the core sees
it, so a core reset keeps a register request and takes one that arrives while
the reset is asserted, and the first crossing start after the reset acts on it.
Command and link-error requests end with the reset. Setting ``armed`` again
clears the frozen flag, the cause and the requests made before it. A core reset
keeps the frozen flag and the contents, and only configuration clears the flag. An entry that no crossing or
block write has filled since configuration holds arbitrary words and valid bits.

**Playback.** A playback starts at the first crossing start after the command's
crossing or the register request, and plays indices ``newest + 1`` to
``newest`` once, one per crossing. The spy answers the slot readers' reads with
the stored words one clock after a slot buffer would, from a registered copy of
the read, and the slot reader takes them in place of its registered slot word,
so the reader sees the same words in the same clocks. The spy makes the tag words
itself: word 10 is the tag the reader expects, and word 11 its upper bits with
the written flag equal to the stored valid bit. The slot reader's own compare
then makes a module valid exactly when its stored valid bit is set and it is
enabled. During a playback the input spy does not capture and link errors are
not looked for, so a freeze during a playback leaves the newest index and its
crossing number at the last crossing captured before the playback. A core reset
ends a playback. A playback request that has not started yet, or a register
request that arrives while the core reset is asserted, starts at the first
crossing start after the reset. A playback command is dropped when the core
reset is asserted at the crossing start after its crossing.

**Status.** One clock after every crossing start the core copies the frozen
flag, the cause, the newest index and its crossing number into a register set
and flips a toggle. The host samples the set one clock after it sees the
toggle change through two flip-flops, so ``SPY_STATUS`` lags the core by at
most one crossing and four host clocks. The arm level and the freeze and
playback requests cross to the core through two flip-flops each, and the core
echoes each request back, so a request stays set until its echo arrives and a
host reset cannot make a false edge.


Resources
---------

.. table:: Resources per unit (LFE5U-85F: 83,640 LUTs, 208 block RAMs, 156 multipliers)
   :widths: 30 12 12 14 10 10 12

   ====================================  ===========  ==========  ============  =======  =======  ========
   unit                                  customer's   planned     image         block    multi-   note
                                         LUTs         LUTs        LUT cells     RAMs     pliers
   ====================================  ===========  ==========  ============  =======  =======  ========
   receivers, 24 pairs                   5,300        5,300       5,762         8                 (1)
   register bus, bridge, commands, spy   3,500        3,500       2,829         29                (4)
   table controller                                   200         203           3
   decode and calibration, 8             5,600        5,600       3,028         16       32
   slot readers, 8                                                2,674
   module sort, 8                        12,000       12,000      10,134
   seam stitching                        3,000        3,000       206           8
   histogram banks and seeding           6,000        12,000      17,670        72                (2)
   cluster slots, merge, finalizer       14,100       11,500      22,788        17       76       (3)
   output framer and slot buffer         1,400        1,400       1,557         4
   total                                 50,900       56,900      67,926        157      108
   ====================================  ===========  ==========  ============  =======  =======  ========

The image figures come from the whole-image netlist of ``flow/synth.sh`` (yosys
``synth_ecp5 -nowidelut``, ``make synth``) on the sources of commit 2e7d556,
counted by instance name with ``tools/unit_cells.py``: LUT4 cells, two per carry
cell (CCU2C) and six per distributed RAM (TRELLIS_DPR16X4, four RAM LUTs and the
write slice). The total includes 1,075 cells of clocking, crossing and core
control logic outside the units. Abc moves some logic across unit borders, so a
unit's figure is good to a few per cent. nextpnr packs this netlist to 73,148 of
83,640 LUT cells (87.5 %) and 49,850 flip-flops (59.6 %) (``make pack``, pack
only). Before the register bus and spies, the netlist of commit cae9dd9 packed
to 67,830 (81 %), and before the tournament ranking that of commit 0d359bc to
70,962 (85 %). The whole-image runs are recorded in ``runs/``.

(1) The receivers share one search engine per side, which took the cost per
pair from about 330 to about 65 LUTs; the aligners, with their tag selects, CRC
and header compares, make up most of the rest.

(2) The plan priced only the 3x3 comparisons. The sums, the cap compaction and
the ranking of sixteen were never counted, and at full width they took the unit
to 44,248. Coarse 12-bit seeding, a narrow ranking key with a candidate store,
and a block-RAM fill copy of each bank brought it to 29,591 out of context.
Three further steps took it to about 20,400: the sweep copy moved from
distributed RAM to block RAM (eight per bank, cleared by the read reset, about
4,970 cells for 64 block RAMs), only the leading bin of each 2x2 block keeps its
full energy, and the ranking list moves by shifts instead of a 13-way select per
place. The ranking merge (6,599 out of context) then gave way to two
tournament engines that take turns by crossing, which brought the unit to
18,012 out of context and the ranking to 4,032 (section Seeding, Ranking
structure, and ``runs/ooc_histogram_tournament.md``). The 282 edge comparators
(about 3,900 carry cells) are what is left of the maxima, close to the floor
of this structure.

(3) Each slot needs a queue that takes up to three 47-bit claims per clock,
which the plan did not count. Its data sit in distributed RAM (37 DPR16X4 per
slot), and every group of four slots has its own registered copy of the lane
outputs. Out of context the unit takes 22,746 LUT cells, 17 block RAMs and 76
multipliers. An earlier version kept the queue data in block RAM (four per
slot) for 20,274 LUT cells out of context. Block RAM sites sit in a few rows
across the die, so that version's sixteen slots were pulled apart, every lane
output had to reach all of them, and the unit did not route, alone or in the
whole image. A version that cleared the claimants' seed energies and the
unselected queue columns through the synchronous reset of registers saved
another 3,000 cells for 3,600 flip-flops, but its flip-flops, each group with
its own reset net, could not be legalised in the whole image by either placer,
so it was not kept (``runs/pnr_g8_area.md``).

.. table:: LUT cells of the cluster unit out of context, synthesized with its hierarchy kept
   :widths: 36 32 32

   ============================  ======================  ========================
   part                          queue in block RAM      queue in distributed RAM
   ============================  ======================  ========================
   slots, 16                     11,312 (707 each)       13,344 (834 each)
   merge lanes, 8                7,080 (885 each)        7,080 (885 each)
   finalizer                     1,464                   1,464
   seed copies, lane copies      459                     459
   record delay                  59                      59
   total                         20,374                  22,466
   ============================  ======================  ========================

In a slot, the queue RAM takes 222 of the 834 cells.

(4) The row counts the host FIFO and packet engine (``fifo``, ``packets``), the
register master (``master``), the domain register blocks with their targets
(``ref_registers``, ``rx[0].registers``, ``rx[1].registers``,
``core_registers``, ``tx_registers``), the host registers and the reset
stretcher, the timing block with the fast-command decoder (``timing``) and the
spies (``spy``). The core domain's twelve counters are plain registers and make
up most of ``core_registers`` (331 cells, 485 flip-flops). The select between
slot data and playback (one LUT per bit, about 288 cells) sits in the slot
readers and is counted with them. The host-local decode of the top
level is counted wherever abc placed its cells, so the split between units moves
by about 100 cells from one synthesis to the next. The receivers' row includes
about 250 cells of 32-bit link counters and pair settings for the registers and
the grade-7 pipelining of the aligners and the search (``runs/ooc_units.md``,
``runs/ooc_g7_paths.md``).


Deviations from the architecture
--------------------------------

.. table:: Where the specification departs from the architecture, and why
   :widths: 30 70

   ===============================  ================================================================
   topic                            decision and reason
   ===============================  ================================================================
   tile origins                     build parameters instead of per-lane registers, because a
                                    run-time origin needs a barrel shifter per bank on the sweep
                                    path for a placement the board never changes
   slot tags                        a 47-bit crossing tag that never restarts, instead of the
                                    crossing number, because the 16-bit number repeats every
                                    65,536 crossings and after every crossing zero, and a stale
                                    slot would then match
   pair mapping                     round-robin over the three pairs, so every pair carries low
                                    crossing-number bits and a quiet module cannot lock falsely
   table writes                     refused, not only commits, until the old version has drained
                                    and the refresh is done, because a write during the drain
                                    would reach a version still in use and then be overwritten
   master counter                   cleared by the power-on reset only, because a reset of the
                                    reference domain would otherwise lose the schedule that every
                                    other domain reloads from
   slot rate                        one claim per clock and 64 multipliers, because the worst
                                    window of the geometry is 12 cells
   position division                one shared finalizer instead of a reciprocal table per slot,
                                    because the division runs once per crossing
   histogram sweep copy             block RAM (64) instead of distributed RAM, because the 576
                                    DPR16X4 took about 3,500 LUT cells of slice space and the
                                    image did not route; the image then uses 157 of 208 block
                                    RAMs, the spies' 29 included
   tx PLL                           VCO at 600 MHz instead of 800 MHz for the same 200 MHz,
                                    because 800 MHz is the top of the VCO's specified range
   LVDS I/O type                    ``IO_TYPE=LVDS``, the ECP5 name of 2.5 V true LVDS, because
                                    the toolchain rejects ``LVDS25`` on inputs and outputs
   ===============================  ================================================================
