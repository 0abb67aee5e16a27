============================================
First routed pass and the rebuilt clock tree
============================================

Run 6 took the committed flow of run 5 (commit 67bf266) from the placed database through the clock
tree, global and detailed routing, and then straight to fill and GDS on a scratch copy, to find
what the later stages and sign-off would object to. Run 7 is the same flow with the clock tree
rebuilt and the faults of run 6 fixed at their cause.

Run 6
=====

Detailed routing finished with no router violation and no unrouted net after 2,833 s on 8
threads (23.5 GB). Global route had no overflow, and after repair +4.5 ps of setup at SS and
+10.1 ps of hold at FF. ``signoff run --only timing,layout,equiv -D stage=route`` on the routed
database then found five faults of the flow:

::

   FAIL  grid         fail pins: 11982 supply pins are on no net of their kind
   FAIL  electrical   fail slew/func/SS: 23 pins over; worst u_adapt.u_lms.u_projection.q1_tail[1]_reg/D 1.394 ns (at most 0.32)
                      fail port_buffers: 45 ports meet logic with no buffer or pad between
   FAIL  slack        fail setup/func/SS: -0.009417 ns, request_address[10]_reg/QN to response_data[29]_reg/D
                      fail hold/shift/SS: -0.050447 ns, scan_in[12] to slice[1].u_basis.sum_u[2]_reg/SI
   ERROR ir           the current of wire6671, load_slew6672, load_slew6673 and 5988 more cannot be counted

.. table::

   =======================================  ==========================================================
   fault in run 6                           cause and fix in run 7
   =======================================  ==========================================================
   supply pins of repair cells unconnected  route.tcl and cts.tcl did not run global_connect after
                                            their repairs; they do now
   1.39 ns slew on a tie net                synthesis gives one TIELO to the whole design, which drove
                                            52 loads across the die; repair_tie_fanout gives each load
                                            its own before the tree
   45 ports without a buffer                nothing buffered the ports; cts.tcl now gives each data
                                            port a BUFx2 of its own beside the pin
   -50 ps hold from scan_in in shift mode   the flow's repairs saw scan_in only under case analysis;
                                            flow/scan_ports.tcl frees the scan ports with the shift
                                            mode's minimum budgets before each repair
   -9.4 ps setup at SS                      left to the ECO stage
   =======================================  ==========================================================

