=====================================
Release 1.1 review: findings F1 to F5
=====================================

Release 1.1's review left five findings on the release runs. F1 asks that the flow's stages after
the tree time the ports as sign-off does. F2 asks why the timed endpoints fell by 180 between run
12 (release 1.0) and run 14 (release 1.1) with the same 8,807 flops. F3 asks to see the
threshold-voltage stage's guards fire. F4 asks where the wire length grew by 4.6%. F5 asks that
the threshold-voltage stage keep its reasons out of its head.
We answered them from the two runs' build folders, which were only read: every database was
copied to a scratch folder first, and nothing in the flow changed. The scripts are
runs/endpoints.tcl and runs/endpoints_compare.py (F2), runs/vt_swap_guards.tcl (F3), and
runs/wire_classes.tcl and runs/wire_compare.py (F4).

F1: port timing after the tree
==============================

The port budgets stand at the register nearest the mean clock arrival (``at_mean_arrival``), and
sign-off picks that register with the extracted parasitics of every corner loaded. The flow's
stages after the tree read the constraints when they opened their database, before any
parasitics, so their reference register, and with it every port budget, could differ from
sign-off's. In run 14 the worst hold path at FF, ``agc_gain[1]`` to ``agc_reg[1]_reg/D`` at
+6.4 ps, was not the flow's worst.

From commit 1b30edc the constraints are read once the stage's parasitics are in
(``read_stage_constraints`` in flow/scan_ports.tcl): after the placement estimate in the tree and
routing stages, and after extraction in the ECO and threshold-voltage stages. On run 15, the base
of release 1.2, the threshold-voltage stage ended at the figures that sign-off then gave for the
final database:

.. table:: Flow against sign-off on run 15's final database

   ====================  ==================================  ==================
   figure                flow/vt_swap.tcl, end of the stage  sign-off
   ====================  ==================================  ==================
   worst setup, SS       +20.957 ps                          +0.020957 ns
   worst hold, FF        +9.770 ps                           +0.00977 ns
   ====================  ==================================  ==================

The two agree within 0.001 ps. The worst hold path at FF is now a shift hop,
``u_dft.sum_35[12]_reg`` to ``u_dft.difference_35[2]_reg/SI``, in both modes, and the port paths
are timed against the same reference in the flow and at sign-off.

F2: timed endpoints
===================

The figure is sign-off's ``timed_endpoints``, the one figure of its ``constrained`` check. We listed
every endpoint of each final database with OpenSTA in each mode, with the libraries read as the
flow reads them and the committed constraints with the tree built. An endpoint counts as timed
when it has a finite setup or hold slack. Parasitics were not read, because whether an endpoint is
timed does not depend on them. The timed endpoints of the two modes add up to sign-off's figure
exactly in both runs:

.. table:: Timed endpoints from runs/endpoints.tcl

   ======  ===============  ===============  ================
   run     ``func``         ``shift``        sum (sign-off)
   ======  ===============  ===============  ================
   12      18,949           28,602           47,551 (47,551)
   14      18,889           28,482           47,371 (47,371)
   ======  ===============  ===============  ================

By kind, only the clock gate copies changed. runs/endpoints_compare.py gave::

   mode   kind                    before   after  change
   func   clock gate ENA             816     756     -60
   shift  clock gate ENA             816     756     -60
   shift  clock gate SE              816     756     -60
   both   all                      47551   47371    -180

A copy's enable is timed in both modes and its scan enable in ``shift`` alone, so each of the 60
copies that run 14 does not have took three endpoints with it. Every other kind has the same count
in both runs: 8,790 register D pins, 8,805 SI pins, 8,805 SE pins (``shift`` only, since ``func``
holds ``scan_en`` at 0), 402 SRAM inputs and 168 output ports. Apart from the gate copies, the
cells that release 1.1 took out or added are buffers (tree, balance, hold and repair buffers, and
synthesis's fanout buffers), which are not endpoints.

The copies are not logic of their own. The tree stage clones each of the 117 synthesized gates,
one copy for each group of at most 16 of its registers within 25 um, and every copy shares the
gate's clock, enable and scan enable. In both runs the 117 gates clock the same 8,193 pins, gate by
gate. In run 14 each gate's registers sit closer together (on the final databases, the mean
distance of a gate's registers from their centre has a median of 10.9 um against 12.6 um, and is
smaller for 82 of the 117 gates), and the clustering splits a closer group less often. 44 gates
lost 81 copies and 11 gained 21.

