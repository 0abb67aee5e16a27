======================
Signed off: runs 9, 10
======================

Run 9 takes run 8's routed database (runs/route-first-pass.rst) through the ECO, fill, GDS and
views again with the fixed scripts, in run 8's build folder with 8 threads. Run 10 is ``make
signoff`` from an empty build folder on the same commit.

Fixes since run 8
=================

Each of run 8's misses had one cause, and each cause is fixed in a script:

- Routing and DRC markers: eco.tcl saved its database after extract_parasitics, which drops the
  router's patch wires. eco.tcl now saves before each extraction (commit 942d5c4).
- Six enable pins of the g_tap[0] clock gate copies of branch 6 were 1.7 to 3.2 ps over the
  320 ps slew limit at SS. The ECO's repair_design had found the net and buffered it, but by its
  wire estimate, and the routed net came out slower. repair_design in eco.tcl now works with a
  10% slew and load margin.
- Four M2 shapes missing from the GDS: KLayout joined 7 wires whose last segment was 3 nm long
  (shorter than half the 18 nm width) and had an extension of 0 into one path while it streamed
  the DEF, and that path lost the 6 nm that the segment before covered past the end. finish.tcl
  now gives such an end point the extension of the union (6 nm), and lets KLayout's join note
  through only on a mended line. On run 8's DEF it mended the 7 wires. Read back from KLayout's layout,
  M2 then covered a 6 x 8 nm window around each of the 4 places that sign-off had named, and
  none of it before. Run on KLayout's notes from that DEF with nothing mended, the filter reported all 7 as
  problems, so the stage would have failed.

With the patch wires kept, OpenROAD writes the routing of the ECO database one segment to a
``NEW`` statement, and KLayout joined nothing: the finish stage of run 9 mended 0 wire ends.

Run 9
=====

The ECO stage found what run 8's did (+10.8 ps of setup, +3.9 ps of hold, 5 slew violations),
changed 16 cells on 28 nets and routed the design again (27 minutes of detailed routing, peak
24.5 GB)::

                              before      after
   setup                        10.8       17.4 ps
   hold                          3.9        5.9 ps
   slew                          5.0        0.0
   capacitance                   0.0        0.0
   router violations               0
   unrouted nets                   0
   stage                        1942 s

``signoff run signoff/heq.toml -D stage=run8`` with run 8's pending rows still in place passed
every check and failed only on those rows ("nothing fails under the pending row ...: remove the
row"). The rows were removed, and the whole run again with ``--record`` (runs/signoff.csv) ended::

   SIGNOFF PASS heq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table::

   ================  ============================================================================
   check             run 9
   ================  ============================================================================
   slack             setup +17.4 ps (func, SS), hold +5.9 ps (FF, both modes); table below
   clocks            skew 41.0 ps, clock slew 33.7 ps (TT), latency 285.6 ps (axi_clk mean, SS),
                     port skew 25.6 ps in shift and 13.5 ps in func (SS)
   electrical        0 slew and 0 capacitance misses; worst slew 0.2815 ns at SS
   ir                VDD 1.59% (9.99 mV), VSS 1.49% (9.41 mV), both at capture buffer 2
   power             72.76 mW on the workload at SS, 45.77 mW of it in the SRAMs' Liberty views
   routing           0 violations, 0 opens, 0 shorts; 349,266 um of wire, 638,841 vias
   drc               0 violations on the 59 windows drawn; 38,155 markers in 16 rules that stock
                     blocks break too, not judged by the command
   lvs               0 shapes missing from the GDS, 0 shorts, 0 of 69,002 nets open
   function          bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings pass
   ================  ============================================================================

Worst slack by mode and corner, from the same run (ps):

.. table::

   =======  ======  ========  =======
   mode     corner  setup     hold
   =======  ======  ========  =======
   func     SS      +17.4     +25.5
   func     TT      +247.1    +15.4
   func     FF      +296.3    +5.9
   shift    SS      +523.6    +25.5
   shift    TT      +616.0    +15.4
   shift    FF      +667.4    +5.9
   =======  ======  ========  =======

The worst setup path runs from held_gain[4]_reg to discard_count[15]_reg, and the worst hold
endpoint is an SRAM data input of capture buffer 3 (capture_data[210]_reg to wd_in[42]) at FF.

Our own checks, run on the same final database one by one with the commands of ``make
signoff``, all passed:

- checks/clock_tree.tcl, identical in both modes: SS core_clk 249.8 / 265.1 / 290.7 ps
  (min / mean / max), axi_clk 274.7 / 285.6 / 293.2 ps, skew 43.5 ps across both clocks; FF
  core_clk 160.3 / 170.8 / 190.0 ps, axi_clk 176.7 / 183.7 / 188.7 ps, skew 29.7 ps.
- checks/scan_shift.sh: 16 chains (82 and 15 of 581 or 582 flops) flushed in 838 cycles.
- checks/xprop.sh: 131 cycles with no unknown control output, on the RTL and the netlist.
- checks/vt_share.tcl: 7,868 SLVT cells of 68,476 (11.5%).
- flow/check_slices.tcl: 640 of 640 slice registers within 2 um of their sites.
- flow/check_floorplan.tcl: 48.10% at the floorplan, core and die 1.5:1.

The views (GDS, LEF, Liberty at SS and FF, SPEF, netlist, the SDC of each mode, the slice map)
were written by ``make views`` for run 9, and runs/final.png is its routed layout.

Run 10
======

Run 10 rebuilt everything from an empty build folder with the scripts of run 9, on cores 8 to 14
with 8 threads: ``make CPUS=8-14 THREADS=8 cts``, and then ``make CPUS=8-14 THREADS=8 signoff``,
started 11 minutes after the tree so that its detailed routing would not overlap run 9's (each
takes about 25 GB of the machine's 47). The Makefile as parsed by that make did not yet pass
``--record``, so the command compared its figures with runs/signoff.csv from run 9 instead of
writing them.

Every stage came out as in runs 8 and 9: the tree's summary, the ECO's figures (16 cells on 28
nets, +17.4 ps and +5.9 ps after) and the final DEF are identical to run 9's (the GDS differs only
in its time stamp). Detailed routing peaked at 24.2 GB in the route stage and 25.1 GB in the ECO.
The stages ran from 11:20 to 13:12 and the command and our checks until 13:35::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks in the same target passed with run 9's figures (clock tree in both modes, scan
shift through 16 chains in 838 cycles, four-state start-up on the RTL and the netlist, SLVT
7,868 of 68,476, slices 640 of 640, floorplan 48.10% and 1.5:1).

Open
====

- The cell count, 68,476, is 37% above the goal of about 50,000 at the smallest TAPS that the plan
  accepts (runs/trial-placement.rst).
- The drc check draws 59 of the die's 294 windows; the others were not run (``--seed`` draws
  other windows).
- The SRAMs are black boxes with typical timing views only, so paths and power that touch them
  are estimates, as the command notes.
- Hold at FF is +5.9 ps, at an SRAM data input of capture buffer 3.
