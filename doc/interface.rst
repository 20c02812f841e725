Partition image: interface
===========================

This document says what is seen at the image's ports and registers, fully
enough to verify the image from. Bit-level data formats are in the
specification (``doc/specification.rst``) and are referenced here by section.
Pins, I/O types and banks are in ``doc/pins.rst``.


Ports
-----

.. table:: Board ports
   :widths: 22 8 14 56

   ===================  =====  ===========  ===================================================
   port                 dir    I/O type     function
   ===================  =====  ===========  ===================================================
   ref_clk_p            in     LVDS25       40 MHz reference, one crossing per 10 cycles
   fast_cmd_p           in     LVDS25       fast commands, 40 Mb/s, one 10-bit word per crossing
   rx_data_p[23:0]      in     LVDS25       module frames, 480 Mb/s; index 3m + p is module m,
                                            pair p
   tx_data_p[10:0]      out    LVDS25       cluster frames, 400 Mb/s
   tx_clk_p             out    LVDS25       forwarded 200 MHz clock, edge aligned with the data
   usb_clk              in     LVCMOS33     60 MHz clock from the host bridge
   usb_data[7:0]        inout  LVCMOS33     bridge data
   usb_rxf_n            in     LVCMOS33     bridge has a byte for us (active low)
   usb_txe_n            in     LVCMOS33     bridge can take a byte (active low)
   usb_rd_n             out    LVCMOS33     read strobe (active low)
   usb_wr_n             out    LVCMOS33     write strobe (active low)
   usb_oe_n             out    LVCMOS33     bridge output enable (active low)
   usb_siwu_n           out    LVCMOS33     send immediate, held high (not used)
   ===================  =====  ===========  ===================================================

Only the P side of an LVDS pair appears in the netlist; the N pin is implied by
the I/O type.

**Data ports.** The input frames are described in the specification's Input
frame section, with the arrival window and the drift the receivers take. The
output frames are described in its Output frame section, and their timing in
its Latency section: the output frame of crossing ``n`` starts between 160 and
240 ns after the reference phase-0 edge of crossing ``n + 20``. The forwarded
clock runs whenever the tx domain is out of reset, and the data pairs send
zeros while it is in reset.

**Fast commands.** See the specification's Fast commands section. The line is
sampled once per reference cycle, on the falling edge unless ``FC_CONTROL``
selects the rising edge. The sender must hold each bit stable for at least 5 ns
around the selected edge at the pins (an assumed figure for the board).


Host bridge
-----------

The bridge is a 245-style synchronous FIFO on ``usb_clk``. A byte moves at a
rising edge of ``usb_clk`` where the bridge's flag (``usb_rxf_n`` or
``usb_txe_n``) and the image's strobe (``usb_rd_n`` or ``usb_wr_n``) are both
low. Inputs are captured on the falling edge of ``usb_clk`` and outputs are
launched on its rising edge, because the clock reaches the fabric through
general routing with 1 to 5 ns of insertion delay that no PLL removes. The
bridge's own figures (data valid 1 to 7.15 ns after its clock, 8 ns setup at its
inputs) are assumed, and the timing budget that uses them is in
``doc/pins.rst``.

To read, the image holds ``usb_oe_n`` low, and from one cycle later ``usb_rd_n``
is low in every cycle when ``usb_rxf_n`` was low at the last falling edge and
the image has room for one more byte. The image keeps the byte on the bus at
every rising edge where both were low, so a byte is neither lost nor read twice
when ``usb_rxf_n`` rises while ``usb_rd_n`` is low, and it can read a byte in
every cycle. To write, the image drives a byte onto ``usb_data`` one cycle
before it asserts ``usb_wr_n``, and asserts ``usb_wr_n`` in a cycle when
``usb_txe_n`` was low at the last falling edge. It holds the byte until an edge
where both were low, so a byte is sent again when ``usb_txe_n`` rises just after
a write. It writes at most one byte every two cycles (30 MB/s), because the data
leave from the fabric and need the second cycle (see ``doc/pins.rst``). The bus
turns around through one cycle in which neither side drives it (``usb_oe_n``
high and ``usb_data`` released). Writing has priority, and the image returns to
reading after three cycles with nothing to send.

