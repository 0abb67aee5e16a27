========================
Release 1.0: runs 11, 12
========================

Run 12 is the release run. It was made on a fresh clone of commit 4c43d32 with an empty build
folder, as ``make signoff CPUS=0-7 THREADS=8`` followed by ``signoff run signoff/heq.toml
--release`` on the same final database. Run 11 was a trial of the new functional constraints
before it: commit fd9ed52 in a copy of run 10's build folder, from placement on, with the same
command.

Changes since run 10
====================

- The specification's limits now hold the outline of the RTL freeze as a goal on
  ``die_area_um2`` (27,997 to 27,998 um2).
- ``scan_out`` in ``func`` has a zero output delay and a false path with its reason, in place of
  case analysis 0 (design review L1). The flow lifts the false path for hold repair as it lifted the
  case value. On run 10's database the flow's timing picture of the 16 ports was the same before
  and after.
- The floorplan check reads the final database in ``make signoff``, and its routing-layer part
  decodes the routed wires (L2). Comments and the plan follow the code, and the plan lists the
  timing exceptions.
- ``make views`` reads every view back and writes the scan chain order as a view.
- The periodic run checks the due cycle and the held-bank write against the interface
  specification in every cycle from 4 before to 6 after the due cycle (L3). The lms run goes on with
  14 projection rounds that catch a fault in any bit of the projection sums (L4). New checks in
  the reset runs answer survivors of the further mutant draws (runs/mutant-draws.rst).

The RTL is unchanged since 933982d.

Run 11
======

The new constraint files change the content stamps of the place, clock tree, route and ECO stages,
so run 11 redid them. Each database came out byte for byte equal to run 10's (place.odb, cts.odb,
global_route.odb, route.odb and eco.odb by MD5), so the finish stage was not redone. Sign-off ended
in SIGNOFF PASS with 27 checks passed, and every figure equalled run 10's except
``excepted_endpoints``, which rose from 8 to 24 with the 16 ``scan_out`` ports under the false
path.

Run 12
======

``make signoff`` ran from 16:59 to 19:11 UTC on cores 0 to 7 with 8 threads: the stages to GDS
until 18:41 (detailed routing 35 minutes, peak 24.1 GB), then the views with their read-back,
the sign-off command with ``--record`` and our own checks. Every view read back, and the command
ended in::

   figures: bench_samples_per_cycle=4 bench_latency_cycles=23 synth_cells=61008 die_area_um2=27998
   core_area_um2=26255 cell_area_um2=10052 wire_length_um=3.492e+05 power_mw=72.76 period_ns=0.889
   setup_slack_ns=0.011306 hold_slack_ns=0.004536 timed_endpoints=47551 exceptions=7
   excepted_endpoints=24 max_delays_ns=0.889
   SIGNOFF PASS heq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks all passed on the final database: the clock trees in both modes, the scan shift
through all 16 chains (838 cycles), the four-state start-up simulation, the SLVT share, the bit
slices and the floorplan check. ``make signoff`` exited with 0.

``signoff run signoff/heq.toml --release --out build/signoff/release`` on the same database ran
from 19:11 to 19:32 UTC and ended in::

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the limits, the outline goal included, with the locked copy, and the goal
on ``die_area_um2`` passed at 27,998 (27,997.5 um2).

The synthesized netlist and every database up to the slices stage were byte for byte equal to run
10's, but the detailed placement at the end of the place stage mirrored 15,850 cells where runs 10
and 11 mirrored 15,849 from the same inputs, so run 12's layout differs slightly from run 10's
from there on. The place stage run once more alone from the same database gave 15,850 and run 12's
place.odb again. Runs 10 and 11 ran placement with 8 threads on 8 idle cores, while run 12's
placement shared cores 0 to 7 with run 11's detailed routing and the second one ran 8 threads on 7
cores. We take it that the placer's result can depend on thread timing when cores are
oversubscribed, but the cause was not found. Runs repeat exactly only on cores of their own.

