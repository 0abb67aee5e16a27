========================
Release 1.1: runs 13, 14
========================

Run 14 is release 1.1's release run, made from commit c231e98. Run 13, the first attempt from
commit 55a829c, stopped at the finish stage, and trials 6 and 7 on its databases led to the
changes between the two.

Run 13
======

Run 13 was to be release 1.1's release run. It was made on a fresh clone of commit 55a829c with
an empty build folder, on cores 0 to 7, which no other job used while it ran: ``make signoff
CPUS=0-7 THREADS=8`` started at 01:24 UTC. Every stage ran up to the ECO, and the finish stage then
stopped at 03:01 on its placement check::

   [WARNING DPL-0005] Overlap check failed (2).
   [WARNING DPL-0011] Padding check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

``make signoff`` ended with status 2, so no GDS, views or own checks exist for run 13. Its
``signoff run --record`` and the ``--release`` run after it still ran on what there was and ended in
SIGNOFF FAIL: lock, design, bench, coverage, mutants and size passed (bench latency 23 cycles and
4.00 samples per cycle), and every layout check failed for want of build/heq/final.odb. Release
1.1 is not made.

What run 13 reached
-------------------

.. table:: Run 13 by stage (flow estimates, setup at SS and hold at FF)

   ============  ======  =========  ========  ==============================================
   stage         cells   setup ps   hold ps   note
   ============  ======  =========  ========  ==============================================
   place         61,235  +5.1       -9.2      the same as trial 3, bit for bit in its log
   tree          63,245  +7.9       +3.3      168 delay buffers, 321 + 77 hold buffers
   global route          +4.4       +4.6
   routed                                     0 router violations, 1,705 s of detailed route
   ECO, before           -5.7       -2.6      extracted, with 33 slew violations
   ECO, after    63,488  +7.6       +3.4      extracted again after the full reroute
   ============  ======  =========  ========  ==============================================

The ECO repaired setup to +15.7 ps and hold to +7.0 ps on the routed wires (42 hold buffers and
28 slew buffers), and then, as it does after any edit, removed every signal wire and routed the
whole design again. The new wires moved the worst setup slack by 8 ps and the worst hold slack
by 3.6 ps, so both ended under release 1.0's (+11.3 and +4.5 ps). The two overlaps come from
the ECO's legalisation, which keeps every old cell locked: the repair sized ``_087076_`` and
``_086849_`` up from AO21x1 to AO21x2 in place, and each wider cell overlaps its neighbour by one
site. The router's one violation, an M1 short, lies inside the first overlap, between the output
of ``_087076_`` and an input of ``_087092_``.

Changes after run 13
====================

flow/eco.tcl now repairs to 25 ps of setup and 12 ps of hold, to cover the reroute's change, and
legalises again with every cell free when the locked cells leave a new cell no legal site, since
every wire is routed again anyway. Clearing the overlaps should also clear the router's short.
These changes were tried on run 13's routed database (trial 6, below).

