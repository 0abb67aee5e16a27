================================
Pintlehook-HEQ integration notes
================================

``heq`` is handed to the chip as a flat hard block of 204.93 x 136.62 um in ASAP7. It holds its
five SRAMs (one 256 x 128 tap store and four 256 x 64 capture buffers) along its south edge, and
its standard cells fill the rest. The ADC sample bus comes in on the west edge and the corrected
bands leave on the east edge. The AXI4-Lite slave, the AGC's gain index, both clocks, both resets
and the scan ports are on the north edge, and nothing connects on the south edge. Signals are
routed on M2 to M7 inside the block, and M8 and M9 carry its own power grid.

Release 1.4 hands off the block laid out whole from one RTL, which holds the sticky saturation
flags of version 2 of the interface specification (made as ECO 1 in release 1.3) and the mends of
three faults that release 1.3 showed. Its database is build/heq/final.odb and its views are in
build/heq/views/ (see `Views`_): LEF, netlist, Liberty at SS and FF, SPEF at SS and FF, SDC of
``func`` and ``shift``, GDS, slice map and scan chains. Speed grade 2, the same RTL at 1.25 GHz, is
build/heq_sg2/final.odb with its views in build/heq_sg2/views/. The release's figures are in
runs/release-1.4.rst.

.. table:: What release 1.4 changes for the chip

   ======================================  ==============================  ================================
   item                                    release 1.3                     release 1.4
   ======================================  ==============================  ================================
   TAP_CMD while ``agc_gain`` changes      can wait as long as the gain    waits at most for one write-back
   faster than a bank load completes       keeps changing                  and the rest of one load
   TAP_CMD or CAP_CMD accepted on edges    SLVERR, no effect               performed, OKAY
   1 to 4 after ``core_rst_n`` falls
   first handshake after ``core_rst_n``    edge 5                          edge 13
   rises
   basis generator input                   band >>> 4                      sat10(rnd(band, 4))
   views                                   build/heq_eco1/views/           build/heq/views/
   ======================================  ==============================  ================================

The pins, the constraints, the clocks, the ID and the register map stay the same. The rounded basis
input changes the corrected band values by a few LSBs against release 1.3, as the model gives them.
With two taps the combiner cannot clamp, so in this block the flags read 0 for every input at the
ports (interface specification, Saturation flags). None of the 944 spare cells is used.

The function, the registers and the behaviour at the ports are specified in the *Pintlehook-HEQ
design plan* and the *Pintlehook-HEQ interface* specification. The figures in the rest of these
notes come from run 14, release 1.1's release run from an empty build folder (commit c231e98), and
each is marked with its run. Release 1.2's base kept its timing, power, clock and IR figures within
release 1.1's (runs/release-1.2.rst). In the base each SPEF file lists 866 drivers without load:
the outputs of the 826 spare gates, which have no net, 32 unread SRAM outputs and the buffers of 8
ignored AXI inputs.

Views
=====

``make views`` writes the hand-off views into build/heq/views/ and then reads each one back in the
tool that consumes it (flow/check_views.tcl and flow/check_views_gds.py, report in
build/heq/reports/views_readback.txt). The target fails on a view that is missing or does not
read. ``make signoff`` builds them as part of its run. Every view is written from the final database of the finish stage
(build/heq/final.odb). Each corner gets an OpenROAD session of its own, in which the layout is
extracted with the platform's rules and the timing model is written with only that corner's
libraries loaded, because with both loaded the fast model was seen to take the slow clock to
output. The constraints of each mode are then resolved against the parasitics of both corners.
In run 14, the release run, the views and sign-off read the same final database and GDS, and
every view read back.

.. table:: Views in build/heq/views/ (run 14)

   =====================  ============================================  ==================================
   file                   content                                       written from
   =====================  ============================================  ==================================
   heq.gds                layout, a copy of build/heq/final.gds         finish stage
   heq.lef                abstract with pins and obstructions           final database, ``func`` session
   heq.v                  routed netlist without taps, end caps and     final database, ``func`` session
                          fill cells
   heq_ss.lib             timing model at SS (0.63 V, 100 C)            SS session, ``func`` constraints
   heq_ff.lib             timing model at FF (0.77 V, 0 C)              FF session, ``func`` constraints
   heq_ss.spef            extracted parasitics                          SS session
   heq_ff.spef            extracted parasitics                          FF session
   heq_func.sdc           functional constraints, port delays resolved  both SPEF files, ``func`` mode
   heq_shift.sdc          scan shift constraints, port delays resolved  both SPEF files, ``shift`` mode
   heq_slice_map.txt      scripted sites of the bit-slice registers,    slices stage
                          a copy of build/heq/slice_map.txt
   heq_scan_chains.txt    chain order, a copy of                        place stage (chain stitching)
                          build/heq/scan_chains.txt
   =====================  ============================================  ==================================