**Packets.** The host sends packets of bytes and the image answers every packet
except a no-op. Addresses are 16-bit word addresses of 32-bit registers, and
multi-byte fields are sent most significant byte first.

.. table:: Host packets
   :widths: 12 18 36 34

   ======  ============  ====================================  ================================
   code    packet        host sends                            image answers
   ======  ============  ====================================  ================================
   0x00    no-op         0x00                                  nothing
   0x01    read          0x01, address (2)                     0x81, status, data (4)
   0x02    write         0x02, address (2), data (4)           0x82, status
   0x03    block read    0x03, address (2), count (2)          0x83, status, then ``count``
                                                               words of 4 bytes if status is 0
   0x04    block write   0x04, address (2), count (2), then    0x84, status
                         ``count`` words of 4 bytes
   ======  ============  ====================================  ================================

A block read or write takes 1 to 4,096 words from consecutive addresses, and is
allowed only when its first and last address lie in the same spy window. A block
with a count of 0 or above 4,096, or outside a window, is answered with status 4.
The words of such a block write are still received and dropped, so the host
sends ``count`` words in every block write whose count is not 0. A block write
stops writing at the first word that fails, drops the rest of its words, and
answers with that word's status. The status of a block read is that of its first
word, and the spy windows answer every read with status 0.

An unknown code is answered with 0xFF and status 0x05, and the image then drops
bytes until the line has been idle for 1 ms. A packet whose bytes stop arriving
for 1 ms is dropped and answered with 0xFE and status 0x06, and the words of a
block write received before that are written. The image counts the idle time as
clocks in which it waits for a byte and none arrives (60,000 ``usb_clk``
cycles). Every answer leaves before the next packet is taken.

.. table:: Status codes
   :widths: 10 30 60

   ======  ==================  ==================================================
   code    name                meaning
   ======  ==================  ==================================================
   0x00    ok                  carried out
   0x01    target reset        the target domain is in reset, has no clock, or
                               was reset during the transfer; nothing carried out
   0x02    target timeout      no answer from the target within 256 ``usb_clk``
                               cycles; nothing carried out
   0x03    refused             the target refused (table busy, spy in playback,
                               commit during drain or refresh)
   0x04    bad address         no register there, or a block outside a spy window
   0x05    unknown code        unknown packet code
   0x06    packet timeout      bytes stopped for 1 ms within a packet
   0x07    read only           write to a read-only register
   ======  ==================  ==================================================


Register map
------------

Every register is 32 bits. Fields not listed read as zero and ignore writes.
Counters are 32 bits, saturate at all ones, and are cleared by a write of any
value. A write to a read-only (R) register is answered with status 7 and changes
nothing. A write-only (W) register reads as zero with status 0. An address
inside a block with no register behind it is answered with status 4. Each block
lives in one clock domain, and an access to it is a register transfer into that
domain (see `Collisions and ordering`_).

A reset of a block's domain returns its registers to their reset values and
clears its counters. The rx link counters are the exception: they sit in
distributed RAM, are cleared once after configuration and keep their values
across an rx reset.

.. table:: Host domain (0x0000)
   :widths: 12 20 8 60

   =======  ==================  ======  ================================================
   address  name                access  fields
   =======  ==================  ======  ================================================
   0x0000   ID                  R       0x464A5450
   0x0001   BUILD               R       build number of the image
   0x0002   SCRATCH             RW      any value, reset 0
   0x0003   CLOCK_STATUS        R       [4:0] PLL locked (ref input present, rx left,
                                        rx right, core, tx); [12:8] domain in reset
                                        (ref, rx left, rx right, core, tx);
                                        [18:16] gearing ready (rx left, rx right, tx)
   0x0004   LINK_SUMMARY        R       [7:0] module in lock; [15:8] module valid in
                                        the last delivered crossing
   0x0005   RESET_REQUEST       W       a 1 resets that domain alone for 16 reference
                                        cycles ([0] ref, [1] rx left, [2] rx right,
                                        [3] core, [4] tx), and rx and tx then stay in
                                        reset through the gearing start-up (about
                                        0.8 µs)
   0x0006   BRIDGE_ERRORS       RW      counter of packets answered with status 5 or 6
   =======  ==================  ======  ================================================