Nothing that was timed in run 12 is untimed logic in run 14. By name, no endpoint other than a gate
copy went or came. 16 SI pins that were timed in ``func`` in run 12 are untimed there in run 14,
and 16 others the other way round. Each is the head of a chain in the run where it is untimed. A
chain head takes ``scan_in``, which ``func`` holds at 0, and the restitch after the tree chose
other heads. In ``shift`` all 8,805 SI pins are timed in both runs. The endpoints left untimed are
the same in both runs:

- the 16 ``scan_out`` ports in ``func``, under their false path
- the 16 chain heads' SI pins in ``func``
- 32 SRAM outputs that nothing reads (``rd_out[63:56]`` of each capture buffer, the zero field)
- the outputs of 8 port buffers on inputs that the register map ignores (``s_axi_awaddr[1:0]``,
  ``s_axi_araddr[1:0]``, ``s_axi_wstrb``)

The 17 flops whose D is tied low (bit 1 of the low and bit 14 of the high halves of the u·u and
w·w products in each basis generator, and ``u_adapt.u_lms.u_projection.q1_tail[1]_reg``) have no D
endpoint in either run. ``check_setup -unconstrained_endpoints`` found none in both modes of both
databases.

To see that these counts catch a loss, we ran runs/endpoints.tcl on run 14 in ``func`` with
``SDC`` set to a constraint file that holds only the two clocks. It reported::

   func: 28573 endpoints, 18643 timed, 9839 unconstrained by check_setup

and runs/endpoints_compare.py against run 12 then listed 255 endpoints timed before and untimed
after, 239 of them not chain heads.

F3: guards of the threshold-voltage stage
=========================================

flow/vt_swap.tcl has two guards inside its rounds. A swap that does not take (the cell's master
is not the new one after ``replace_cell``) stops the stage with an error. A round that takes the
worst setup or hold slack under its floor goes back whole and writes its worst paths to
``reports/vt_swap_undone_THRESHOLD.txt``. That floor is the lower of the worst slack before the
stage less a 2 ps tolerance and the stage's own floor (25 ps of setup, 12 ps of hold). The stage run
here is that of the checkout, last changed in commit afcc15b. Run 14 ran the one of commit
c231e98, which lacked the first guard.

Both guards are inline code and their settings are set at the stage's top level, so neither can
be reached by calling a proc or by presetting a variable. runs/vt_swap_guards.tcl sources the
unchanged stage on a copy of run 14's ECO database with Tcl write traces that put our values back
as soon as the stage sets its own. It keeps one round (250 ps), which reaches either guard.

- Swap (``GUARD=swap``): a trace on ``before`` puts a cell of the tap master at the head of the
  candidates (the first one found is an end cap). The tap master has no timing model at any
  flavour, which is why the stage leaves such cells out.
- Round (``GUARD=round``): a trace on ``tolerance`` sets it to -20 ps. The round's floor is then
  the stage's own, 25 ps of setup and 12 ps of hold, above the database's worst slacks of +15.8 ps
  and +11.1 ps.

