==========================================
Release 1.3: run 16, ECO 1 in all layers
==========================================

Release 1.3 makes ECO 1, the sticky saturation flags and ID version 2 (doc/interface.rst,
Saturation flags), as a full-layer change on release 1.2's base: new cells in free sites beside the
logic they serve, every base cell in its place, and the wires of every net that the change does
not reach kept. Run 16 built the base and ECO 1 in one build folder on a fresh clone, and the
metal-only attempts of release 1.2 stay as that release's record (runs/release-1.2.rst).

The base: run 16
================

Run 16 began on a fresh clone of commit 11a19d1 with an empty build folder
(/var/cache/heq/rel14-build), on cores 0 to 7: ``make build/heq/final.gds views CPUS=0-7
THREADS=8`` ran from 19:35 to 21:01 UTC and ended with status 0. The base's flow scripts and RTL
are those of commit 1b30edc, and the rebuilt final DEF has the same checksum as run 15's
(``0c4697e1ade611197143e0ea13491b0e``), so every base figure of release 1.2 stands
(runs/release-1.2.rst). The base's ECO stage printed the same line as in run 15::

   eco: before -7.658651521374178 ps setup, 2.201863700173863 ps hold, 3 slew and 0 capacitance violations

The clone was then brought to each commit of the ECO named below with ``git pull``; none of them
changes an input of a base stage, so make rebuilt none. ``make signoff`` at commit 5e1d066 signed
off the base with the record and ran our own checks on it::

   SIGNOFF PASS heq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan shift: PASS, 16 chains over 838 cycles
   SLVT cells 5448 of 64705 (8.4%) on final.odb
   check_floorplan: final.odb passed (8805 scan flops on 16 chains, 59 spare flops on none)

The clock tree check passed in both modes and xprop on the RTL and on the netlist. The ECO step of
that run was stopped by hand (attempt 1 below).

ECO 1 in all layers
===================

The new logic is two small modules in eco/: heq_eco1_band.v, once a band, takes each value's
clamp from its 19-bit difference register by two comparisons with constants (``d >= 131,064`` or
``d <= -131,080``) and ANDs it with ``output_valid``, and heq_eco1_flags.v holds the four flags,
their clear by COMMAND bits 5:2 and by a core reset, the STATUS read terms and ID bit 4.
eco/clamp_check.sh compares the band term with the combiner's rounded clamp over every 19-bit
difference and fails on a wrong constant::

   clamp_check: 524288 differences, 262145 clamped, 0 mismatches (HIGH 131064, LOW -131080)
   mismatch: difference 131063, clamp 0, band term 1 (I) 1 (Q)
   clamp_check: a wrong constant fails, as it must

flow/eco1_synth.tcl maps both modules with the base's cell settings, and flow/eco1_cells.tcl
creates their cells (names ``eco1_*``) in the base's final database. It finds ``start_write`` and
the offset decodes by their logic function, as release 1.2's rewiring did, and the other taps by
register name. Each new cell goes to the mean of the pins it connects, with the set terms and
``output_valid`` left out of the means, so the clamp logic stands beside the difference registers
and the flag logic beside the register block, and only the four set terms cross the die.
``output_valid`` reaches the set gates through one BUFx4 at ``corrected_valid_reg`` (H1). The
314,626 fillers are removed and every base cell is locked while the new cells are legalized, and
the finish stage fills the rows again (H2). The flag flops hang on the nearest free-running
``core_clk`` group buffer (``clknet_free_66``) and go onto four of the seven 581-flop core chains
(1, 3, 5 and 7), next to the nearest flop of each. The route (flow/eco1_route.tcl) routes the nets
that the change adds or touches beside the kept wires, and then compares every other wire with
the base's.

Attempt 1: the touched nets alone
---------------------------------

With only the 305 touched nets routed again, the router's markers stood among the new cells.
The first trial, on run 15's base, ended its first pass with 695,861 markers at 40%, because the
stage's extractions had rewritten every wire and dropped the router's patches. From commit 0e838f6
the stage puts the base's wire back on every untouched net before it saves (64,186 wires). The
route then left 21 M2 shorts from its 7th pass to its 33rd, when it was stopped. In run 16 ``make signoff`` at
5e1d066 reached the same route at 21:38 UTC, and it was stopped at 21:54 with the trial. With the
passes cut at 24 (commit a92d69b, ``make signoff-eco1`` from 21:54), the route ended at 73 markers
among the flag logic's cells near (50 to 60, 87 to 97) um, and routing the 47 nets they named again
left 74. It was stopped at 22:35.