A few things about the views are worth knowing before they are used:

* The timing models are written from the functional constraints with set_driving_cell removed,
  because write_timing_model would count the driver into every arc, and with a source latency of
  0 on both clocks. They carry the clock tree path of each clock pin but none of the paths inside
  the block, so the crossing between ``axi_clk`` and ``core_clk`` is not in them (see `Clocks`_).
* There is no timing model of the ``shift`` mode, and ``scan_en``, ``scan_in`` and ``scan_out``
  have no arcs in the models. Shift timing at chip level needs heq.v and the SPEF with
  heq_shift.sdc.
* ASAP7 has one set of extraction rules, so the two SPEF files carry the same parasitics. Those
  of run 14 differ only in their date line.
* The SRAM cells in heq.gds (``fakeram_256x128`` and ``fakeram_256x64``) are empty, because the
  platform has no layout for them. The chip must merge the SRAM layout under those cell names.
* The SDC files resolve each port delay against a reference register clock pin at the mean clock
  arrival of the routed tree. In heq_func.sdc each ``scan_out`` port has a zero output delay and
  a false path, and ``scan_in`` and ``scan_en`` are held at 0 by case analysis.

Pins and supplies
=================

Signal pins
-----------

Every signal pin is a 0.24 x 0.024 um rectangle on the die edge, placed on a routing track of its
layer. Ports are placed in bus order, bit 0 first, and the exact positions are in heq.lef.

.. table:: Signal pins by edge (run 14, heq.lef)

   =====  =====  ====  =============================================================  =================
   edge   layer  pins  order                                                          span (um)
   =====  =====  ====  =============================================================  =================
   west   M4     49    ``adc_data[0]`` at the south end up to ``adc_data[47]``,       y 1.39 to 135.22
                       then ``adc_valid``
   east   M4     113   ``chan_data[0]`` at the south end up to ``chan_data[111]``,    y 0.58 to 135.98
                       then ``chan_strobe``
   north  M5     111   ``agc_gain[0]`` to ``agc_gain[4]`` at the west end, then       x 20.83 to 95.95
                       the ``s_axi_*`` ports sorted by name
   north  M5     4     ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``       x 99.36 to 105.50
   north  M5     33    ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]``       x 109.73 to 183.26
                       to ``[15]``
   south               none
   =====  =====  ====  =============================================================  =================

Lane k of the sample bus is ``adc_data[12k+11:12k]`` and band b of the output is
``chan_data[28b+27:28b]``, so lane 0 and band 0 are at the south ends. The AXI ports follow each
other in the order araddr, arready, arvalid, awaddr, awready, awvalid, bready, bresp, bvalid,
rdata, rready, rresp, rvalid, wdata, wready, wstrb, wvalid.

Supply pins
-----------

``VDD`` and ``VSS`` are pins on M9, vertical straps 1.6 um wide that run from y = 2.151 to
134.469 um and alternate between the nets on a 21.6 um pitch. Inside, the grid has rails on M1 and
M2, straps on M5 (2.7 um pitch), M6 (5.4 um) and M7 (10.8 um), and feed straps on M8 under the
M9 pins. The SRAMs draw their current from the M5 straps.

.. table:: Supply straps on M9 (run 14, heq.lef)

   =====  ======  ================================
   net    straps  west edge of strap k (um)
   =====  ======  ================================
   VDD    9       10.04 + 21.6 k, k = 0 to 8
   VSS    10      6.44 + 21.6 k, k = 0 to 9
   =====  ======  ================================

The abstract obstructs every layer from M1 to M9 over the whole block, pins included, so no chip
wire may cross the block below the Pad layer. The straps end inside that obstruction, which means
the chip grid must reach them from above through V9. Every strap must be connected, because the
drop analysis fed all 9 VDD and 10 VSS straps as ideal supplies (see `Power and IR drop`_).

Clocks
======