The four runs below were made from the checkout with ``BUILD_DIR`` in the scratch folder and
``LIB_CACHE`` at run 14's libraries, two at a time with 2 threads each on cores 8 to 14. Each took
2 to 5 minutes, most of it in the stage's extraction. The swap guard stopped the stage at its first
swap, with no cell changed::

   vt_swap: 17295 candidates, 1112 cells of the clock network and 2372 cells without timing models left out
   vt_swap_guards: TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_1_1_Right_0 put first among the candidates
   [WARNING STA-0119] liberty cell 'TAPCELL_ASAP7_75t_R' not found.
   vt_swap_guards: the stage stopped: vt_swap: PHY_EDGE_ROW_1_1_Right_0 did not become TAPCELL_ASAP7_75t_R
   vt_swap_guards: PHY_EDGE_ROW_1_1_Right_0 is TAPCELL_ASAP7_75t_L after the stage
   vt_swap_guards: PASS, the swap guard fired

The round guard sent all of the first round back. The worst paths of the undone round
were +15.23 ps of setup (``u_adapt.u_lms.u_update.tap_index[1]_reg`` to ``pair[17]_reg``) and
+11.28 ps of hold (``agc_gain[1]`` to ``agc_reg[1]_reg``), both under the raised floors. The
stage's own end check then stopped it too, since the slack it left was still under the floor::

   vt_swap: threshold 250 ps, 0 swaps kept, 3789 undone; 15.831114260597968 ps setup, 11.109474495878514 ps hold, 0 slew and 0 capacitance violations
   vt_swap_guards: the stage stopped: setup slack fell from 15.831114260597968 to 15.831114260597968 ps
   vt_swap_guards: vt_swap_undone_250.txt, worst paths of the round that went back:
   vt_swap_guards: PASS, the round guard fired

The script's own test was seen to fail on inputs that must not fire a guard. With ``TOLERANCE=2``,
the stage's own value, the round kept 3,778 swaps and undid 11 and ended at +15.23 ps of setup and
+11.28 ps of hold, the same slacks as run 14's first round (whose 6,150 swaps counted the 2,372
taps). The script ended with ``FAIL, the round guard did not fire`` and status 1. With
``FORCED_CELL=u_axi_slave.read_ready_reg``, an LVT flop with slack to spare, the flop became
``SDFHx1_ASAP7_75t_R``, the round kept 3,779 swaps (the flop is counted twice, since it is also
among the candidates) and the script ended with ``FAIL, the swap guard did not fire`` and status 1.
A first try with ``core_reset_reg`` also ended in that failure, but that flop was not swapped in
the 250 ps round, so it did not test a swap that takes.

The end check's message says that the slack fell although it stayed where it was, because the
check is worded for a fall and here only the raised floor was crossed. With the stage's own
tolerance that case cannot arise. The stage's other end checks (hold slack, slew and capacitance
counts) were not made to fire.

The guards were run again on run 15's ECO database with the stage of commit 1b30edc, which also
leaves the 944 spare cells out and reads its constraints after extraction. Both fired as before::

   vt_swap: 17292 candidates, 1108 cells of the clock network, 2372 cells without timing models and 944 spare cells left out
   vt_swap_guards: the stage stopped: vt_swap: PHY_EDGE_ROW_1_1_Right_0 did not become TAPCELL_ASAP7_75t_R
   vt_swap_guards: PASS, the swap guard fired
   vt_swap: threshold 250 ps, 0 swaps kept, 3818 undone; 21.15163608276886 ps setup, 9.26808633545302 ps hold, 0 slew and 0 capacitance violations
   vt_swap_guards: PASS, the round guard fired

F4: wire length
===============

runs/wire_classes.tcl walks every routed net of a database with the wire path iterator of odb and
sums the segment lengths by layer. On both final databases its totals and each layer's sum equal
sign-off's ``wire_length_um`` and ``wire_length_M*_um`` to the micron, and it took 16 s a database.
The nets are sorted into four classes:

- clock: the nets reached from ``core_clk`` and ``axi_clk`` through buffers and clock gates
  (their CLK to GCLK), down to the register and SRAM clock pins. The walk ends at 8,807 flop and
  5 SRAM clock pins in both runs, and finds as many nets as each database types as clock (2,028
  and 1,114).
- scan: the nets whose every load is an SI pin, a ``scan_out`` port or a buffer that feeds only
  such loads (the SI hold buffers, the scan port nets), and the ``scan_en`` tree.