Attempt 2: the nets over the new cells routed again
---------------------------------------------------

From commit 319ba28 every untouched net whose global route runs on M1 to M3 over a new cell is
routed again with the touched nets (901 nets). Run 16's route then ended with no marker::

   cells added                   128
   nets touched                  305
   nets over new cells           901
   nets routed again            1206
   wires kept                  63325
   other wires changed             0
   router violations               0

``make signoff-eco1`` at 319ba28 (22:35 to 23:29 UTC, status 2) signed the database off with the
record. Every check passed except
slack and the setup goal::

   PASS  frozen       4 of 4 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 186 s
   FAIL  slack        35 of 36 items passed, 276 s
           fail setup/func/SS: -0.005657 ns (at least 0), request_address[2]_reg/QN to response_data[24]_reg/D; 2 of 18745 endpoints miss, by 0.007846 ns in all
   FAIL  goals        8 of 9 items passed, 0 s
           note: cells_added = 128, with no bound
           note: nets_rerouted = 1112, with no bound
   SIGNOFF FAIL heq_eco1 (not signed off): 27 passed; failed: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

Our own checks passed on it (clock tree in both modes, ``scan shift: PASS, 16 chains over 838
cycles``, xprop, 8.4% SLVT, slices and floorplan). Two causes stood in the paths. The STATUS term
of bit 24 joined its OR3 driver at the input with the most slack, but through an AO21x1 that stood
between the flag logic and the register and took 58.7 ps, and ID bit 5, whose register has a NAND2
driver, took its term through two gates at the D pin (-2.2 ps). The core reset tap, left
unbuffered because its loss on estimates was small, ran some 40 um to the flag logic once routed,
and took ``chan_strobe`` from +36.5 to +2.3 ps and two clock gate enables to +3.3 and +7.2 ps.

Attempt 3: buffered register-block taps, read gates at their drivers
---------------------------------------------------------------------

Commit 9af1512 buffers every tap in the register block at its driver, places each gate that joins
the read multiplexer at the base gate or register it feeds, at SLVT, and sets ID bit 5 with one AND
gate ahead of its NAND driver's input with the most slack (the inverse ID decode is 0 only at the
ID's offset). A trial on run 15's base routed 1,295 nets with no marker, changed no other wire and
read +15.5 ps of setup and +9.9 ps of hold after the route.

Run 16 built it with ``make signoff CPUS=0-7 THREADS=8`` at commit 9af1512, started at 23:40 UTC
in the same folder: the base's sign-off with the record and our own checks again, then ECO 1
from the stage that had changed. The stage created 135 cells, buffered 21 taps (12 difference
registers, the core reset, the four request data bits, ``start_write`` and the three decodes) and
added 4 hold cells on scan hops. The route ended as the trial had::

   cells added                   135
   fillers removed            314626
   nets touched                  312
   nets over new cells           983
   nets routed again            1295
   wires kept                  63243
   other wires changed             0
   router violations               0
   detailed route                882 s

and sign-off passed with the record::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS heq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended at 01:04 UTC with status 0, every own check passing on ECO 1's database
too: the clock tree check in both modes (insertion 204.2 to 242.5 ps at SS and 131.6 to 157.7 ps
at FF on core_clk, skew 38.3 and 26.1 ps), ``scan shift: PASS, 16 chains over 838 cycles``, xprop
on the patched RTL and its netlist, ``SLVT cells 5479 of 64840 (8.5%) on final.odb``, 640 of 640
slice registers within 2 um, and ``check_floorplan: final.odb passed (8809 scan flops on 16
chains, 59 spare flops on none)``. The views were written and read back. ``signoff run
signoff/heq_eco1.toml --release --out /var/cache/heq/rel14-eco1-release`` ran from 00:32 to 01:13
UTC on cores 8 to 11 on the same database::

   SIGNOFF PASS heq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

runs/signoff.csv was renewed by the record of ``heq_eco1``; the rows of ``heq`` came out as in
run 15.

