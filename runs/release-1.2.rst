=======================================
Release 1.2: run 15, the base and ECO 1
=======================================

Release 1.2 is release 1.1's block with 944 spare cells, signed off as the base (level ``heq``),
and a first functional change, the sticky saturation flags of ECO 1 (level ``heq_eco1``), made on
that base's routed database by rewiring spare cells only. Run 15 built both in one build folder:
the base from an empty folder at commit 1b30edc, and ECO 1 on top of it once its scripts were
committed.

The base: run 15
================

Run 15 was made on a fresh clone of commit 1b30edc with an empty build folder, on cores 0 to 7:
``make signoff CPUS=0-7 THREADS=8`` started at 11:10 UTC and ended at 13:39 with status 0, and
``signoff run signoff/heq.toml --release`` ran from 13:39 to about 14:03 on the same cores. Other
jobs used cores 8 to 14 meanwhile. Both runs ended in SIGNOFF PASS::

   SIGNOFF PASS heq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks passed on the same database: the clock tree check in both modes, the scan shift
simulation (``scan shift: PASS, 16 chains over 838 cycles``), xprop on the RTL and the netlist, the
SLVT share (5,448 of 64,705 cells, 8.4%), the slice check (640 of 640 within 2 um) and the
floorplan check (8,805 scan flops on 16 chains, 59 spare flops on none). The views were written
and read back.

Spare cells
-----------

The tree stage inserted 59 clusters, 53 on the grid and 6 beside the register block, the combiner
and output registers and the LMS strip::

   spare cells: 944 cells in 59 clusters, 53 on the 21.0 um grid and 6 beside the register block, the combiner and output registers and the LMS strip
   spare cells: 37 of 59 cluster flops within 15.0 um of a free-running core_clk register

The floorplan check of the current checkout, run on the final database, found every spare as
inserted, all at LVT (the threshold-voltage stage left them out, 944 cells by its own count):

.. table:: Spare cells on run 15's final database

   ==========  =====  ========
   cell        count  flavour
   ==========  =====  ========
   INVx2       118    LVT
   BUFx4       118    LVT
   NAND2xp5    118    LVT
   NOR2xp33    118    LVT
   AND2x2      59     LVT
   OR2x2       59     LVT
   AO22x1      59     LVT
   OAI21xp5    59     LVT
   XOR2xp5     59     LVT
   SDFHx1      59     LVT
   TIEHIx1     59     LVT
   TIELOx1     59     LVT
   total       944
   ==========  =====  ========

Figures against release 1.1
---------------------------

.. table:: The base (run 15) against release 1.1 (run 14)

   ================================================  ======================  ======================  =================
   figure                                            run 14, release 1.1     run 15, base of 1.2     target of 1.2
   ================================================  ======================  ======================  =================
   cells after routing, spares left out              63,789                  63,761                  at most 64,000
   spare cells                                       none                    944                     counted apart
   logic power, ``func`` at SS, spares included      23.37 mW                23.36 mW                at most 24.0 mW
   of it clock, sequential, combinational            5.61, 7.17, 10.59 mW    5.60, 7.17, 10.59 mW
   worst setup, ``func`` at SS                       +13.9 ps                +21.0 ps                at least +11.3 ps
   worst hold, both modes, SS / TT / FF              +20.8 / +13.2 / +6.4    +29.9 / +17.5 / +9.8    at least +4.5 ps
   static IR drop, VDD / VSS                         1.58% / 1.49%           1.58% / 1.49%           1.59% / 1.49%
   insertion at SS, min to max, ``core_clk``         203.1 to 255.9 ps       203.8 to 241.3 ps       at most 350 ps
   skew at SS / FF (both clocks)                     52.7 / 37.9 ps          37.6 / 25.5 ps          within 80 ps
   SLVT share                                        8.7%                    8.4%                    at most 28%
   timed endpoints                                   47,371                  47,371
   wire length                                       365,381 um              366,292 um
   ================================================  ======================  ======================  =================

The VSS drop is 9.40 mV, 1.4922% of 0.63 V, as in run 14. The insertion of ``axi_clk`` is 217.0 to
240.1 ps at SS and 139.8 to 154.9 ps at FF, and ``core_clk``'s 131.4 to 156.9 ps at FF. The skew
fell because the latest register came earlier after routing (241.3 against 255.9 ps at SS). The
tree stage itself gave the same mean insertion as in run 14 and added 164 balance buffers against
168; we did not trace the difference after routing further. The setup slack rose because the ECO's full reroute this time moved it up (the ECO stage read
-7.7 ps before its repair and +21.2 ps after, against +15.8 ps in run 14), not by design.

The flow's last stage and sign-off now agree on the worst slacks (runs/review-1.1-findings.rst,
F1): flow/vt_swap.tcl ended at +20.957 ps of setup and +9.770 ps of hold, and sign-off read
+0.020957 and +0.00977 ns.