``core_clk`` runs at 1.125 GHz (889 ps). ``axi_clk`` at 562.5 MHz (1,778 ps) must come from the
chip's divide-by-two of ``core_clk``, with every ``axi_clk`` rising edge on a ``core_clk`` rising
edge at the pins. Requests and responses cross between the AXI slave and the core as
single-period synchronous paths, so the block has no asynchronous clock and no clock group. Both
clocks must run while either reset is asserted.

``core_clk`` drives a BUFx12 beside its pin, where its tree starts. ``axi_clk`` first passes a
chain of five BUFx4 delay buffers that the balancing step of the tree added, and then its own
BUFx12. Every cell of the clock network is SLVT; the threshold-voltage stage after the ECO leaves
it as built. The constraints create both clocks on their pins with no source latency and assume a
``BUFx2_ASAP7_75t_R`` driving each pin. The pin capacitance is 1.36 fF on ``core_clk`` and
0.79 fF on ``axi_clk`` at SS (heq_ss.lib, run 14).

.. table:: Insertion delay from the pin to the register and SRAM clock pins (run 14)

   ==========  ======  =====  ======  =======  ======  =======
   clock       corner  sinks  min ps  mean ps  max ps  skew ps
   ==========  ======  =====  ======  =======  ======  =======
   core_clk    SS      8729   203.1   221.0    255.9   52.7
   axi_clk     SS      83     216.7   229.9    239.8   23.1
   both        SS                                      52.7
   core_clk    FF      8729   130.9   142.5    168.8   37.9
   axi_clk     FF      83     139.7   147.8    154.7   15.0
   both        FF                                      37.9
   ==========  ======  =====  ======  =======  ======  =======

Each arrival is taken midway between the early and the late arrival with the 5% derates, which is
also how the port budgets count. The figures are the same in both modes. The specification's
limits are 350 ps of insertion and 80 ps of skew, on each clock and across both.

The chip's tree must provide three things at the two clock pins.

1. The rising edges of ``core_clk`` and ``axi_clk`` arrive together. An offset between the pins
   acts first on the crossing paths. In run 14, ``axi_clk`` arriving late takes from the hold
   slack of +19.4 ps at FF from the core to the AXI side (``response_data[10]_reg`` to
   ``s_axi_rdata[10]_reg``), and ``axi_clk`` arriving early takes from the hold slack of +63.9 ps
   at FF the other way (``request_reg`` to ``u_regs.request_seen_reg``). The timing models do not
   contain these paths, so the offset must be checked flat on heq.v and the SPEF, or held inside
   these figures.
2. The registers of ``heq`` and of its neighbours see the same edge at the same time. The port
   budgets count from the mean arrival at the registers of ``heq``, so the chip must balance its
   tree to each pin with the mean insertion above. For example, if the channelizer's registers
   see ``core_clk`` 300 ps after its pin at SS, ``core_clk`` must reach the pin of ``heq`` about
   79 ps later than the channelizer's pin. What is left over counts against the port slack in
   `Port timing`_, and since the insertion differs between SS and FF, both corners must be timed.
3. In test, both pins run at 200 MHz (5 ns) with rising edges together, because the ``shift``
   mode was timed that way. ``axi_clk`` is then not divided.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each enters a
two-flop synchronizer in its own clock domain, so the chip may assert and release them at any
time, in either order, as long as the clocks run and each stays low for its minimum length. The
block bounds the wire from each pin to its synchronizer to 889 ps. SRAM contents survive both
resets.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 14 37 37

   * - pin
     - minimum low
     - what it does alone
     - what software does after it
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles (7.1 ns)
     - Clears the data path and its history, both tap sets, the bank loader, the LMS engine and
       every register of the map. ``chan_strobe`` stays 0, ADC beats are ignored, and the AXI
       ready outputs fall once the AXI side sees the reset.
     - Rewrite CTRL, BIN0..15 and any other register it relies on, wait for STATUS.bank_valid = 1
       (the bank of the current gain loads by itself), and repeat any TAP_CMD or CAP_CMD that was
       answered SLVERR.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (8 core cycles)
     - Clears the AXI slave and its side of the crossing only. The data path, the registers, the
       taps and the LMS engine run on, and no sample is lost.
     - Read back the effect of a transfer that was outstanding, which gets no response and may or
       may not have been performed. Nothing else needs restoring.

