========================
Pintlehook-HEQ interface
========================

Seen from outside, ``heq`` takes the ADC sample bus on its west edge and hands corrected bands to the
channelizer on its east edge, four samples in and four bands out every two core cycles. The AGC's
gain index and an AXI4-Lite slave for registers, taps and captured data come in on the north edge
with the clocks, the resets and the scan ports. The function itself, the clocks and the resets are
described in the design plan (doc/plan.rst). This document gives what a testbench sees at the
ports and registers.

Ports
=====

Each port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in the constraints. Input and
output delays count from the mean clock arrival at the registers.

.. table:: Ports of ``heq``

   =================  ====  =====  ============  ==========================================================
   port               dir   width  clock         budget and notes
   =================  ====  =====  ============  ==========================================================
   ``core_clk``       in    1                    889 ps
   ``axi_clk``        in    1                    1,778 ps, divide-by-two of ``core_clk``, rising edges
                                                 aligned with ``core_clk`` rising edges
   ``core_rst_n``     in    1      async         active low, at most 889 ps to its synchronizer
   ``axi_rst_n``      in    1      async         active low, at most 889 ps to its synchronizer
   ``adc_data``       in    48     core_clk      input delay 311 ps
   ``adc_valid``      in    1      core_clk      input delay 311 ps
   ``agc_gain``       in    5      core_clk      input delay 444 ps
   ``chan_data``      out   112    core_clk      output delay 356 ps
   ``chan_strobe``    out   1      core_clk      output delay 356 ps
   ``s_axi_*``        both  106    axi_clk       889 ps in and out, AXI4-Lite without PROT
   ``scan_en``        in    1                    0 in ``func``, 2.0 ns in ``shift``
   ``scan_in``        in    16                   2.0 ns in ``shift``, unused in the RTL
   ``scan_out``       out   16                   2.0 ns in ``shift``, tied low in the RTL
   =================  ====  =====  ============  ==========================================================


Speed grade 2 is the same block at 1.25 GHz (``core_clk`` 800 ps, ``axi_clk`` 1,600 ps). Its
ports, pin order, registers, cycles and latency are those of ECO 1's version 2 (ID version 2 with
the saturation flags), and only the budgets scale with the period:

.. table:: Budgets of speed grade 2

   ==============================  ==========================================
   port                            budget
   ==============================  ==========================================
   ``core_rst_n``, ``axi_rst_n``   at most 800 ps to the synchronizer
   ``adc_data``, ``adc_valid``     input delay 280 ps
   ``agc_gain``                    input delay 400 ps
   ``chan_data``, ``chan_strobe``  output delay 320 ps
   ``s_axi_*``                     800 ps in and out
   ``scan_*``                      as above, the shift clock stays at 200 MHz
   ==============================  ==========================================