ECO 1: sticky saturation flags
==============================

ECO 1's function is eco/eco1.patch: the flags in heq_regs on the free-running ``core_clk``, set
from the combiner's clamp of a presented frame, cleared by COMMAND bits 5:2 one by one, and ID
version 2 (doc/interface.rst, Saturation flags). Its function sign-off passed on the patched copy
(``signoff run signoff/heq_eco1.toml --only lock,design,bench`` and ``--only coverage,mutants``):
16 of 16 bench runs, coverage and both mutant bars, with no mutant drawn in the new logic. With
two taps the combiner cannot clamp (the corrected values stay within 8,120), so the top-level
bench checks that every STATUS read shows the flags at 0 and that the ID reads version 2, and the
cases that need a clamp run in eco/flags_tb.sv on the combiner and the register block alone,
which passes on the patched RTL and fails on the base RTL and on eight faulty copies.

flow/eco1_rewire.tcl finds the 16 clamp taps, the inverse of ``start_write`` and the inverse
decodes of ID, STATUS and COMMAND by their logic function under case analysis, and found the same
nets on run 15's final database as on trial databases::

   eco1: the band 0 i high clamp is net _040372_ (1 candidates)
   eco1: the inverse of start_write is net _010983_ (3 candidates)
   eco1: the inverse decode of COMMAND (0x00C) is net _055142_ (1 candidates)