The reference counts as present (``CLOCK_STATUS`` bit 0) after 256 ``usb_clk``
cycles with a reference edge at least every 8 cycles, and as absent after 8
cycles without one. While it is absent the reference domain counts as in reset
(``CLOCK_STATUS`` bit 8), its registers answer status 1, and a write to
``RESET_REQUEST`` is answered with status 0 and starts no reset, then or later,
because every request passes through the reference domain. Until the reference
has run 16 cycles after configuration, the host domain is held in the power-on
reset and the bridge reads nothing. The fields of ``CLOCK_STATUS`` and
``LINK_SUMMARY`` come through two flip-flops each, bit by bit, so a read while a
field changes can show some bits old and some new. ``RESET_REQUEST`` reads as
zero.

.. table:: Reference domain (0x0100)
   :widths: 12 20 8 60

   =======  ==================  ======  ================================================
   0x0100   TIMING_STATUS       R       [0] command word alignment found; [7:4]
                                        crossing phase (0 to 9) when the read is
                                        carried out
   0x0101   BX                  R       [15:0] crossing number of the current crossing
   0x0102   TAG_LOW             R       tag[31:0] of the current crossing
   0x0103   TAG_HIGH            R       [14:0] tag[46:32]
   0x0104   FC_UNKNOWN          RW      counter of unknown command codes
   0x0105   FC_CONTROL          RW      [0] sample on the rising edge (reset 0)
   0x0106   FC_ISSUE            W       [5:0] command code, acted on at the next
                                        crossing as if it had arrived on the line
                                        (crossing zero clears ``bx`` there and leaves
                                        the phase as it is)
   =======  ==================  ======  ================================================

``TAG_LOW`` and ``TAG_HIGH`` are separate reads, and a crossing can start
between them. A host that needs the whole tag reads ``TAG_HIGH``, ``TAG_LOW``
and ``TAG_HIGH`` again, and repeats while the two ``TAG_HIGH`` values differ.

.. table:: rx domains, modules 0 to 3 at 0x0200 + 16m, modules 4 to 7 at 0x0300 + 16(m - 4)
   :widths: 12 20 8 60

   =======  ==================  ======  ================================================
   +0       LINK_STATUS         R       [0] module in lock; [3:1] pair locked;
                                        [6:4] pair state of the last loss (reserved)
   +1       CRC_ERRORS          RW      counter
   +2       RETRAINS            RW      counter of losses of lock (an rx reset is
                                        not counted)
   +3       HEADER_MISMATCHES   RW      counter
   +4       FRAMES              RW      counter of frames written
   +5       LINK_CONTROL        W       [0] retrain now
   +6 .. 8  PAIR_SETTING        R       pair 0, 1, 2: [6:0] delay tap, [9:8] bit slip,
                                        [20:16] word phase of the pair's frame start
   =======  ==================  ======  ================================================

.. table:: Core domain (0x0400)
   :widths: 12 20 8 60

   =======  ==================  ======  ================================================
   0x0400   CORE_STATUS         R       [0] crossing counts loaded; [1] active table
                                        version; [2] tables ready
   0x0401   MODULE_ENABLE       RW      [7:0] module enabled (reset 0xFF)
   0x0402   SEED_THRESHOLD      RW      [17:0] seed threshold (reset 100)
   0x0403   TABLE_COMMIT        W       any value commits both tables
   0x0404   TABLE_REFUSED       RW      counter of refused table writes and commits
   0x0405   OVERFLOWS           RW      counter of crossings with the overflow flag
   0x0406   CAPS                RW      counter of crossings with the cap flag
   0x0407   DROPPED_CELLS       RW      counter of cells with an invalid geometry entry
   0x0410   SLOT_MISMATCHES     RW      eight counters, module m at 0x0410 + m
   =======  ==================  ======  ================================================