.. table:: Run 12 against run 10

   ====================================  ===============  ===============
   figure                                run 10           run 12
   ====================================  ===============  ===============
   setup slack, func SS / TT / FF        +17.4 / +247.1   +11.3 / +244.5
                                         / +296.3 ps      / +295.4 ps
   setup slack, shift SS / TT / FF       +523.6 / +616.0  +524.5 / +616.6
                                         / +667.4 ps      / +668.0 ps
   hold slack, func SS / TT / FF         +25.5 / +15.4    +24.5 / +12.8
                                         / +5.9 ps        / +4.5 ps
   hold slack, shift SS / TT / FF        +25.5 / +15.4    +24.5 / +12.8
                                         / +5.9 ps        / +4.5 ps
   core_clk insertion at SS, min/max     249.8 / 290.7    249.6 / 290.9
   axi_clk insertion at SS, min/max      274.7 / 293.2    273.9 / 292.7
   skew across both clocks, SS / FF      43.5 / 29.7 ps   43.1 / 29.9 ps
   clock slew (sign-off)                 33.7 ps          34.0 ps
   static IR drop, VDD / VSS             1.59 / 1.49%     1.59 / 1.49%
   power on the workload                 72.76 mW         72.76 mW
   cells after routing                   68,476           68,471
   SLVT share                            11.5%            11.5%
   ECO cells on nets                     16 on 28         11 on 20
   excepted endpoints                    8                24
   die area                              27,997.5 um2     27,997.5 um2
   ====================================  ===============  ===============

The worst setup path at SS is now from ``u_adapt.u_lms.u_update.branch[1]_reg`` into the tap
store's ``wd_in[45]``, which run 10 had at +17.8 ps, and the worst hold at FF is
``tap_read_data[119]_reg`` to ``u_regs.capture_data[42]_reg/SI``. Both pass. The recorded figures
in runs/signoff.csv are renewed from run 12 (``--record``).


DRC windows
===========

The drc check of sign-off runs its deck on 59 of the die's 294 windows of about 10 um. Besides the
default draw we ran ``signoff run signoff/heq.toml --only drc --seed N`` with its own ``--out``
for N = 1 to 6 on run 12's GDS, from the release clone. runs/drc_windows.py counts the distinct
windows over the runs.

.. table:: DRC draws on run 12's GDS

   =========  =======  ==========  ======  ==========  =============  ======
   draw       windows  not before  in all  violations  stock markers  time s
   =========  =======  ==========  ======  ==========  =============  ======
   default    59       59          59      0           38,146         767
   seed 1     59       47          106     0           35,618         540
   seed 2     59       36          142     0           36,921         377
   seed 3     59       20          162     0           40,125         462
   seed 4     59       15          177     0           38,798         662
   seed 5     59       11          188     0           40,766         391
   seed 6     59       10          198     0           36,824         397
   =========  =======  ==========  ======  ==========  =============  ======

198 of the 294 windows were drawn and none broke a judged rule. The other 96 windows were never
checked. The stock markers lie in 16 or 17 rules that stock blocks break too, which sign-off does
not judge. Later draws added fewer new windows than a uniform draw would, so the draw is not
uniform over the die. The same four seeds on run 10's GDS, before the release run, also drew 177
windows and found no violation.

With ``--gds build/heq/final.gds``, runs/drc_windows.py places every window on the die's grid of
21 x 14 tiles of 9.76 um and tells what lies under the windows never drawn. Of the 96, 59 lie over
an SRAM with no standard cell, 25 over standard cells only, 8 over both, and 4 in the south-east
corner, east of capture buffer 3, over neither. The draws covered 178 of the 203 tiles that hold
standard cells only, but 7 of the 66 that hold an SRAM alone. In the map below (north up) a drawn
window is ``#``, and an undrawn one is ``M`` over an SRAM, ``.`` over standard cells, ``m`` over
both and ``-`` over neither.

::

   ##..#.##..#####.#####
   #####################
   ###################.#
   ###########.########.
   #.#############.#####
   ######MM#####.#.####.
   ##########.####.#####
   ######MM##########.##
   ######M############..
   ##.####Mm#m#m##mm#m##
   ##.###MMMMMMMMMMMMMM-
   ###.#mM#MMMMMMMMMMMM-
   .#####M#MMMMMMMMMMMM-
   ##.#.mMMMMMMMMMMM#MM-

Unchecked
=========

- 96 of the 294 DRC windows were never drawn on the release GDS, 33 of them over standard cells.
- The SRAMs are black boxes with typical-only views: their paths, power and the drop on that power
  are estimates, and the GDS holds no SRAM layout.
- antenna, frozen, rebuilt, levels and faults were not applicable: the kit has no antenna rules,
  and the configuration freezes nothing and lists no committed view, hardened block or fault.
- Seven mutants of the seeds 1 and 2 draws survive (runs/mutant-draws.rst); no proof was run on
  them beyond the tool's own.
- The read-back of the views reads them; it does not time, check or simulate them.
- The cause of the one-cell difference in detailed placement between runs 10 and 12 was not found.