The core reset ends at the second or third rising ``core_clk`` edge after ``core_rst_n`` rises,
depending on where the release falls against the synchronizer, and the first valid beat taken
after that is beat 0 of a frame. Until the first strobe ``chan_data`` is undefined, so the
channelizer must take ``chan_data`` only with ``chan_strobe``. A core reset during an LMS
write-back leaves each word of that bank either as it was or as written back, so software that
needs a known bank after such a reset writes it again.

Port timing
===========

Each interface was closed to the budgets below, counted from the mean clock arrival at the registers
of ``heq``. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF in
the constraints. The timing models give each output delay as a table over the load, but each input's
setup and hold as a single value taken with that driver. The slack columns give what ``heq`` has
beyond its share, from the sign-off timing of run 14, and that is the room the chip has for clock
arrival differences at each interface. The threshold-voltage stage of release 1.1 spends slack
above 25 ps for power, so these slacks are smaller than release 1.0's where the paths inside the
block had more: the ``chan_strobe`` output has +32.4 ps at SS, from ``core_reset_reg`` (release
1.0: +156.3 ps on that interface).

.. table:: Port budgets in ``func`` (slack from run 14)

   ===============================  ========  ======  ==========  ==========  ==========  ===========
   ports                            clock     period  outside     outside     setup       hold slack
                                              ps      max ps      min ps      slack SS    FF ps
                                                                              ps
   ===============================  ========  ======  ==========  ==========  ==========  ===========
   ``adc_data``, ``adc_valid``      core_clk  889     311 in      0           +317.1      +16.7
   ``agc_gain``                     core_clk  889     444 in      0           +177.8      +6.4
   ``chan_data``, ``chan_strobe``   core_clk  889     356 out     0           +32.4       +44.2
   ``s_axi_*`` inputs               axi_clk   1,778   889 in      0           +337.6      +17.9
   ``s_axi_*`` outputs              axi_clk   1,778   889 out     0           +467.2      +59.5
   ===============================  ========  ======  ==========  ==========  ==========  ===========

The reset pins have no clocked budget. Their wires inside the block are bounded to 889 ps from the
pin to the synchronizer, with no hold check, and run 14 meets that bound with +577.6 ps to spare
at SS.

What the neighbours must meet follows from the outside columns:

* The converter interface launches ``adc_data`` and ``adc_valid`` on a ``core_clk`` rising edge.
  They must reach the pins within 311 ps of that edge as the registers of ``heq`` see it, and
  must not change before it. There is no ready, so every valid beat outside a core reset is
  taken.
* The AGC drives ``agc_gain`` from ``core_clk`` and must meet 444 ps in the same way. Any value
  from 0 to 31 is legal in any cycle.
* The channelizer captures ``chan_data`` and ``chan_strobe`` on the next ``core_clk`` edge. Its
  wire and setup may take 356 ps before that edge, and its hold must be met with no extra delay
  on the outside.
* The AXI fabric runs on ``axi_clk`` and gets 889 ps on each side, inputs and outputs alike.

In ``func`` the scan ports carry no requirement. ``scan_en`` and ``scan_in`` are held at 0 by case
analysis, and the chip must tie ``scan_en`` low outside test. ``scan_out`` follows the last flop of
each chain and toggles with the data, but nothing samples it outside test, so each ``scan_out``
port gets a zero budget at its chain's clock and a false path that lifts the requirement. The
``shift`` mode times the same paths.

.. table:: Port budgets in ``shift``, 5 ns on both clocks (slack from run 14)

   ===================================  ==========  ==========  ==========  ============
   ports                                outside     outside     setup       hold slack
                                        max ps      min ps      slack SS    FF ps
                                                                ps
   ===================================  ==========  ==========  ==========  ============
   ``scan_in``                          2,000 in    0           +2,725.7    +16.1
   ``scan_out``                         2,000 out   0           +2,681.7    +44.5
   ``scan_en`` (against both clocks)    2,000 in    0           +1,117.4    +37.1
   every other port but the resets      2,000       0
   ===================================  ==========  ==========  ==========  ============

Scan
====

Every flop except the first stage of each synchronizer is a mux-D scan flop (``SDFHx1``), and
every clock gate is transparent while ``scan_en`` is high. The tester shifts with ``scan_en`` high
and both clocks at 200 MHz with rising edges together, and captures with ``scan_en`` low. The
8,805 scan flops are on 16 chains, none of which crosses between the clocks, so no lockup latch
is needed. The longest chain takes 582 cycles, or 2.91 us, to load.