.. table:: tx domain (0x0500)
   :widths: 12 20 8 60

   =======  ==================  ======  ================================================
   0x0500   TX_STATUS           R       [0] crossing counts loaded
   0x0501   NOT_DELIVERED       RW      counter of frames sent as not delivered
   =======  ==================  ======  ================================================

.. table:: Spy control, host domain (0x0600)
   :widths: 12 20 8 60

   =======  ==================  ======  ================================================
   0x0600   SPY_CONTROL         RW      [0] armed (reset 1); [1] freeze request (write
                                        1, reads 0); [2] playback (write 1 to start,
                                        reads 1 until it ends)
   0x0601   SPY_STATUS          R       [0] frozen; [3:1] cause (1 command, 2 register,
                                        3 link error); [10:4] index of the newest
                                        crossing; [31:16] its crossing number
   =======  ==================  ======  ================================================

A crossing is stored at the index of its tag modulo 128 in both spies, so an
input crossing and its output frame share an index. The output is written 10
crossings after the input is read, so at a freeze the newest output frame is at
index ``newest - 10`` (modulo 128), and the ten indices after it still hold
frames 128 crossings older, which the header's bx tells apart. ``SPY_STATUS``
is refreshed once per core crossing, so it can lag the core by one crossing.

.. table:: Tables and spy windows
   :widths: 22 78

   =======================  =====================================================
   addresses                content
   =======================  =====================================================
   0x1000 + 64m + c         calibration entry of module m, cell c (0 to 47), 18
                            bits, inactive version; a higher c answers status 4
   0x1200 + 64m + c         geometry entry of module m, cell c (0 to 47), 31
                            bits, inactive version; a higher c answers status 4
   0x8000 + 128i + 16m + w  input spy, crossing index i (0 to 127), module m, word
                            w (0 to 11): ``f[32w + b]`` in bit b for w < 11, and
                            in word 11 ``f[352 + b]`` in bits [7:0] and the valid
                            bit in bit 31. The frame words of a module that is
                            invalid in that crossing are not specified. Words 12
                            to 15 read as zero, and a write to one is answered
                            with status 0 and changes nothing
   0xC000 + 64i + j         output spy, crossing index i (0 to 127), word j (0 to
                            33): output word ``j >> 1``, upper half for even j.
                            Words 34 to 63 read as zero. The window is read only
   =======================  =====================================================


Collisions and ordering
-----------------------

The bridge handles one packet at a time, in arrival order, so two host requests
never meet. The cases below are where a host request meets the image's own
activity or a reset.