- hop: a flop's QN net that feeds the next SI pin and functional loads as well. The ASAP7 scan
  flop has only QN, so nearly every chain hop shares its wire with the data.
- data: every other signal net.

.. table:: Routed wire length by class (um)

   =====  =======  ========  =======  ========  =======  ======
   class  nets 12  run 12    nets 14  run 14    change   HPWL
                                                         change
   =====  =======  ========  =======  ========  =======  ======
   clock  2,028    21,370    1,114    19,187    -2,183   -2,325
   scan   3,695    14,520    652      10,686    -3,834   -3,811
   hop    9,120    64,457    8,806    71,073    +6,616   +6,180
   data   54,152   248,852   53,741   264,435   +15,583  +14,337
   all    68,995   349,199   64,313   365,381   +16,182
   =====  =======  ========  =======  ========  =======  ======

.. table:: Change by layer and class, run 12 to run 14 (um)

   =====  ========  ========  =======  ======  ======  ======  ======
   layer  run 12    run 14    change   clock   scan    hop     data
   =====  ========  ========  =======  ======  ======  ======  ======
   M2     118,031   121,550   +3,519   -13     -2,997  -1,623  +8,152
   M3     128,161   138,733   +10,572  -653    -849    +6,919  +5,154
   M4     59,251    61,632    +2,381   -644    -9      -260    +3,294
   M5     12,457    13,962    +1,505   -366    +22     +1,346  +504
   M6     30,995    29,003    -1,992   -535    +1      +54     -1,513
   M7     304       501       +197     +28     0       +179    -10
   =====  ========  ========  =======  ======  ======  ======  ======

The growth is in the data nets, and it comes from placement. The routed length of the data nets
follows their half-perimeter (routed over HPWL 1.10 in both runs), so the router took no longer
detours. Their half-perimeter was already 15,105 um longer on run 14's placed database (230,121
against 215,016 um), before the tree, the restitch or any hold buffer. The data nets that have the
same driver and number of loads in both runs are 9.9% longer in HPWL on the placed databases
(49,300 nets, 155,469 to 170,834 um) and 9.3% longer routed on the final ones (49,523 nets, 164,677
to 179,959 um). So the same logic was placed further apart.

The only change to the placement stage was the undoing of the buffers that timing-driven placement
adds (``-keep_resize_below_overflow 0``), and the placer's logs part at that point. They are the
same up to the first timing-driven iteration, where run 12 kept 3,020 new buffers in place of 2,465
of synthesis and run 14 undid them. From there run 14's placement stays longer::

   run 12  [INFO GPL-0101]    Iter: 365, overflow: 0.193, keep resizer changes at: 1, HPWL: 243648860
   run 14  [INFO GPL-0101]    Iter: 365, overflow: 0.194, keep resizer changes at: 0, HPWL: 260956213
   run 12  [INFO DPL-0022] HPWL after           284495.5 u
   run 14  [INFO DPL-0022] HPWL after           301797.8 u

.. table:: Data nets by driver, routed (um)

   ====================================  =======  ========  =======  ========  =======
   driver                                nets 12  run 12    nets 14  run 14    change
   ====================================  =======  ========  =======  ========  =======
   logic and inverters of synthesis      49,762   140,437   49,762   163,947   +23,510
   buffers of synthesis and of repair    3,100    72,996    2,721    68,711    -4,285
   SRAM outputs                          384      30,543    384      27,527    -3,016
   ports, port and hold buffers, other   906      4,876     874      4,250     -626
   ====================================  =======  ========  =======  ========  =======

Run 14 keeps 2,301 of synthesis's fanout buffers (53,055 um of output wire) and has 420 repair
buffers (15,656 um), where run 12 had 3,095 repair buffers, nearly all of them from placement
(72,981 um), so the buffer nets themselves shrank. The growth is on the nets of the logic. Why the
placer spreads the same logic wider when it keeps synthesis's buffering was not found.