.. table:: Scan chains (run 14)

   ==============================  =========  =====  ===================  ========================
   chains                          clock      flops  ports                ``scan_out`` inverted
   ==============================  =========  =====  ===================  ========================
   0                               axi_clk    82     ``scan_in[0]``,      no
                                                     ``scan_out[0]``
   1, 3, 5, 7, 9, 11, 13           core_clk   581    ``scan_in[n]``,      yes
                                                     ``scan_out[n]``
   2, 4, 6, 8, 10, 12, 14, 15      core_clk   582    ``scan_in[n]``,      no
                                                     ``scan_out[n]``
   ==============================  =========  =====  ===================  ========================

``SDFHx1`` has only a QN output, so each flop passes the inverse of its state to the next, and a
chain of odd length inverts from ``scan_in`` to ``scan_out``. The polarity of each flop is to be
taken from heq.v. For example, a 1 shifted into ``scan_in[1]`` appears on ``scan_out[1]`` as a 0
581 cycles later.

The chain order is in heq_scan_chains.txt, a copy of build/heq/scan_chains.txt, which the clock
tree stage writes when it stitches the chains again along the tree (flow/scan_restitch.tcl; the
place stage's first stitch, flow/scan_stitch.tcl, follows location only). Each chain starts with a
line ``chain N CLOCK LENGTH scan_in[N] scan_out[N]``, followed by its flops one instance name to a
line, from ``scan_in`` to ``scan_out``. The flops are grouped by the clock net that drives them (a
clock gate copy or a leaf buffer), so that neighbours on a chain see the same edge. Chain 0 holds
the ``axi_clk`` flops. The ``core_clk`` groups are taken west to east and cut into 15 chains of
equal length, a group at a cut being split between two chains, and each chain runs south along the
west half of its groups and back north along the east half, so both of its ends are near the scan
pins.

The shift simulation (checks/scan_shift.sh) flushed all 16 chains of run 14's final database in
838 cycles with both resets high and the functional inputs at 0, and found every length and
inversion as listed. Capture patterns were not simulated.

Spare cells and metal-only changes
==================================

From release 1.2 the block carries 944 spare cells in 59 clusters of 16, named
``spare_N_CELL_I`` (cluster N). 53 clusters stand on a grid of 19.8 by 18.9 um over the
standard-cell area, clear of the SRAMs, and six more stand beside the register block, the
combiner and output registers and the LMS strip, at free-running registers of each. Each cluster
holds two INVx2, two BUFx4, two NAND2xp5, two NOR2xp33 and one each of AND2x2, OR2x2, AO22x1,
OAI21xp5, XOR2xp5 and SDFHx1, all LVT, with a TIEHIx1 and a TIELOx1 that tie its inputs
(``spare_N_high`` and ``spare_N_low``). Outputs are open and the spare flop's clock is tied low, so
the spares draw only leakage. They are marked do-not-touch, which no repair of the flow overrides.
reports/spare_cells.txt lists each cluster's flop with its distance to the nearest free-running
and gated ``core_clk`` registers.

A later functional change is made on the block's final database without moving a cell:

- the change's logic is mapped onto the spare gates of clusters near the nets it taps, whose inputs
  leave the tie nets for those nets, and whose outputs get new nets;
- a spare flop that is used takes the clock leaf that its RTL register would have: a free-running
  group (``clknet_free_N``) for a register with no enable, or a copy of the right clock gate;
- it joins a scan chain between two flops of that same leaf, so the shift hop sees one clock edge,
  and the chain list is written again with the longer chain;
- only the nets whose connections changed are routed again, and every other wire is kept.

Release 1.2's attempts at ECO 1 are the worked example (flow/eco1_rewire.tcl at commit 502b255,
runs/release-1.2.rst). The script found the nets it taps by their logic function, evaluating
candidates in the fan-out of named registers under case analysis, so it did not depend on the names
that synthesis gave to internal nets. The routed attempts missed setup by 155.2 ps at best, because
the set term comes at the end of the combiner's carry chain and the spare flops that fitted the
clock and chain rules stood far from the logic they served. Release 1.3 therefore makes ECO 1 with
new cells in all layers (*Pintlehook-HEQ design plan*, Release 1.3: ECO 1 in all layers). A change
that needs more than a cluster offers, or a cell type that the clusters lack, needs the cells above
the base layers changed as well, and is no longer metal-only.

Power and IR drop
=================