Trial 6 ran the new ECO on a copy of run 13's routed database, then the finish stage, then a
whole sign-off run (``signoff run signoff/heq.toml`` from a clone of fdc20ab, without
``--record``). The ECO added 342 hold buffers and 28 slew buffers (run 13's ECO added 42 and 28) and
went from -5.7 to +15.8 ps of setup and from -2.6 to +11.3 ps of hold on its own extraction, with 0 router violations after the reroute, and its second legalisation
cleared the overlaps. Sign-off passed every check but the comparison with run 12's recorded
figures (cell area, power and wire length, all of which moved on purpose): 28 passed.

.. table:: Trial 6 against run 12 (sign-off figures)

   ================================================  ============  ============  ===========
   figure                                            run 12        trial 6       target
   ================================================  ============  ============  ===========
   cells after routing                               68,471        63,789        64,000
   logic power, ``func`` at SS (mW)                  26.99         24.49         24.0
   clock network / sequential / combinational        8.32 / 7.77   5.62 / 7.80
                                                     / 10.90       / 11.07
   worst setup slack, ``func`` SS / TT / FF (ps)     +11.3 /       +15.8 /       +11.3 at SS
                                                     +244.5 /      +187.4 /
                                                     +295.4        +240.1
   worst hold slack, SS / TT / FF, both modes (ps)   +24.5 /       +20.8 /       +4.5
                                                     +12.8 / +4.5  +12.9 / +6.4
   static IR drop (VDD)                              1.59%         1.59%         1.59%
   sign-off clock skew (ps)                          41.3          52.9          80
   ================================================  ============  ============  ===========

The cell count meets its target and the margins hold, but the logic power misses 24.0 mW by
0.49 mW. Against trial 2 (24.16 mW) the combinational group rose by 0.39 mW: undoing the
placement's repair keeps ABC's 2,321 fanout buffers, which toggle with the data, and the wider ECO
margins added cells. Our own checks (insertion and skew, scan flush, SLVT share, slices,
floorplan) and the views were not run on trial 6.

Trial 6 was the second of three measured attempts at the power target (trial 2: 24.16 mW, trial
6: 24.49 mW). The third was the threshold-voltage stage (flow/vt_swap.tcl, commit c231e98), which
runs after the ECO and changes no wire. Trial 7 ran it on trial 6's ECO database and gave 23.38 mW
of logic power at sign-off with every margin kept (runs/recovery-1.1.rst, Threshold-voltage
recovery). The release run was started from that commit.

Run 14
======

Run 14 was made on a fresh clone of commit c231e98 with an empty build folder. ``make signoff
CPUS=0-7 THREADS=8`` ran from 06:10 to 08:13 UTC and ended with status 0, and ``signoff run
signoff/heq.toml --release`` then ran on the same final database until 08:36. Every stage of
the flow ran on cores 0 to 7. Cores 8 to 14 meanwhile ran trial 7's sign-off and checks and, from
07:49, the drc draws below. ``make signoff`` at c231e98 does not pin ``signoff run`` to ``CPUS``,
so the recorded sign-off ran on every core for its first two minutes, until its processes were
pinned to cores 0 to 7 by hand at 07:51; the ``--release`` run inherited that pinning. The
Makefile now pins it.

The recorded sign-off ended in::

   SIGNOFF PASS heq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and renewed runs/signoff.csv with its figures. The release run ended in::

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with those the recorded run had just written, and the goal
on ``die_area_um2`` passed at 27,998 (27,997.5 um2). Of the recorded figures, cell area, power,
wire length, setup and hold slack and the timed endpoints changed against run 12 (runs/signoff.csv):
the timed endpoints fell from 47,551 to 47,371 (accounted for in review-1.1-findings.rst, F2).

Our own checks all passed on the final database: the clock trees in both modes, the scan shift
through all 16 chains in 838 cycles, the four-state start-up simulation on the RTL and on the
netlist (131 cycles each), the SLVT share (5,550 of 63,789 cells, 8.7%), the bit-slice placement
(640 of 640 within 2 um) and the floorplan targets. Every view read back, and heq.v and heq.gds
equal sign-off's netlist and GDS.

Against run 13, the synthesized netlist and the databases up to the slices stage were byte for
byte equal, but the detailed placement at the end of the place stage mirrored 15,782 cells where
run 13 mirrored 15,783, so the layout differs slightly from there on. Run 13's placement also ran
on cores 0 to 7 beside other jobs on the other cores. The counts and slacks of the place, clock
tree and route stages' reports came out the same as run 13's, and the ECO added, resized or moved
the same number of cells (449, on 980 nets) and legalised again with every cell free, as in trial
6. It ended at +15.8 ps of setup and +11.1 ps of hold on its own extraction (trial 6: +11.3 ps).
The threshold-voltage stage then changed 11,636 cells (7,327 of them SDFHx1 flops, which ended at
RVT) in 417 s, and its list, which also names the 2,372 tap cells with their own master (a flaw
of c231e98 that changes no cell, runs/recovery-1.1.rst), has 14,008 lines. Commit afcc15b leaves
the taps out; run on run 14's ECO database (on 2 threads, in 781 s) it gave the same
11,636 swaps, line for line, and no tap cell.

.. table:: Run 14 against run 12 (sign-off figures; insertion and skew from checks/clock_tree.tcl)

   ==============================================  ==================  ==================  ===============
   figure                                          run 12, 1.0         run 14, 1.1         target of 1.1
   ==============================================  ==================  ==================  ===============
   cells after routing                             68,471              63,789              at most 64,000
   cell area (um2)                                 10,052              9,559
   logic power, ``func`` at SS (mW)                26.99               23.37               at most 24.0
   clock network / sequential / combinational      8.32 / 7.77 /       5.61 / 7.17 /
   (mW)                                            10.90               10.59
   SRAMs, estimate (mW)                            45.77               45.77               reported apart
   worst setup, ``func`` SS / TT / FF (ps)         +11.3 / +244.5 /    +13.9 / +151.6 /    at least +11.3
                                                   +295.4              +220.5              at SS
   worst setup, ``shift`` SS (ps)                  +524.5              +577.6
   worst hold, SS / TT / FF, both modes (ps)       +24.5 / +12.8 /     +20.8 / +13.2 /     at least +4.5
                                                   +4.5                +6.4
   static IR drop, VDD / VSS                       1.59% / 1.49%       1.58% / 1.49%       at most 1.59% /
                                                                                           1.49%
   insertion max, core_clk / axi_clk, SS (ps)      290.9 / 292.7       255.9 / 239.8       at most 350
   insertion max, core_clk / axi_clk, FF (ps)      190.1 / 188.3       168.8 / 154.7       at most 350
   skew, both clocks, SS / FF (ps)                 43.1 / 29.9         52.7 / 37.9         within 80
   SLVT share                                      11.5%               8.7%                at most 28%
   slice registers within 2 um                     640 of 640          640 of 640          at least 95%
   latency, throughput                             23 cycles, 4.00     23 cycles, 4.00     23, 4.00
   scan chains, shift simulation                   16, pass            16, pass            16, pass
   wire length (um)                                349,200             365,381
   ==============================================  ==================  ==================  ===============

Both targets are met and no margin of release 1.0 is given away. The worst setup path at SS runs
from ``u_adapt.u_lms.u_update.tap_index[1]_reg`` to ``u_adapt.u_lms.u_update.pair[17]_reg`` in
the LMS update, and the worst hold path at FF is the input ``agc_gain[1]`` into
``agc_reg[1]_reg/D``. Skew grew from 43.1 to 52.7 ps at SS, which we take to come from the balance's
30 ps band (release 1.0 balanced every register to the latest arrival). The wire length grew
4.6%, almost all of it in data nets that run 14's placement put further apart
(review-1.1-findings.rst, F4).

Breakdown before and after
--------------------------

runs/breakdown.tcl, runs/breakdown_clock_pins.tcl and runs/breakdown_power.py ran on run 14's
build folder as on run 12's (runs/breakdown-1.0.rst, Commands), with run 14's stage databases. The
power by kind adds up to sign-off's standard-cell figure (23.375 mW) within 0.01 mW.

.. table:: Cells and workload power by kind, run 12 (release 1.0) and run 14 (release 1.1)

   ================================  =======  =======  =========  =========
   kind                              cells    cells    mW         mW
                                     run 12   run 14   run 12     run 14
   ================================  =======  =======  =========  =========
   flops, data pins and outputs      8,807    8,807    3.68       3.29
   flop clock pins                                     4.09       3.88
   clock gates                       816      756      2.59       2.62
   clock tree buffers                1,210    356      5.73       2.99
   - of them balance delay buffers   1,058    168      3.52       0.65
   hold buffers                      4,187    792      0.24       0.07
   - of them on SI pins only         3,411    360      0.19       0.03
   repair buffers                    3,331    661      1.63       0.36
   port buffers and ties             353      354      0.07       0.07
   buffers of synthesis              5        2,301    0.00       1.22
   inverters of synthesis            5,986    5,986    0.62       0.73
   other logic                       43,776   43,776   8.34       8.14
   total                             68,471   63,789   26.99      23.37
   ================================  =======  =======  =========  =========

In run 14, ``tree_other`` holds 98 cells, the BUFx6f buffers of the free-running register groups
(``clkbuf_free*``), which the breakdown's name rules do not know; they are counted above with the
clock tree buffers. Run 14 has no ``repair_place`` cell, since placement's repair buffers are
undone, and synthesis's 2,301 fanout buffers stay (2,316 of them were removed in release 1.0).

What each change saved, by the kinds it attacks (run 12 to run 14):

- Chains stitched again along the tree and SI hops repaired at 5 ps: hold buffers on SI pins only
  3,411 to 360 cells, 0.19 to 0.03 mW.
- Free-running registers in gate-like groups and the 30 ps balance band: clock tree buffers 1,210
  to 356 cells, 5.73 to 2.99 mW, of which the balance buffers 1,058 to 168 cells and 3.52 to
  0.65 mW; clock gates 816 to 756.
- Hold margin 10 ps after the tree: the other hold buffers 776 to 432 cells (SRAM inputs 46 to 2).
- Placement's repair undone: repair buffers 3,331 to 661 cells (1.63 to 0.36 mW), against 2,296
  more buffers of synthesis (1.22 mW), a net of 374 cells fewer and about 0.05 mW less.
- Threshold-voltage stage: no cell; on trial 6's database it took the logic power from 24.49 to
  23.38 mW, most of it in the flops (sequential 7.80 to 7.18 mW) and the combinational group
  (11.07 to 10.59 mW). Against run 12, flops' data and output power fell from 3.68 to 3.29 mW and
  their clock pins from 4.09 to 3.88 mW.

DRC windows
-----------

The drc check of sign-off runs its deck on 59 of the die's 294 windows of about 10 um. Besides the
default draw of the recorded and the release runs, we ran ``signoff run signoff/heq.toml --only drc
--seed N`` with its own ``--out`` for N = 1 to 31 on run 14's GDS, from the release clone, four to
seven side by side on cores 0 to 6 and 8 to 14 from 07:49 to 09:56 UTC. runs/drc_windows.py counts
the distinct windows over the runs.

.. table:: DRC draws on run 14's GDS

   =========  =======  ==========  ======  ==========  =============  ======
   draw       windows  not before  in all  violations  stock markers  time s
   =========  =======  ==========  ======  ==========  =============  ======
   default    59       59          59      0           38,122         935
   seed 1     59       46          105     0           35,692         1115
   seed 2     59       37          142     0           36,834         1109
   seed 3     59       18          160     0           39,538         1147
   seed 4     59       15          175     0           37,837         1142
   seed 5     59       11          186     0           40,192         988
   seed 6     59       12          198     0           36,300         1020
   seed 7     59       5           203     0           37,983         1046
   seed 8     59       10          213     0           36,170         987
   seed 9     59       5           218     0           36,900         595
   seed 10    59       3           221     0           37,039         986
   seed 11    59       2           223     0           36,425         1133
   seed 12    59       4           227     0           37,575         1108
   seed 13    59       2           229     0           36,859         999
   seed 14    59       0           229     0           36,357         1000
   seed 15    59       3           232     0           34,391         981
   seed 16    59       2           234     0           35,664         1008
   seed 17    59       0           234     0           37,933         823
   seed 18    59       1           235     0           37,208         794
   seed 19    59       0           235     0           40,672         686
   seed 20    59       0           235     0           36,831         544
   seed 21    59       0           235     0           38,774         538
   seed 22    59       2           237     0           36,755         394
   seed 23    59       0           237     0           38,007         409
   seed 24    59       0           237     0           38,213         352
   seed 25    59       2           239     0           37,168         436
   seed 26    59       0           239     0           37,352         1095
   seed 27    59       0           239     0           37,546         1080
   seed 28    59       0           239     0           37,579         1076
   seed 29    59       0           239     0           40,571         1050
   seed 30    59       0           239     0           40,160         1069
   seed 31    59       1           240     0           37,962         1040
   =========  =======  ==========  ======  ==========  =============  ======

The default draw's time is when the check ended within the recorded sign-off run, and the seeds'
times are their whole runs, on shared cores. Seeds 26 to 30 added no window, five draws in a row, so the draws stopped there; seed 31, which
ran beside them, added one more. 240 of the 294 windows were drawn and none broke a judged rule.
The other 54 windows were never checked. The stock markers lie in 14 to 16 rules that stock blocks
break too, which sign-off does not judge. The draw is not uniform over the die: it drew every window
over standard cells by seed 16, and windows over the SRAMs only rarely.

With ``--gds build/heq/final.gds``, runs/drc_windows.py tells what lies under the windows never
drawn. Of the 54, 50 lie over an SRAM with no standard cell, and 4 in the south-east corner, east
of capture buffer 3, over neither. No window over standard cells, alone or beside an SRAM, stayed
undrawn. The SRAMs are empty in the GDS, so a window over an SRAM alone holds only its pins, the
wires above it and the power grid. In the map below (north up) a drawn window is ``#``, and an
undrawn one is ``M`` over an SRAM and ``-`` over neither.

::

   #####################
   #####################
   #####################
   #####################
   #####################
   ######MM#############
   #####################
   ######MM#############
   #####################
   #######M#############
   ######M##MMMMMMM#MMM-
   ######M#M#MMMMMMMMMM-
   ######M#M#MMMMMMMMM#-
   ######MM#MM#MMMMM#MM-

The windows never drawn, from runs/drc_windows.py with ``--rst``:

.. table:: Windows never drawn (um from the south-west corner of the die)

   ======  ===  ======  ======  ======  =====  ======  =======
   column  row  x from  x to    y from  y to   SRAM %  over
   ======  ===  ======  ======  ======  =====  ======  =======
   6       0    58.55   68.31   0.00    9.76   78      SRAM
   7       0    68.31   78.07   0.00    9.76   42      SRAM
   9       0    87.83   97.59   0.00    9.76   78      SRAM
   10      0    97.59   107.34  0.00    9.76   32      SRAM
   12      0    117.10  126.86  0.00    9.76   78      SRAM
   13      0    126.86  136.62  0.00    9.76   32      SRAM
   14      0    136.62  146.38  0.00    9.76   24      SRAM
   15      0    146.38  156.14  0.00    9.76   78      SRAM
   16      0    156.14  165.90  0.00    9.76   32      SRAM
   18      0    175.65  185.41  0.00    9.76   78      SRAM
   19      0    185.41  195.17  0.00    9.76   32      SRAM
   20      0    195.17  204.93  0.00    9.76   0       neither
   6       1    58.55   68.31   9.76    19.52  100     SRAM
   8       1    78.07   87.83   9.76    19.52  31      SRAM
   10      1    97.59   107.34  9.76    19.52  41      SRAM
   11      1    107.34  117.10  9.76    19.52  31      SRAM
   12      1    117.10  126.86  9.76    19.52  100     SRAM
   13      1    126.86  136.62  9.76    19.52  41      SRAM
   14      1    136.62  146.38  9.76    19.52  31      SRAM
   15      1    146.38  156.14  9.76    19.52  100     SRAM
   16      1    156.14  165.90  9.76    19.52  41      SRAM
   17      1    165.90  175.65  9.76    19.52  30      SRAM
   18      1    175.65  185.41  9.76    19.52  100     SRAM
   20      1    195.17  204.93  9.76    19.52  0       neither
   6       2    58.55   68.31   19.52   29.28  100     SRAM
   8       2    78.07   87.83   19.52   29.28  31      SRAM
   10      2    97.59   107.34  19.52   29.28  41      SRAM
   11      2    107.34  117.10  19.52   29.28  31      SRAM
   12      2    117.10  126.86  19.52   29.28  100     SRAM
   13      2    126.86  136.62  19.52   29.28  41      SRAM
   14      2    136.62  146.38  19.52   29.28  31      SRAM
   15      2    146.38  156.14  19.52   29.28  100     SRAM
   16      2    156.14  165.90  19.52   29.28  41      SRAM
   17      2    165.90  175.65  19.52   29.28  30      SRAM
   18      2    175.65  185.41  19.52   29.28  100     SRAM
   19      2    185.41  195.17  19.52   29.28  41      SRAM
   20      2    195.17  204.93  19.52   29.28  0       neither
   6       3    58.55   68.31   29.28   39.03  100     SRAM
   9       3    87.83   97.59   29.28   39.03  100     SRAM
   10      3    97.59   107.34  29.28   39.03  41      SRAM
   11      3    107.34  117.10  29.28   39.03  31      SRAM
   12      3    117.10  126.86  29.28   39.03  100     SRAM
   13      3    126.86  136.62  29.28   39.03  41      SRAM
   14      3    136.62  146.38  29.28   39.03  31      SRAM
   15      3    146.38  156.14  29.28   39.03  100     SRAM
   17      3    165.90  175.65  29.28   39.03  30      SRAM
   18      3    175.65  185.41  29.28   39.03  100     SRAM
   19      3    185.41  195.17  29.28   39.03  41      SRAM
   20      3    195.17  204.93  29.28   39.03  0       neither
   7       4    68.31   78.07   39.03   48.79  53      SRAM
   6       6    58.55   68.31   58.55   68.31  100     SRAM
   7       6    68.31   78.07   58.55   68.31  53      SRAM
   6       8    58.55   68.31   78.07   87.83  83      SRAM
   7       8    68.31   78.07   78.07   87.83  44      SRAM
   ======  ===  ======  ======  ======  =====  ======  =======

Unchecked
---------

- The views of run 14 were read back by our own read-back only; no chip-level flow read them.
- The threshold-voltage stage's swap and round guards were made to fire on a copy of run 14's ECO
  database afterwards (review-1.1-findings.rst, F3). Its end checks on hold, slew and capacitance
  have not been seen to stop it. The finish stage's list check was seen to stop on a list whose
  names had lost their escapes (trial 7).
- 54 of the die's 294 windows were never drawn by the drc check (above): 50 over an SRAM alone and
  4 over neither.
- Why the placement mirrored one cell fewer than run 13's from the same inputs was not found.
- The timing models and SPEF were read back, but no top-level timing was run with them.