.. table:: Outcomes where requests meet
   :widths: 30 70

   ===================================  ===============================================
   case                                 outcome
   ===================================  ===============================================
   table write, then read of the same   the read returns the written value (both go to
   entry                                the inactive version)
   table write while traffic runs       never seen by traffic until a commit
   commit                               the crossing that next enters decode uses the
                                        new version, every later crossing too, and
                                        every earlier crossing uses the old one to the
                                        end of its sweep
   ``SEED_THRESHOLD`` write while       each crossing is seeded with one value, the one
   traffic runs                         the register holds at clock 44 of the
                                        crossing's core schedule (clock 8 of core
                                        crossing ``n + 6``); a write carried out by
                                        then applies to that crossing, a later one
                                        from the next crossing
   table write, read or commit during   refused with status 3, nothing changes, and
   the drain and refresh after a        ``CORE_STATUS`` bit 2 reads 0 until the refresh
   commit (about 36 crossings), or      is complete; a refused read is not counted in
   during the load after configuration  ``TABLE_REFUSED``
   spy read while armed                 the order is free: the words may belong to a
                                        crossing written after the read began, so a
                                        host freezes first
   freeze while frozen                  ignored; clearing ``armed`` and setting it
                                        again starts a new capture
   freeze before the core's first       acted on at that crossing start when the spy is
   crossing start after configuration   armed and not frozen then; the spy freezes
   (during the table load) or a core    without capturing a crossing of its own, so the
   reset                                newest entry is the last one captured before.
                                        A register request that reaches the core while
                                        its reset is asserted is kept to that start
   freeze, arm or disarm while an       the frame being written is taken whole or not
   output frame is written              at all, as the spy stood at its entry 0
   freeze by command, register or link  the spy stops at the end of the crossing in
   error in the same crossing           which the first request came; the cause field
                                        names the lowest cause number among them
   block write to the input spy         refused with status 3 during playback, and
                                        carried out when frozen or disarmed; while
                                        the spy captures it is carried out too, and
                                        the capture overwrites it within 128 crossings
   write to the output spy              status 7, nothing written
   host-domain reset in a packet        the packet gets no answer; a register transfer
                                        that had already reached its target may still
                                        be carried out there, so the host reads back
   host-domain reset                    ``SPY_CONTROL`` returns to armed, so a spy
                                        that was disarmed starts a new capture, and
                                        an armed spy keeps its frozen state
   playback                             starts at the next crossing, plays the 128
                                        stored crossings once from the oldest (index
                                        ``newest + 1``), then the core takes the links
                                        again; the input spy neither captures nor
                                        sees link errors meanwhile, and the output spy
                                        captures as usual; a module plays as valid
                                        when its stored valid bit is set and it is
                                        enabled; a playback request during a playback
                                        is ignored, and a core reset ends a playback;
                                        a request not yet started, or a register
                                        request that reaches the core during its
                                        reset, starts at the first crossing start
                                        after the reset; a command whose following
                                        crossing start falls in the reset is dropped
   register access to a domain in       status 1, nothing carried out
   reset or without its clock
   reset of the target during a         status 1, and the transfer is never carried out
   transfer                             later
   access in the first cycle after a    either status 1 or carried out in full, never
   reset ends                           partly: the host sees the reset through two
                                        flip-flops, and the target accepts a transfer
                                        only once it is out of reset
   counter write during an increment    the counter reads 0 or 1 afterwards
   ===================================  ===============================================

**Register transfer.** A transfer into another domain uses a four-phase
handshake. The host side raises a request with address, data and direction held
stable; the target synchronizes the request, carries it out, and raises an
acknowledge with the read data; the host synchronizes the acknowledge, drops the
request and answers the host; the target drops the acknowledge. The rules below
were settled by model checking (``doc/protocols.rst``):

* The target's reset clears its copy of the request but holds its acknowledge
  and read data, so an acknowledge raised just before the reset still reaches
  the host.
* The host answers status 1 two of its clocks after its synchronized copy of
  the target's reset is asserted, and not at once, for the same reason.
* The 256-cycle timeout runs from the start of the access, including the wait
  for an earlier acknowledge to drop, so a target whose clock stops with its
  acknowledge raised cannot hang the bridge.
* A later access to a target waits until the acknowledge of the earlier one has
  dropped.
* The target's reset sets a flag in the host side asynchronously, so a reset of
  any length is seen and answered with status 1. The flag holds the request low
  until the access has been answered.
* A domain whose clock can stop (the reference domain, when the reference is
  absent) is held in reset while it has no clock.


Reset values and power-up
-------------------------

After configuration every register holds its reset value, every counter is
zero, the spies are armed, both table versions hold the default tables once
the load after configuration is complete (coefficients
that undo the gain map of the crossing generator, small thresholds and the
default geometry, in ``rtl/tables``), version 0 is active, and the seed
threshold is 100 LSB. The image sends not-delivered frames until the load after
configuration is complete (64 crossings) and the first crossing has passed
through the core, and the valid mask is zero for every module until its link is
in lock.