.. table:: Power on the workload run of the testbench, ``func`` at SS (run 14)

   ==========================  ========
   part                        mW
   ==========================  ========
   clock network               5.61
   sequential cells            7.17
   combinational cells         10.59
   SRAMs, estimate             45.77
   total                       69.15
   ==========================  ========

The standard cells draw 23.37 mW, against 26.99 mW in release 1.0 (run 12). The total is about
110 mA at 0.63 V. The activity comes from a zero-delay simulation, so glitch
power is left out. Each SRAM counts 9.15 mW, which is 3.16 mW from the typical-only fakeram
Liberty on the workload and the 6 mW per macro that the specification sets for IR analysis. The
SRAM part is therefore an estimate.

The static drop is measured with ideal supplies at every M9 strap and the same per-instance power.
The specification's limit of 2% (12.6 mV at 0.63 V) covers the block and the chip grid together,
because their drops add. What the block uses leaves the rest to the chip's grid, measured at the
M9 straps of ``heq``.

.. table:: Static IR drop (run 14)

   =====  ================  ===================================  ==================
   net    drop in heq       worst point                          left to the chip
   =====  ================  ===================================  ==================
   VDD    1.58% (9.98 mV)   capture buffer 2, (151.73, 23.33)    0.42% (2.6 mV)
   VSS    1.49% (9.40 mV)   capture buffer 2, (151.73, 22.94)    0.51% (3.2 mV)
   =====  ================  ===================================  ==================

Slice map
=========

heq_slice_map.txt lists the 640 bit-slice registers, 160 in each band slice, at the sites that
flow/slice_place.tcl gave them before global placement. Each line holds the instance name and the
x and y of the cell's lower left corner in um, in the frame of the LEF (die origin at the lower
left). The lines run band 0 to band 3, and within a band through ``basis_square``,
``basis_cube``, ``slice[b].u_branch_fir.taps_used``, ``sum_i``, ``sum_q`` and ``fir_cube``, each
bus from its LSB, which sits in the row nearest the band bus. For example::

   basis_square[0]_reg 79.920 60.210
   basis_square[1]_reg 79.920 60.750

The placement check counts a register as kept when its final location is within 2 um of its
line. Run 14 kept 640 of 640 on the final database.

What rests on the typical-only SRAM models
==========================================

The platform's fakeram models have a typical timing view only, which the constraints use at every
corner with a 10% derate instead of 5%, and no layout. These results rest on them:

.. table:: Results that depend on the SRAM models (run 14)

   ==============================  ==============================================================
   result                          figure
   ==============================  ==============================================================
   hold at FF                      +16.6 ps at ``wd_in[41]`` of capture buffer 2 (from
                                   ``capture_data[153]_reg``), 10.2 ps above the worst hold path
                                   of the block
   setup at SS into the tap store  +21.6 ps at ``wd_in[34]`` (from
                                   ``u_adapt.u_lms.writeback_active_reg``), 7.7 ps above the
                                   worst setup path of the block
   SRAM pin timing                 218 ps from clock to output and 50 ps of setup and hold on
                                   every input, at 0.7 V and 25 C. Every SRAM output is
                                   registered before use
   power                           45.77 mW of 69.15 mW
   IR drop                         worst point at capture buffer 2 on both nets
   DRC and LVS                     SRAMs taken as their LEF pins, and empty in the GDS
   ==============================  ==============================================================

The timing models of ``heq`` inherit the same estimate on every arc that passes through an SRAM.
With real SRAM views these figures must be renewed, first the FF hold.

Known limits of the function
============================

.. list-table:: Known limits
   :header-rows: 1
   :widths: 45 55

   * - limit
     - effect
   * - The fixed harmonic map covers the second harmonic of tones in the upper half of each band
       only (*Design review*, finding R4).
     - The harmonic of a tone in the lower half of a band stays, and an image appears in the
       neighbouring band.
   * - The capture keeps ``out[13:2]`` by truncation.
     - A constant error of about 1.5 LSB, seen only by a bin list entry at bin 0.
   * - A gain change loads a new bank.
     - A few frames after the change still use the previous gain's taps, about 10 cycles more
       when a write-back is running.
   * - The LMS step is chosen by software from the signal level.
     - The loop is stable only for a loop gain below 2.

Latency from the first beat of a frame to its strobe is 23 core cycles with back-to-back beats,
and throughput is four samples per cycle with no stall, both measured by the workload run of the
testbench in run 14's sign-off. The bound is 28 cycles, which the echo canceller downstream expects.