On a trial database (the base's tree database with the first rewiring), sign-off's ``equiv``
proved the rewired netlist equal to the resynthesized patched RTL with nothing left unproved, and
``structure`` passed.

Attempt 1: the flags beside their clamp taps
--------------------------------------------

The first rewiring (commit 6e5286b) built each flag's logic in one cluster beside its band's
clamp taps and took as its flop the spare flop nearest that cluster that had a free-running
``core_clk`` group within 15 um and, in that group, two neighbours on one of the seven shorter
chains (the floorplan check keeps the core chains within one flop of each other). 50 spare cells were used. ``make eco1`` on run 15's build
folder then routed the 112 touched nets beside the kept wires: the first detailed route ended
with 7 markers after one pass and with none after the next, in a single call of the router::

   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   eco1 route: wires changed on spare_10_low

.. table:: Attempt 1, flow/eco1_route.tcl on run 15 (setup at SS, hold at FF)

   ======================  ==========  =========
   figure                  before      after
   ======================  ==========  =========
   setup                   -141.7 ps   -163.4 ps
   hold                    +9.8 ps     +9.8 ps
   slew violations         32          36
   nets touched                        112
   nets routed again                   112
   wires kept                          64,340
   other wires changed                 1
   router violations                   0
   unrouted nets                       0
   detailed route                      840 s
   ======================  ==========  =========

One kept wire changed: the router added one M3 patch to the wire of ``spare_10_low``, a spare
tie net whose connections the rewiring had left as they were (traced in runs/eco-route-method.rst). The stage now lists such a wire with both
versions (reports/eco1_route_wires_changed.txt) instead of stopping, and the finish stage wrote
the GDS. The timing is far from closed. The worst path runs from ``request_address[2]_reg`` on
``axi_clk`` through the COMMAND decode (the inverse of ``command_write`` reaches the spare OR2 at
894 ps) and across the die to the clear gates in the east cluster and back west to a flag flop
that the chain rule had put at x = 35 um: -163.4 ps. The next ones come from ``corrected_valid_reg``,
whose QN now also drove four set gates across the east of the die, and lost about 90 ps on its
existing paths to the capture buffers (-74.7 ps). ``make signoff-eco1`` was started on this database and stopped, since its slack
could not pass. ``signoff run signoff/heq_eco1.toml --only
lock,design,frozen,placement,routing,equiv,structure,slack,electrical,clocks`` then judged the same
database (commit 6e5286b, cores 0 to 7, 15:05 to 15:12 UTC)::

   PASS  equiv        6 of 6 items passed, 90 s
   PASS  placement    4 of 4 items passed, 132 s
   FAIL  electrical   11 of 13 items passed, 133 s
   FAIL  slack        34 of 36 items passed, 135 s
   PASS  frozen       4 of 4 items passed, 139 s
   PASS  clocks       16 of 16 items passed, 318 s
   PASS  routing      6 of 6 items passed, 390 s
   SIGNOFF FAIL heq_eco1 (not signed off): 8 passed; failed: slack, electrical

The frozen check found 0 changes to the base layers, pins, pin order and outline, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and
``nets_rerouted`` 113 (sign-off counts the tie net's patched wire too). Routing found 0 opens,
shorts and rule violations. The misses are setup at SS (-0.16343 ns, 83 of 18,745 endpoints),
output setup at SS (``chan_strobe``, -0.029 ns) and slew at SS (36 pins, the worst at the east
clusters' inputs, 0.431 ns against 0.32 ns). Hold was +9.8 ps, as in the base.

Attempt 2: set term at the taps, flop at the register block
-----------------------------------------------------------

The second rewiring (commit 5e05798) kept only the set term beside the taps,
driven on by a BUFx4, put the clear and hold terms and the flop beside the register block so that
``command_write`` meets only the last gate, and gave ``corrected_valid_reg`` one spare BUFx4
beside it for the four set terms. It used 59 spare cells. Timed on the rewired database with
placement estimates (not routed), the clear paths met, but every flag's set path missed by 75 to
123 ps::

   spare_17_SDFHx1_0/D setup -123.324463
   spare_11_SDFHx1_0/D setup -104.529274
   spare_36_SDFHx1_0/D setup -90.228493
   spare_30_SDFHx1_0/D setup -74.727783

The clamp decision is the end of the rounding adder's carry chain: band 1's high clamp arrives
962 ps after the clock edge at the port, about 700 ps after the difference register's clock, and
the capture edge leaves the flop about 1,067 ps. Seven gates and a wire across the die do not fit
in the 105 ps left.

Cause, and what a full-layer change would add
---------------------------------------------

After three attempts ECO 1 is listed as missed. Its best routed figure is attempt 3's, -155.2 ps
of setup at SS with 0 cells added, removed or moved and 114 nets routed again. Attempt 1's routed
database, at -163.4 ps, is the one that sign-off judged (frozen passing), and attempt 3's estimate
put the two flags near their taps at +0.3 and -11.6 ps.

The flag must take its set term from the end of the combiner's critical chain and its clear term
from the AXI decode at the other side of the die within one cycle, and the spare flops that can
join a free-running group with a scan neighbour on a shorter chain lie away from both. The
metal-only change leaves about 100 ps after the clamp, which allows two or three fast gates and no
long wire, and about 150 ps after ``command_write``, which must also cross the die. ECO 1 is
therefore not closed, and no sign-off of ``heq_eco1`` on a routed database has passed.

Attempt 3: the flop beside the taps, the late signals at the last two gates
---------------------------------------------------------------------------

The third rewiring (the checkout's flow/eco1_rewire.tcl) takes as each flag's flop the spare flop
nearest its clamp taps that fits the clock and chain rules, and lets the high clamps and
``command_write`` meet only the last two gates::

   data = (sat & ~reset) & command_write_n | (output_valid & ~reset) & (high_i | high_q)
        | (output_valid & ~reset) & (low_i | low_q) | (sat & ~reset) & request_data_n

built from an OR2 and a NAND2 beside the taps, two AO22, an OR2, two NOR2 and an INV, 51 spare
cells in all. Sign-off's ``equiv`` passed on it against the patched RTL. Timed with placement
estimates, the two flags whose flops stand near the taps came close, and the other two did not,
because the nearest flops that fit the rules stand 117 and 140 um from their taps (the same flops
as in attempt 1)::

   spare_35_SDFHx1_0/D setup 0.297318
   spare_29_SDFHx1_0/D setup -11.594171
   spare_23_SDFHx1_0/D setup -138.161926
   spare_11_SDFHx1_0/D setup -278.365540

With the flop beside the taps the logic reaches about 0 ps of slack, still under the +11.3 ps
goal, and the chain rule keeps two of the four flops far away. The attempt was routed all the same
(flow/eco1_route.tcl at commit 502b255, in a scratch folder on run 15's base, cores 0 to 7): four
passes of one router call brought it from 34 markers to 0, and the same spare tie net's wire
gained the same patch.

.. table:: Attempt 3, flow/eco1_route.tcl on run 15 (setup at SS, hold at FF)

   ======================  ==========  =========
   figure                  before      after
   ======================  ==========  =========
   setup                   -178.8 ps   -155.2 ps
   hold                    +9.8 ps     +9.8 ps
   slew violations         26          28
   capacitance violations  2           1
   nets touched                        114
   nets routed again                   114
   wires kept                          64,339
   other wires changed                 1
   router violations                   0
   detailed route                      775 s
   ======================  ==========  =========

The worst paths are the far flags' set paths, ``u_combiner.difference[133]_reg`` to
``spare_11_SDFHx1_0`` (-155.2 ps) and ``difference[113]`` to ``spare_23_SDFHx1_0`` (-94.0 ps), then
a STATUS read bit (``request_address[5]_reg`` to ``response_data[25]_reg``, -32.8 ps) and
``chan_strobe`` (-26.9 ps). No sign-off was run on it.

A change that may add cells would place, for each band, one SDFHx1 and two or three gates beside
that band's clamp logic in the combiner, on a free-running leaf there, stitch the four flops into
the east chains and move flops between chains so that they stay within one flop of each other,
and add a BUFx4 repeater on ``command_write``'s inverse across the die and one on
``corrected_valid``'s inverse beside its flop. A metal-only change of this kind needs spare flops
near the combiner on chains with room, which the spare plan did not reserve.