.. table:: New cells of ECO 1 (run 16, build/heq_eco1/reports/eco1_cells.txt)

   ======================  =====
   master                  cells
   ======================  =====
   AND2x2_ASAP7_75t_R      1
   AND2x2_ASAP7_75t_SL     2
   AND3x1_ASAP7_75t_R      8
   AO21x1_ASAP7_75t_SL     4
   AO33x2_ASAP7_75t_R      4
   BUFx2_ASAP7_75t_R       21
   BUFx4_ASAP7_75t_R       1
   HB1xp67_ASAP7_75t_R     4
   INVx1_ASAP7_75t_R       17
   NOR2x1_ASAP7_75t_R      8
   OA21x2_ASAP7_75t_R      16
   OA31x2_ASAP7_75t_R      4
   OR2x2_ASAP7_75t_SL      1
   OR3x1_ASAP7_75t_R       16
   OR4x1_ASAP7_75t_SL      16
   OR5x1_ASAP7_75t_SL      8
   SDFHx1_ASAP7_75t_L      4
   total                   135
   ======================  =====

The four SDFHx1 are the flag flops, the 21 BUFx2 the tap buffers, the BUFx4 carries
``output_valid`` to the set gates and the four HB1xp67 are hold cells on scan hops. The other 105
are the gates of the two modules and the AND gate of ID bit 5. By flavour the 135 cells are 31
SLVT, 4 LVT and 100 RVT, and with them the ECO stays 104 cells under its budget of 239.

.. table:: ECO 1 against the base (run 16, sign-off and our own checks)

   ===============================================  =======================  =======================
   figure                                           base                     ECO 1
   ===============================================  =======================  =======================
   placed cells (spares included)                   64,705                   64,840
   cells without the 944 spares                     63,761                   63,896
   worst setup, ``func``, SS / TT / FF (ps)         +21.0 / +151.3 / +216.7  +15.5 / +150.2 / +217.5
   worst setup, ``shift``, SS (ps)                  +578.6                   +578.9
   worst hold, both modes, SS / TT / FF (ps)        +29.9 / +17.5 / +9.8     +29.9 / +17.5 / +9.9
   logic power, ``func`` at SS (mW)                 23.36                    23.39
   clock, sequential, combinational (mW)            5.60, 7.17, 10.59        5.60, 7.18, 10.61
   IR drop, VDD / VSS                               1.5837% / 1.4922%        1.5837% / 1.4922%
   insertion, core_clk at SS (ps)                   203.8 to 241.3           204.2 to 242.5
   insertion, axi_clk at SS (ps)                    217.0 to 240.1           217.1 to 240.2
   skew at SS / FF (ps)                             37.6 / 25.5              38.3 / 26.1
   timed endpoints                                  47,371                   47,391
   ===============================================  =======================  =======================