Fill and GDS of the routed database passed ``drc``, ``lvs``, ``routing`` and ``grid``
(``--only drc,lvs,routing,grid``, with ``grid`` after the fill stage's global_connect). The deck
ran on 59 of the die's 294 windows. The views target wrote every view from that database. Sign-off
measured 126.3 ps of clock skew and 131.2 ps of clock slew on this tree.

Clock tree
==========

The tree of run 5 missed insertion by 41 ps and skew by 12.5 ps at placement. Reading the latest
paths showed three causes. The gated branches had trees of their own below each gate, two or three
buffers deep, after a gate that could be 50 um from some of its registers (the ``tap_data`` gates
drove registers on both sides of the tap store). The builder kept its branch points off the macros,
and every branch point of the west half stood on the tap store's east edge, so the west registers
were reached over a 54 um wire back west. And the long-wire repeaters stood 50 um from their loads,
which put two of them next to their drivers on every path.

cts.tcl now clones each clock gate, one copy for each group of at most 16 registers within 25 um,
hands only the two port nets to the tree builder, moves every tree buffer to the centre of its
loads, spaces repeaters evenly at up to 65 um, hangs the SRAM clock buffers below the nearest leaf
of either tree and balances with SLVT BUFx4 delay buffers placed as high in the tree as they serve.
Scratch copies of the placed database gave, with the placement estimate:

.. table::

   ==============================================  ==========  ==========  ==========  ==========
   figure at SS, midway between early and late     run 5       clones      + moved     committed
   ==============================================  ==========  ==========  ==========  ==========
   latest register before balance, ps              n/a         339.7       309.1       294.1
   core_clk insertion, max ps                      390.9       n/a         n/a         305.9
   skew over both clocks, ps                       92.5        n/a         n/a         33.7
   balance buffers                                 n/a         2,969       1,260       1,058
   ==============================================  ==========  ==========  ==========  ==========

The middle columns are intermediate scripts. checks/clock_tree.tcl passes on the committed script
in both modes at placement, with 305.9 ps and 33.7 ps at SS and 198.5 ps and 23.6 ps at FF, and
sign-off's ``equiv`` and ``structure`` pass on that database with the 699 gate copies.

Run 7
=====

Run 7 routed the committed script of the new tree (commit 013b119) with 8 threads. Global route
had no overflow, -1.6 ps of setup at SS and +10.1 ps of hold at FF after repair, and detailed
routing took 1,506 s with no violation and no unrouted net. The ECO stage then met +12.6 ps of
setup, -20.6 ps of hold and 6 slew violations, repaired them with 14 cell changes, and crashed in
detailed routing beside the old wires:

::

   Completing 100% with 1647147 violations.
   Error: checkConnectivity break, net chan_data[2]

eco.tcl therefore routes the whole design again after an ECO, as it did before. The routed
database without ECO went through fill and GDS and a whole sign-off run on a scratch copy
(``-D stage=run7f``): 23 checks passed, among them bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, clocks, routing, drc and lvs.

::

   FAIL  electrical   fail slew/func/SS: 6 pins over; worst u_adapt.u_tap_regs.g_branch[3].g_tap[0].u_gate.u_icg_copy3/ENA 0.3286 ns (at most 0.32)
   FAIL  parasitics   fail SS: 570 of 68940 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  slack        fail hold/shift/SS: -0.028189 ns (at least 0), scan_in[2] to u_pfb.g_branch[2].taps[57]_reg/SI; 3 of 28432 endpoints miss
   ERROR power        error run: the parasitics do not fit the layout (net port_buffer_chan_data\[82\] not found)

The slew and hold misses are what the ECO stage repairs. The parasitics, power and IR faults came
from the port buffers, whose names kept the port's brackets, which the netlist and SPEF writers
read as bus bits. The ECO stage now renames them. Sign-off measured 36.7 ps of clock skew, 32.9 ps
of clock slew and 285.0 ps of latency. Our clock check on the extracted layout gave, in both modes:

.. table::

   ============  ==============================  ==============================  ========
   corner        core_clk min/mean/max ps        axi_clk min/mean/max ps         skew ps
   ============  ==============================  ==============================  ========
   SS            249.5 / 264.4 / 286.2           274.3 / 285.0 / 292.8           43.3
   FF            160.1 / 170.5 / 186.7           176.4 / 183.2 / 188.3           28.2
   ============  ==============================  ==============================  ========

The scan shift simulation passed through all 16 chains (838 cycles), the SLVT share was 11.5%
and all 640 slice registers stood within 2 um of their sites.

One ECO run was lost because eco.tcl was edited while the stage ran: OpenROAD reads its script as
it goes (the stop fell where the edit had shifted the text), and the run stopped with
``invalid command name "mary"`` after routing. Scripts are not edited while a stage runs.

Run 8
=====

Run 8 is the design of record. It is run 7 with the M5 straps at half the pitch (for the SRAM
supply drop of run 6) and the ECO fixes, from the floorplan on, in a build folder of its own with
8 threads. Placement and the clock tree came out as in run 7. Global route had no overflow, +4.0
ps of setup at SS and +10.1 ps of hold at FF, and detailed routing took 1,654 s (peak 24.0 GB)
with no violation. The ECO stage renamed 578 port buffers and nets, found +10.8 ps of setup,
+3.9 ps of hold and 5 slew violations, changed 6 cells and routed the design again:

::

                              before      after
   setup                        10.8       10.9 ps
   hold                          3.9        5.4 ps
   slew                          5.0        6.0
   router violations               0
   unrouted nets                   0

Fill and GDS followed, and ``signoff run signoff/heq.toml -D stage=run8 --record`` judged the
final database (runs/signoff.csv):

.. table::

   ================  ============================================================================
   check             run 8
   ================  ============================================================================
   slack             pass in both modes at SS, TT and FF: setup +10.9 ps (func, SS), hold +5.4 ps
                     (FF)
   clocks            pass: skew 41.2 ps, clock slew 34.1 ps, latency 285.4 ps
   ir                pass: 1.59% (10.0 mV) worst
   power             72.8 mW on the workload, 45.8 mW of it in the SRAMs' Liberty views
   function          bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings pass
   electrical        fail: 6 enable pins of clock gate copies at up to 0.3232 ns (limit 0.32)
   routing           fail: 17 rule items, 4,300 corner spacing markers among them
   drc               fail: V1.M2.EN.2 16,052, M3.S.6 972, M2.S.6 105 and 3 more rules
   lvs               fail: 4 M2 shapes of the database missing from the GDS
   ================  ============================================================================

The routing and DRC markers are the router's patch wires, lost because eco.tcl saved its database
after extract_parasitics, which drops them. Sign-off says so itself::

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Run 7's routed database, never extracted before it was saved, passed routing and drc. eco.tcl now
saves before each extraction; the stage has not been run again. The 4 missing M2 shapes lie where
KLayout joined wires with segments shorter than their width while it streamed the DEF; finish.tcl
lets that note through, so the loss shows only in sign-off.

Our own checks on the same database all passed: the clock check in both modes (293.0 ps and
43.2 ps at SS, 190.2 ps and 29.9 ps at FF), the scan shift through 16 chains in 838 cycles, the
four-state start-up (131 cycles, no unknown control output), the SLVT share (7,862 of 68,467
cells, 11.5%), the slices (640 of 640 within 2 um after the tree and on the final database) and
the floorplan (48.10%, 1.5:1 core and die).

Open after run 8, each in signoff/pending: the routing and DRC markers of the lost patch wires
(next, the ECO stage again with the fixed eco.tcl, then fill, GDS and a whole sign-off run), the 6
enable pins over the slew limit, which the ECO's repair_design did not take, and the 4 M2 shapes
that KLayout drops where it joins short wire segments. Not run: ``make signoff`` in one piece from
a clean checkout. All of these were settled by runs 9 and 10 (runs/first-signoff.rst).