The AXI4-Lite group is ``s_axi_awaddr[11:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``,
``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[11:0]``,
``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``. ``scan_en``
drives the SE pin of every clock gate. The scan chains are stitched by the flow.

Sample bus
==========

A beat is a cycle with ``adc_valid`` high. It carries four 12-bit two's complement samples, lane k
in ``adc_data[12k+11:12k]``, with lane 0 the oldest. Two beats make a frame of eight samples, beat 0
with samples 0 to 3 and beat 1 with samples 4 to 7. The first beat after a core reset is beat 0, and
from then on beats alternate whatever the gaps between them. There is no ready, so each beat outside
a core reset is taken.

For example the stream x0, x1, x2, ... arrives as ``adc_data`` = {x3, x2, x1, x0} in beat 0 and
{x7, x6, x5, x4} in beat 1 of the first frame.

Gain index
==========

``agc_gain`` is the front-end gain state, 0 to 31, and all 32 values are legal. It is registered once on
``core_clk``. When it differs from the gain of the bank held in the tap registers, that gain's bank
is loaded from the tap store and committed. The switch takes the eight reads of the load and the
wait for the FIR stage's frame boundary, and the frames in between still use the previous taps.

Corrected bands
===============

``chan_data`` carries band b in bits 28b+27:28b as {I[13:0], Q[13:0]}. ``chan_strobe`` is high for
one cycle per frame, the cycle in which ``chan_data`` presents that frame, so at full input rate it
is high every other cycle. Between strobes ``chan_data`` holds its value, except during a core
reset, when it may change from the first cycle. Each frame is presented a fixed delay after its
second beat, whatever the gaps before it (the latency is given in the plan), so the bands follow
the input in order, with none dropped or repeated.

AXI4-Lite
=========

The slave runs on ``axi_clk`` and handles one transaction at a time.

* A write waits until both ``awvalid`` and ``wvalid`` are high. ``awready`` and ``wready`` are then
  asserted together for one cycle.
* A read is accepted by asserting ``arready`` for one cycle.
* At each ``axi_clk`` edge at which the slave can accept, it takes a write if ``awvalid`` and
  ``wvalid`` are both high, and otherwise a read if ``arvalid`` is high.
* The number of cycles from valid to ready is not fixed.
* ``bvalid`` or ``rvalid`` rises after the core side has performed the access and stays high until
  ``bready`` or ``rready``. A new transaction is accepted only after that response has been taken.
* ``wstrb`` is ignored, so a write always writes all 32 bits. Address bits [1:0] are ignored.
* ``awready``, ``wready`` and ``arready`` stay low while ``axi_rst_n`` is in effect, and from when
  the AXI side sees a core reset until every delayed copy of it has ended (see `Clock crossing`_).
  ``bvalid`` and ``rvalid`` stay low during an AXI reset.

.. table:: Responses

   ==================================================  ========  ==========================
   access                                              response  effect
   ==================================================  ========  ==========================
   mapped register                                     OKAY (0)  as in the register map
   write to a read-only register                       OKAY      ignored
   read of a write-only register                       OKAY      reads 0
   unmapped address                                    SLVERR    none, reads 0
   CAP_CMD read (bit 0) while STATUS.frozen is 0       SLVERR    none
   CAP_CMD write with bit 0 clear                      OKAY      none
   transfer not performed before a core reset          SLVERR    none, reads 0
   ==================================================  ========  ==========================

Register map
============

Unused fields read 0. Offsets not listed are unmapped.

The block exists in two versions, told apart by the version field of ID. Version 1 is the base
design. Version 2 is ECO 1, which adds the sticky saturation flags (STATUS.sat and the clear bits
of COMMAND, see `Saturation flags`_). In version 1 the ID register reads 0x4845_5110 + TAPS, STATUS
bits 27:24 read 0 and COMMAND bits 5:2 are ignored. Everything else is the same in both. With
TAPS = 2 the ID register reads 0x4845_5112 in version 1 and 0x4845_5122 in version 2.

.. table:: Registers

   ===============  =============  ======  ==============  ===================================================
   offset           name           access  reset           fields
   ===============  =============  ======  ==============  ===================================================
   0x000            ID             RO      0x4845_5120     [31:8] 0x484551, [7:4] version, [3:0] TAPS
                                           + TAPS
   0x004            CTRL           RW      0               [0] lms_enable, [1] freeze, [11:8] step s
   0x008            STATUS         RO      see below       see below
   0x00C            COMMAND        WO                      [0] reload, [1] pass, [5:2] clear sat[3:0]
                                                           (version 2)
   0x010            PASS_COUNT     RO      0               [15:0] completed passes, [31:16] discarded passes
   0x020            TAP_ADDR       RW      0               [7:3] gain, [2:0] branch br
   0x024            TAP_CMD        WO                      [0] write, [1] read
   0x030 to 0x03C   TAP_DATA0..3   RW      0               TAP_DATAi is word bits 32i+31:32i
   0x040            CAP_ADDR       RW      0               [7:0] word index, [9:8] band
   0x044            CAP_CMD        WO                      [0] read
   0x048            CAP_DATA0      RO      0               capture word bits 31:0
   0x04C            CAP_DATA1      RO      0               capture word bits 63:32
   0x100 to 0x13C   BIN0..15       RW      0               [31] valid, [10:8] branch br, [7:0] bin m
   ===============  =============  ======  ==============  ===================================================

All registers are in the core domain, so only a core reset clears them.

.. table:: STATUS

   =====  ===========  =========================================================================
   bits   field        meaning
   =====  ===========  =========================================================================
   0      bank_valid   a bank is held in the tap registers and committed; 0 from the cycle after
                       a load begins, and from the end of a write-back, until the commit that
                       follows
   1      frozen       freeze is requested and no pass is running
   2      pass_active  an LMS pass is running, until its commit or discard
   3      stale        the held bank was written over AXI since its load
   4      load_active  a bank load is pending or running
   12:8   held_gain    gain of the last bank load begun; the tap registers hold and use that bank
                       when bank_valid is 1
   20:16  agc_reg      ``agc_gain`` as registered
   27:24  sat          version 2: bit 24 + b is the saturation flag of band b
   =====  ===========  =========================================================================

STATUS has no reset value of its own. After a core reset the bank of the current gain is loaded at
once, so STATUS shows bank_valid 0, and load_active 1 until that load completes. Once that bank g is
committed it reads bank_valid 1 and held_gain and agc_reg equal to g, with every other bit 0, sat
included.

CTRL
   lms_enable starts the pass timer. Counted from the handshake of the CTRL write that sets it (see
   Clock crossing), lms_enable is 1 from cycle 1, which is count 0 of the timer in the plan. Passes
   then fall due in cycles 16,384, 32,768 and so on, and a pass due in cycle D that can start begins
   on edge D + 1. A CTRL write that leaves lms_enable at 1 does not restart the timer. freeze asks
   for freeze, which takes effect when no pass is running. STATUS.frozen is 1 in cycle c when freeze
   was 1 in cycle c - 1 and no pass runs in cycle c, so a freeze performed on edge D - 1 or earlier
   stops a pass due in cycle D, and one performed on edge D does not. step is the LMS step exponent
   s (0 to 15), latched when a pass starts.

COMMAND
   Each bit is a one-cycle pulse. reload loads the bank of the current gain again. pass asks for an
   LMS pass, which starts only under the conditions given in the plan and is otherwise skipped. A
   pass asked for by COMMAND.pass that can start begins on edge 2 of the handshake. With both bits
   set the reload is taken and the pass is skipped, because a pass never starts while a load is
   pending. In version 2, bit 2 + b clears the saturation flag of band b (bit 5 clears sat[3]). The
   clear bits act alone or together and do not affect reload and pass.

PASS_COUNT
   Both counters wrap. A skipped pass is not counted anywhere.

TAP_CMD
   write stores TAP_DATA0..3 into the tap store word TAP_ADDR. read copies that word into
   TAP_DATA0..3. With both bits set only the write is done. The response comes after the store
   access, which waits while an LMS write-back or a bank load is running. A load that would begin or
   restart gives way to it (see `Tap store`_), so the access waits at most for one running write-back
   and the rest of one bank load, whatever ``agc_gain`` does. With the port free, a write is
   performed in cycle 2 counted from the TAP_CMD handshake, and the store word changes on edge 3.
   With the port free, a read is done in cycle 4 counted from the handshake. The core raises its
   response on the edge that writes the store word, or that loads TAP_DATA0..3 for a read, and
   BVALID rises on the first ``axi_clk`` edge after it. With the port free, a write handshaken on
   edge 0 has BVALID on edge 4.

CAP_CMD
   read copies word CAP_ADDR.index of the capture buffer of band CAP_ADDR.band into CAP_DATA0 and
   CAP_DATA1. It is allowed only while STATUS.frozen is 1 and is answered SLVERR with no effect
   otherwise. A read is done in cycle 4 counted from the handshake.

BIN0..15
   The LMS bin list. Entry i is used only when its valid bit is set, in the order of i. The first
   listed entry begins on the edge that starts the cycle in which ``chan_strobe`` presents the last
   captured frame, and each further listed entry 512 cycles after the one before. An entry's BIN
   register, and the valid bits that choose it, are read two cycles before it begins.

The layout of a tap store word and of a capture word is given in the plan. As an example, software
writes new taps for gain 5 into the active bank and makes them take effect like this:

1. For br = 0 to 7, write TAP_DATA0 to TAP_DATA3, then TAP_ADDR = 5 x 8 + br, then TAP_CMD = 1.
2. Write COMMAND = 1 (reload) and wait for STATUS.bank_valid = 1.

A capture is read by setting CTRL.freeze, waiting for STATUS.frozen = 1, then for each word writing
CAP_ADDR and CAP_CMD = 1 and reading CAP_DATA0 and CAP_DATA1.

Saturation flags
----------------

In version 2 each band has a sticky flag, sat[b] in STATUS bit 24 + b. The flag is set when
``chan_strobe`` presents a frame in which the combiner clamped band b's I or Q value, that is, when
the rounded value rnd(D, 4) of the plan's combiner left the 14-bit range. An output of exactly 8191
or -8192 that needed no clamp does not set it. The flag then stays set until software clears it or
a core reset. The flags are registers of the free-running ``core_clk``, so a clear or a core reset
acts whether or not frames flow.

A flag rises on the ``core_clk`` edge that raises ``chan_strobe`` for the clamped frame, so STATUS
shows it from the strobe cycle on. A STATUS read performed on edge 1 of its handshake returns the
flags of cycle 0 and therefore includes every frame presented up to cycle 0. A COMMAND write with bit
2 + b set clears flag b on edge 1 of its handshake, so the flag reads 0 from cycle 1. The flags of
the other bands are left as they are, so software clears only the flags it has read, and a clamp of
another band between the read and the write is kept. A clamp of band b presented in cycle 0 or
earlier is cleared with the flag.

When a clear of flag b and a clamped frame of band b meet on edge 1, the frame wins and the flag
reads 1 from cycle 1, so no clip is lost. For example, software reads sat = 0b0001, writes
COMMAND = 0x04 with its handshake on edge h, and a frame with band 0 clamped is presented in cycle
h + 1. sat[0] then still reads 1. Had that frame been presented in cycle h, sat[0] would read 0.

A core reset clears the flags. They read 0 from cycle 2 after the fall of ``core_rst_n``, the
cycle in which core_reset rises and ``chan_strobe`` is forced low, and stay 0 until a clamped frame
is presented after the reset. Of the STATUS reads that are still performed at the start of a reset
(see `Clock crossing`_), one accepted on edge 1 shows the flags as before the reset, and one
accepted on edges 2 to 4 reads them as 0. An AXI reset alone keeps the flags.

Note that with TAPS = 2 the combiner cannot clamp. The band samples stay within 7,612 and each
branch output within 4,064, so abs(D) is at most 16 x 7,612 + 2 x 4,064 = 129,920 and the
corrected values stay within 8,120. The flags therefore stay 0 for every input at the ports. The
same bound exceeds 8,191 only at TAPS = 3 or 4.

Clock crossing
==============

A transfer crosses from ``axi_clk`` to ``core_clk`` by a four-phase level handshake. The AXI side
raises a request with the address, direction and write data held. The core performs the access and
raises its response with the error flag and read data. The AXI side sees the response, drops the
request and presents the AXI response, and the core drops its response when the request falls. A new
request is raised only while the response is low. Each side holds the handshake idle while the other
side's synchronized reset is active, and the AXI side looks at the response before it looks at the
reset of the core's response register.

Counts of core cycles start at an edge that a testbench can see at the ports, usually the ``axi_clk``
edge on which a handshake completes. That edge is edge 0, the ``core_clk`` rising edges after it are
edges 1, 2 and so on, and cycle n is the core cycle that begins at edge n. With no wait on the core
side, a register access is performed on edge 1 counted from its handshake (AW and W for a write, AR
for a read), so a register written there holds its new value from cycle 1.

The divider may restart in the other phase while ``axi_rst_n`` is low. ``axi_clk`` then has one period
of three core cycles, and the core side runs on undisturbed, the pass timer included.

Edges after a fall of ``core_rst_n`` are ``core_clk`` rising edges, and edge 1 is the first one that
samples ``core_rst_n`` low. core_reset rises on edge 2. The AXI side stops raising its ready outputs
when it sees core_reset, but they are registered, so a handshake can still complete on edge 4 at the
latest. These are two edges of synchronizer and up to two of the registered ready. With ``axi_clk``
rising on edges 2 and 4 the last handshake is on edge 4, and with ``axi_clk`` rising on edges 1 and 3
it is on edge 3.

The core performs every transfer accepted up to edge 4 as it would without a reset, so the logic
behind these transfers stays out of reset until they are done. It is reset by copies of core_reset
delayed by a fixed number of cycles, each as long as core_reset itself, while the data path takes
core_reset directly. The table gives the first edge at which each copy acts.

.. table:: Delayed core resets

   =====  ================  ==========================================================================
   delay  first reset edge  logic
   =====  ================  ==========================================================================
   2      5                 the bank loader, the LMS engine and the tap registers, which are the
                            sources of STATUS and PASS_COUNT
   7      10                tap store requests, capture buffer reads and the register block's own
                            registers (CTRL, TAP_ADDR, TAP_DATA0..3, CAP_ADDR, CAP_DATA0..1, BIN0..15)
   8      11                the register block's response register
   =====  ================  ==========================================================================

While core_reset is high and the first of these copies has not yet acted (cycles 2 to 4), no bank
load, LMS pass or write-back begins, and one already running goes on. The saturation flags are
cleared by core_reset itself (see `Saturation flags`_). A CAP_CMD accepted on edge 4 therefore
still finds STATUS.frozen as before the reset. The last
transfer that can be accepted, with its handshake on edge 4, is done by cycle 8 (a TAP_CMD or CAP_CMD
read) and answered before the response register clears on edge 11.

The AXI side keeps its ready outputs low from the edge at which it sees core_reset until it sees
every delayed copy ended, so no handshake completes after edge 4 until edge 13 after
``core_rst_n`` rises, counted the same way. It ends a request with SLVERR only when it sees the
response register in reset and no response has come, which happens only to a request that the core
never started.

.. table:: Outcome of a transfer

   ===============================================================  ==============================================
   case                                                             outcome
   ===============================================================  ==============================================
   no reset                                                         performed once, OKAY or SLVERR as above
   ``core_rst_n`` falls after a transfer is accepted, or the        performed and answered as without a reset. A
   transfer is accepted on edges 1 to 4 after the fall              register it wrote is then cleared, a tap store
                                                                    word it wrote is kept, and a read returns each
                                                                    field either as before the reset or as the
                                                                    reset leaves it, which is free
   as above, but the request waits behind a TAP_CMD or CAP_CMD      performed and answered as without a reset if
   access left by an AXI reset                                      the core starts it before core_reset rises,
                                                                    otherwise SLVERR with no effect
   ``axi_rst_n`` asserts after the transfer is accepted             no response, and whether the core performed it
                                                                    is free
   both resets assert after the transfer is accepted                no response, and whether the core performed it
                                                                    is free
   ===============================================================  ==============================================

For example, with ``axi_clk`` rising on edges 2 and 4, a CTRL write whose handshake completes on
edge 4 is performed on edge 5 and answered OKAY, and CTRL reads 0 once the reset has ended. A TAP_CMD
write accepted on the same edge is performed in cycle 6 and answered OKAY, and the tap store, which
no reset clears, still holds the new word after the reset.

No reset of either side makes the core perform a transfer that was not issued, or perform one twice.
The first transfer after a reset is accepted as soon as the AXI side is out of reset and sees the
core and every delayed copy of its reset out of reset, and it is performed normally.

With no wait on the core side, a register access takes two core cycles from request to response,
and back-to-back transfers take four ``axi_clk`` cycles each.

Where requests meet
===================

For each resource the table gives what happens when two requests meet, or says that the order is
free. "Before write-back" means that a pass is in its capture or projection phase.

Tap store
---------

The store port serves the LMS write-back once started first, then a running bank load, then AXI.
A load that would begin or restart while an AXI access waits gives the port to it first.

.. table:: Tap store

   =======================================================  =============================================================
   meeting                                                  outcome
   =======================================================  =============================================================
   bank load and a running pass, before write-back          the pass is discarded (PASS_COUNT.discarded + 1) and the load
                                                            goes ahead
   bank load and a write-back in progress                   the write-back writes all eight words and commits, then the
                                                            load runs, about 10 cycles later than it would have
   AXI access and a running load                            the AXI access waits until the load completes
   AXI access and a load that would begin                   the AXI access takes the port, and the load begins in the
                                                            next cycle
   AXI access and a load that would restart                 the load stops, the AXI access takes the port in that cycle,
                                                            and the load begins again in the next cycle, from its first
                                                            word and for the gain then current. A load restarts in the
                                                            cycle after the one in which ``agc_gain`` changes, or in the
                                                            cycle that begins on the edge that performs a reload
   AXI access and a write-back                              the AXI access waits until the write-back has committed
   AXI write to the held bank, no pass running              performed, stale set, no pass starts until a load completes
   AXI write to the held bank during a pass, before         the pass is discarded, the write is performed, stale set
   write-back
   AXI write to the held bank during a write-back           the write waits, is performed after the commit, and sets
                                                            stale, the pass counts as completed
   AXI write to a bank that is not held                     performed, no effect on taps, passes or stale
   AXI read of any word during a pass                       performed when the port is free, no effect on the pass
   =======================================================  =============================================================

A write to the gain of a load that is running also sets stale. A write that waited for the load
lands after it, and stale stays set. A write performed before the load reads that word is picked up
by the load, which then clears stale.

Tap registers
-------------

.. table:: Tap registers

   ===========================================================  =============================================================
   meeting                                                      outcome
   ===========================================================  =============================================================
   bank load and LMS update of the wide set                     cannot meet, a load discards a pass before write-back and no
                                                                pass starts during a load
   load and the committed set                                   the committed set is unchanged until the load completes
   a load starting while the previous load's commit is pending  that commit is cancelled, and the committed set takes the new
                                                                bank when the new load completes
   a load and the commit that ends a write-back                 the commit after a write-back is never cancelled, the load
                                                                follows it
   LMS update and the committed set                             updates go to the wide set only, the committed set changes at
                                                                the commit after the write-back
   commit and the FIR slots                                     the commit falls on the FIR stage's frame boundary, so each
                                                                output frame uses one tap set, old or new
   ===========================================================  =============================================================

Capture buffers
---------------

Capture, LMS reads and AXI reads (CAP_CMD) never meet. Capture and LMS reads are phases of one pass
and follow each other. AXI reads need STATUS.frozen, which is 1 only while no pass is running, and no
pass starts while frozen.

Commands, gain and registers
----------------------------

.. table:: Other meetings

   ============================================================  ============================================================
   meeting                                                       outcome
   ============================================================  ============================================================
   AXI read and write waiting at the same time                   the write goes first
   gain change during a load                                     the load restarts for the latest gain, nothing is committed
                                                                 until all eight words of the current gain are read, so a
                                                                 change A to B to A commits bank A only
   gain change during a pass, before write-back                  the pass is discarded and the new bank is loaded
   gain change during a write-back                               the write-back finishes and commits, then the new bank loads
   reload command during a load                                  the load restarts from the first word of the current gain
   reload command during a pass, before write-back               the pass is discarded and the bank is loaded again
   reload command during a write-back                            the load waits for the commit
   freeze during a pass                                          the pass runs to its end, then STATUS.frozen becomes 1
   freeze cleared                                                STATUS.frozen falls, and the next due pass may start
   timer or COMMAND.pass while a pass cannot start               the pass is skipped and not counted
   lms_enable cleared during a pass                              the pass runs to its end, no further pass falls due
   CTRL.step written during a pass                               the pass keeps the step latched at its start, and the new
                                                                 value acts from the next pass
   a BIN register written during a pass                          an entry that has not yet begun uses the new value, an entry
                                                                 that has begun keeps the old one
   a clear of sat[b] and a clamped frame of band b on one edge   the flag is set (version 2)
   a tap write into the held bank near a due pass                as in the next table
   ============================================================  ============================================================

For a timed pass due in cycle D (see CTRL) and a TAP_CMD write into the held bank performed in cycle W
(see TAP_CMD), both counted from the same edge, the outcome depends on W - D alone.

.. table:: Tap write into the held bank against a due pass

   ===============================================  ======================================================
   write performed in                               outcome
   ===============================================  ======================================================
   a cycle before D                                 the pass does not start and is not counted
   cycle D                                          the pass does not start and is not counted
   cycle D + 1, or later but before the write-back  the pass begins on edge D + 1 and is discarded
                                                    (PASS_COUNT.discarded + 1)
   ===============================================  ======================================================

The word is written and stale is set in every case, so no pass starts until a load completes. For
example, with the CTRL handshake on edge 0 and a TAP_CMD handshake on edge 16,382, the write is
performed in cycle 16,384, the first pass is due in that cycle and does not start. With the TAP_CMD
handshake on edge 16,384 the write is performed in cycle 16,386 and the pass that began on edge
16,385 is discarded. Both handshakes fall on ``axi_clk`` edges, so W - D is even unless the divider
restarted in the other phase between the two writes.

Resets against transfers and work in progress
---------------------------------------------

.. table:: Resets

   ===============================================  ==========================================================
   meeting                                          outcome
   ===============================================  ==========================================================
   core reset during an AXI transfer                as in the crossing table above
   AXI reset during an AXI transfer                 as in the crossing table above
   core reset during a bank load                    the load is abandoned, after the reset the bank of the
                                                    current gain is loaded from the start
   core reset during a pass, before write-back      the pass is abandoned, nothing is written, counters clear
   core reset during a write-back                   each word of the bank is either as before the pass or as
                                                    written back, which words is free
   core reset while a TAP_CMD waits for the store   the store access is made by cycle 5 after the fall, once
                                                    the loader and the LMS engine are in reset, and answered
                                                    OKAY
   core reset just after a COMMAND write            OKAY, and the reset clears the load or pass that the write
                                                    started
   AXI reset during a load, a pass or a write-back  no effect on them
   AXI reset while the ADC streams                  no effect, no frame is lost
   core reset with saturation flags set             the flags read 0 from cycle 2 after the fall
                                                    of ``core_rst_n``
   AXI reset with saturation flags set              the flags are kept
   ===============================================  ==========================================================