The worst setup path of ECO 1 runs from ``u_combiner.difference[133]_reg``, whose tap is buffered,
to ``capture_data[222]_reg``. The paths of ``corrected_valid_reg`` into the capture buffers read
+22.9 ps after the route (+28.8 ps on the base's wires), and ``chan_strobe`` +40.4 ps after placement
(+36.5 ps on the base). Before the route, on extracted wires with the rerouted nets as lumped
global-route estimates, the flow read +21.7 ps setup and -13.1 ps hold, a hold path that was not
traced; after the route it read +15.5 and +9.9 ps, as sign-off did.

The flag flops went onto chains 1, 3, 5 and 7, which now hold 582 flops like eight others, and the
scan shift simulation passed over the 16 chains::

   scan shift: final.odb, chains from build/heq_eco1/scan_chains.txt: 82 582 582 582 582 582 582 582 582 581 582 581 582 581 582 582

G3: the route of attempt 3 changed no wire of a net it did not route (``other wires changed 0``);
the 983 nets over the new cells were routed on purpose and are counted with the rerouted nets.


drc windows over the new cells
==============================

The 135 new cells lie in 26 of the die's 294 tiles. Besides the default draw of the recorded and
the ``--release`` run (the same 59 windows), seeds 1 to 11 were drawn on ECO 1's GDS with
``signoff run signoff/heq_eco1.toml --only drc --seed N -j 1``, each with its own ``--out``, from
00:32 to 01:37 UTC, and ``runs/drc_windows.py --rst --cells`` mapped them against the cells'
boxes (runs/eco_cells_list.tcl). Every draw passed, and seed 8 was the one that reached the tile
with most new cells::

   222 of the 294 windows were drawn and 72 never were. 135 new cells lie in 26 of the tiles, and the runs drew 26 of these and missed 0. The drc check passed in every run.

.. table:: DRC draws on ECO 1's GDS (run 16)

   ==================  =======  ==========  ======  ====  ==============
   draw                windows  not before  in all  drc   new-cell tiles
   ==================  =======  ==========  ======  ====  ==============
   default (record)    59       59          59      pass  10
   default (release)   59       0           59      pass  10
   seed1               59       45          104     pass  13
   seed2               59       38          142     pass  16
   seed3               59       19          161     pass  18
   seed4               59       15          176     pass  19
   seed5               59       11          187     pass  21
   seed6               59       11          198     pass  23
   seed7               59       5           203     pass  24
   seed8               59       9           212     pass  26
   seed9               59       5           217     pass  26
   seed10              59       3           220     pass  26
   seed11              59       2           222     pass  26
   ==================  =======  ==========  ======  ====  ==============

Seeds 12 to 18 had been started as well and were stopped unfinished once the new cells' tiles were
all drawn. runs/drc_eco_draws.sh runs such draws three at a time until that happens; in run 16 the
draws were started by hand on more cores, and the script's own loop was stopped after its first
round.

Run 17: release 1.3 from an empty folder
=======================================

Run 17 rebuilt release 1.3 as a user would. It began on a fresh clone of commit 54dd469, which holds
the lock with speed grade 2's limits, heq_eco1's corrected ``[frozen]`` reason and the flow's level
settings (flow/common.tcl, flow/synth.tcl and flow/floorplan.tcl changed, with every value for
``heq`` as before), with an empty build folder (/var/cache/heq/rel17-build) and an empty HOME, on
cores 0 to 7. One ``make signoff CPUS=0-7 THREADS=8`` ran from 02:25 to 05:24 UTC and ended with status 0.
Since the level settings changed inputs of every base stage, each stage ran on the new scripts.

Both final DEFs equal run 16's by checksum:

.. table::

   =========  ==================================  ==================================
   level      run 16                              run 17
   =========  ==================================  ==================================
   heq        ``0c4697e1ade611197143e0ea13491b0e``  ``0c4697e1ade611197143e0ea13491b0e``
   heq_eco1   ``76119e0f3c2eef3eddd7bd9bb94d0773``  ``76119e0f3c2eef3eddd7bd9bb94d0773``
   =========  ==================================  ==================================

The stages printed run 16's lines, for example the base's ECO stage and ECO 1's route::

   eco: before -7.658651521374178 ps setup, 2.201863700173863 ps hold, 3 slew and 0 capacitance violations
   setup                        21.7       15.5 ps
   hold                        -13.1        9.9 ps
   nets routed again            1295
   wires kept                  63243
   router violations               0

and the sign-off and our own checks gave::

   SIGNOFF PASS heq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan shift: PASS, 16 chains over 838 cycles
   SLVT cells 5448 of 64705 (8.4%) on final.odb
   check_floorplan: final.odb passed (8805 scan flops on 16 chains, 59 spare flops on none)
   SIGNOFF PASS heq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan shift: PASS, 16 chains over 838 cycles
   SLVT cells 5479 of 64840 (8.5%) on final.odb
   check_floorplan: final.odb passed (8809 scan flops on 16 chains, 59 spare flops on none)

The record that ``--record`` wrote into runs/signoff.csv equals the committed one from run 16 in
every figure of both levels, so every figure of the README's release 1.3 table stands as run 16
gave it, and none differs. The base took 94 minutes to its views (02:25 to 03:59) and its sign-off with our own checks
28 minutes. ECO 1 took 28 minutes to its views (04:27 to 04:55) and its sign-off with our own
checks 30 minutes. The clock tree
check passed in both modes on both levels, and xprop on the RTL and the netlists.
``signoff run signoff/heq_eco1.toml --release`` then ran in the same clone from 05:25 to 05:49 UTC
and gave ``SIGNOFF PASS heq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with
``frozen`` among the passes.

Hold before ECO 1's route
=========================

flow/eco1_route.tcl reads timing before its route with the rerouted nets' wires taken off and
their global-route capacitance lumped on each net. That reading gave +21.7 ps of setup and
-13.1 ps of hold, while the routed database gave +15.5 and +9.9 ps. We ran a copy of the stage on
run 16's database before the route (build/heq_eco1/cells.odb), with the detailed route left out
and the reading's worst hold paths and lumped loads written out:

.. code-block:: text

   -    set stopped [catch {detailed_route {*}$route_arguments} message]
   +    set route_log [utl::teeStringEnd]
   +    set stopped 0
   +    set message {}
   +    break
   +set before [violations]
   +report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded ...
   +(and each lumped load written to before_caps.txt)

It read +21.7 and -13.1 ps as the stage had, so the route plays no part. The worst hold path is a
capture word into a capture buffer:

.. code-block:: text

   Startpoint: capture_data[162]_reg (core_clk)
   Endpoint: u_adapt.u_buffers.g_buffer[2].u_buffer.u_ram (core_clk)
        119.97 ^ capture_data[162]_reg/CLK  (via u_combiner.u_gate_output.u_icg_copy24)
        158.81 ^ capture_data[162]_reg/QN
        165.66 v _055754_/Y (INVx2_ASAP7_75t_R)
        179.31 v wire7075/Y (BUFx6f_ASAP7_75t_R)
        186.40 v u_adapt.u_buffers.g_buffer[2].u_buffer.u_ram/wd_in[50]
        147.57 ^ u_ram/clk, +8.00 uncertainty, -6.05 pessimism, +50.00 hold (fakeram_256x64)
        -13.13   slack (VIOLATED)

All 983 untouched nets that the route lays again over the new cells got 0 fF from the estimate.
The global route runs while those nets still hold their base wires, so it leaves them without a
route of its own, and the estimate then finds no wire for them. In the reading they had neither a
wire nor a load. Three of them are on this path: the capture word's net ``capture_data[162]``
between the inverter and the repeater, the launch register's gated clock
``u_combiner.clk_output_copy24`` and the core clock's root net ``clknet_0_core_clk``. The launch
clock and the data both arrived early, and the SRAM's 50 ps hold requirement failed by 13 ps. The
route gave these nets real wires, which is why the path closed at +9.9 ps.

The reading before the route is therefore not to be trusted for the nets routed again over the new
cells. runs/eco1_hold_before.tcl makes it as it should be made, with every rerouted net's wire taken
off before the global route, so that each gets an estimate. On the same database (``STAGE=cells``)
it reads +1.8 ps of setup and +9.7 ps of hold, and on the routed database with each net's routed
capacitance lumped +21.7 and +9.7 ps. A later ECO should take its reading before the route that
way, in the ECO stage itself. flow/eco1_route.tcl is not changed here, because it is an input of
release 1.3's signed-off database.

What failed or went unchecked
=============================

- The IR drop on VSS reads 1.4922%, on the base and on ECO 1 alike, which meets the 1.49% of the
  target at two decimals and not at four.
- The route of attempt 3 takes again the 983 untouched nets whose global route runs over a new cell,
  so sign-off counts 1,195 nets rerouted, not only the 312 that the change touched. Their wires are
  new, and every other wire is the base's.
- The flow's reading before the route showed -13.1 ps of hold on lumped estimates. The path is
  traced below (`Hold before ECO 1's route`_); after the route the worst hold was +9.9 ps.
- Run 16 was not one ``make signoff`` from an empty folder to the end (run 17 then was): the base was built
  at 11a19d1 by ``make build/heq/final.gds views``, the clone was then pulled to each ECO commit, and
  the ECO steps of the first two ``make signoff``/``make signoff-eco1`` runs were stopped or failed
  as recorded above. The final ``make signoff`` at 9af1512 rebuilt no base stage, since none of
  their inputs had changed, and passed with status 0.
- The flags still cannot set at the ports with two taps, so the top-level bench checks that they
  read 0 and eco/flags_tb.sv tests their logic on the RTL of the combiner and the register block.
  No simulation runs the ECO's netlist through a clamp; equiv proves it equal to the patched RTL.