The other classes move as the release 1.1 changes predict:

- Hop nets grew by 6,616 um. The straight distance from each QN to the SI that it feeds, summed over
  the 8,789 hops from a flop, was 20,723 and 20,843 um in runs 12 and 14 after placement, 21,018 and
  22,606 um after the tree stage, which restitches the chains in run 14, and 21,923 and 23,724 um
  on the final databases. So the restitch along the tree made the hops about 1,600 to 1,800 um
  (8%) longer. The rest of the growth is mostly the spread of the flops' functional loads, already
  3,350 um of HPWL at placement.
- Scan nets fell by 3,834 um, almost all with the hold buffers on SI hops (3,412 output nets and
  5,024 um in run 12, 361 and 685 um in run 14).
- Clock nets fell by 2,183 um: the balance buffers' nets by 510 um (1,058 to 168 buffers), the
  builder's tree by 1,249 um, the gate copies' outputs by 906 um (816 to 756 copies) and run 12's
  long-wire repeaters on the tree by 390 um, against 907 um for the 98 new BUFx6f groups of
  free-running registers.
- The threshold-voltage stage changes no wire.

Sign-off's wire capacitance rose with the data wires, from 55.93 to 59.37 pF. Trial 6, which undid
the placement buffers, drew 0.39 mW more combinational power than trial 2, which kept them
(runs/release-1.1.rst, Changes after run 13). Longer data wires fit that, but the power was not split by net
here.

F5: the head of the threshold-voltage stage
===========================================

flow/vt_swap.tcl opened with a summary of the stage. From commit 1b30edc it opens with a one-line
title and short labels, and the reasons (the rounds and their thresholds, the floors, the
tolerance, why the finish stage applies the list, why spares are left out) are in the plan,
*Pintlehook-HEQ design plan*, Threshold voltage mix.

Commands
========

From the checkout, with ``RUN14`` run 14's ``heq`` build folder, ``S`` a folder that holds the
copies of the databases and ``LIB_CACHE`` set to each run's ``lib`` folder, on cores 8 to 14::

   ODB=$S/run14/final.odb MODE=func LIST=$S/endpoints/run14-func.txt THREADS=4 \
       taskset -c 8-14 openroad -no_splash -exit runs/endpoints.tcl
   python3 runs/endpoints_compare.py $S/endpoints/run12-func.txt $S/endpoints/run12-shift.txt \
       $S/endpoints/run14-func.txt $S/endpoints/run14-shift.txt
   cp $RUN14/eco.odb $S/vt/
   GUARD=swap BUILD_DIR=$S/vt THREADS=2 \
       taskset -c 8-14 openroad -no_splash -exit runs/vt_swap_guards.tcl
   GUARD=round BUILD_DIR=$S/vt THREADS=2 \
       taskset -c 8-14 openroad -no_splash -exit runs/vt_swap_guards.tcl
   ODB=$S/run14/final.odb NETS=$S/wires/run14.nets \
       taskset -c 8-14 openroad -no_splash -exit runs/wire_classes.tcl
   python3 runs/wire_compare.py $S/wires/run12.nets $S/wires/run14.nets

runs/endpoints.tcl took about 50 s a database and mode. runs/wire_classes.tcl also ran on the
placed and tree databases of both runs (``place.odb``, ``cts.odb``) for the figures after those
stages, and runs/wire_compare.py split its net lists by driver.

Not checked
===========

- The slacks themselves were not compared, only whether each endpoint is timed, and only with the
  committed constraints. The flow's own constraints with the scan ports free were not listed.
- Why run 14's placement spreads the same logic about 10% wider was not found, and no placement
  was rerun to test a cause.
- The copies' clustering was not rerun, so the link between the closer registers and the 60 fewer
  copies is read from the clustering rule, not reproduced.
- Only the first round of the threshold-voltage stage ran in each guard test, on run 14's ECO
  database, and the stage's end checks on hold, slew and capacitance were not made to fire.
- The power of the longer data wires was not measured.
