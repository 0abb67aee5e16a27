Area and power recovery trials for release 1.1
================================================

Release 1.0 (run 12) ended with 68,471 cells and 26.99 mW of logic power on the workload.
runs/breakdown-1.0.rst splits both by kind. Four groups stood out, and each change below names
the group it attacks and what the breakdown predicted. Every trial started from run 12's saved
databases (place.odb or slices.odb) and was judged after placement or after the clock tree,
before any full route. The power estimates at the tree use the placement parasitics and the
workload activity of run 12's sign-off. The same estimate on run 12's cts.odb gave 27.06 mW
against sign-off's 26.99 mW, so it tracks sign-off within about 0.1 mW there.

Changes
-------

.. table:: Changes, the group each attacks and the predicted saving

   ======================================  =========================  =============================
   change                                  group (release 1.0)        predicted saving
   ======================================  =========================  =============================
   chains stitched again along the tree,   hold buffers on SI pins    about 3,300 cells, 0.2 mW
   SI hops repaired at a 5 ps margin       (3,411 to 3,723, 0.19 mW)
   free-running registers in gate-like     balance buffers            about 800 cells, 2.7 mW
   groups, balance within a 30 ps band     (1,058, 3.52 mW)
   hold margin 10 ps after the tree        other hold buffers (730)   a few hundred cells
   resizer buffers of timing-driven        placement repair buffers   up to 3,001 cells, less
   placement undone                        (3,001, 1.63 mW)           what repair adds back
   ======================================  =========================  =============================

The shift hops. 3,708 hops carried one hold buffer each, with a median skew between launch and
capture of 0.6 ps and a median of 54 ps of hold slack once routed. The hops without a buffer had
a median of 20 ps. The buffers were there because the tree stage repaired every endpoint to 15 ps
on placement estimates, which a bare hop just misses. A hop is a short local wire, so the flow now
sets the SI pins aside for a first repair at the functional margin and repairs them at 5 ps in a
second (flow/scan_ports.tcl, repair_hold). Sign-off times these hops in the shift mode with no
exception. The chains are also stitched again after balancing, so that only 1,016 of the 8,805
hops cross between clock nets.

The clock network. Before balancing, the free-running registers' own tree came as late as
293 ps while the gated registers came at 240 to 264 ps, and release 1.0 balanced every register
to the latest. The builder's register tree is now taken apart and its registers are grouped like
the clock gate copies, each group with a buffer in place of a gate (flow/cts.tcl). A first version
hung the builder's leaves on the feed nets of the gate leaves, which loaded one feed net to 96 ps
of slew and spread the gates to 280 ps. A BUFx4 per group came 12 ps later than the gates (median
253 against 241 ps) and set the balance target, so the groups get a BUFx6f (243 ps). The balance
now stops 30 ps short of the latest arrival instead of half a buffer, and a register alone gets a
chain only when it lacks a buffer more than the band, because 166 of 369 chains in trial 3 served
a single register.

Placement. The timing-driven placement kept the buffers that its repair added while the cells
were still spread out: it took out ABC's 2,321 fanout buffers and put 3,001 of its own in. With
``-keep_resize_below_overflow 0`` the changes are undone and the repair after placement buffers
the final placement. Removing ABC's buffers before placement as well (trial 4) left 1,915
endpoints failing setup after placement, and that run was stopped while its repair still had not
finished its first pass.

Trials
------

.. table:: Trials from run 12's databases (figures after the stage named)

   =====  ===========================================  ==========  =======  =====  =======  =======
   trial  flow                                         stage       cells    setup  hold FF  balance
                                                                            SS ps  ps       buffers
   =====  ===========================================  ==========  =======  =====  =======  =======
   12     release 1.0                                  place       61,713   +4.6   -9.1
   12     release 1.0                                  tree        68,395   +5.8   +12.5    1,058
   1      restitch, SI margin, free groups (BUFx4),    tree        64,110   +2.4   +4.8     252
          30 ps band, hold margin 15 ps
   2      as trial 1, hold margin 10 ps                tree        63,955   +6.6   +4.8     252
   3      as trial 2, placement repair undone          place       61,235   +5.1   -9.2
   3                                                   tree        63,457   +7.9   +4.4     369
   4      as trial 3, ABC buffers removed first        place       stopped
   5      as trial 3, gate copies of up to 24 sinks    tree        63,059   +9.5   +5.0     62
   13     release 1.1 (BUFx6f groups, lone registers   tree        63,245   +7.9   +3.3     168
          chained only a buffer beyond the band)
   =====  ===========================================  ==========  =======  =====  =======  =======

Hold buffers after the tree were 3,333 in run 12, 655 in trial 1 (100 of them on SI pins), 500 in
trial 2 and 403 in trial 3. Trial 2 went on through global and detailed routing and the ECO: global
route +3.8 ps setup and +4.9 ps hold, detailed route with 0 violations in 1,717 s, and the ECO
went from +21.2 to +14.4 ps of setup and from +3.0 to +6.1 ps of hold with 65 cell edits.

.. table:: Logic power estimated after the tree (mW)

   =====  =====  ==========  =============  =====  ================
   run    clock  sequential  combinational  total  sign-off, routed
   =====  =====  ==========  =============  =====  ================
   12     8.50   7.66        10.90          27.06  26.99
   2      6.10   7.69        10.70          24.49  24.16
   3      5.99   7.72        10.90          24.61
   5      4.89   7.74        11.40          24.03
   13     5.77   7.71        10.80          24.28  see release-1.1.rst
   =====  =====  ==========  =============  =====  ================

For the new trees the estimate came out 0.33 mW above sign-off on trial 2. Trial 2's whole
sign-off run passed every check but the record comparison (28 passed, with 64,094 cells,
24.16 mW of logic power, +14.4 ps of setup at SS and +6.1 ps of hold at FF), so its cell count
missed the 64,000 target by 94 and its power the 24.0 mW target by 0.16 mW. Trial 5 took 0.9 mW
off the clock group, but its combinational group rose by 0.6 mW for a reason we did not find,
and it was not carried further.

Threshold-voltage recovery
--------------------------

Trials 2 and 6 missed the power target by 0.16 and 0.49 mW, and neither a smaller clock tree nor
other buffering had more to give at the tree. Trial 6's per-instance power table showed where the
flavours went: its 9,137 SLVT cells drew 9.81 mW (0.85 mW of it leakage), its 9,270 LVT cells
7.26 mW (8,257 of them SDFHx1 flops, 6.80 mW) and its 45,382 RVT cells 7.42 mW. Our estimate
(runs/vt_estimate.tcl: OpenROAD's report_power on a final database, with the extracted parasitics
and the workload activity that its sign-off run wrote) gave sign-off's three groups on trial 6 to
0.01 mW (clock 5.62, sequential 7.80, combinational 11.1 mW). With masters swapped in that session
before the activity is set, it gave:

.. table:: Flavour swaps on trial 6's final database, estimated, without regard to timing

   ================================  =====  ==========  =============  ===============  =========
   swap                              clock  sequential  combinational  setup SS         hold FF
   ================================  =====  ==========  =============  ===============  =========
   none                              5.62   7.80        11.07          +15.8 ps         +11.3 ps
   every SDFHx1 from LVT to RVT      5.60   7.16        11.1           -37.5 ps         +10.9 ps
   every SLVT cell to LVT            4.37   7.57        10.1           -123.1 ps        +7.9 ps
   ================================  =====  ==========  =============  ===============  =========

The higher flavours save internal power as much as leakage: the RVT flop's internal power on the
workload is 0.46 mW lower over 8,257 flops, and the LVT cells' 0.48 mW lower than the SLVT cells'.
Most paths have slack to give for it, since only a few hundred endpoints lie within 50 ps.

The new stage (flow/vt_swap.tcl) runs after the ECO on its database with the ECO's extraction.
The clock network (1,112 cells whose output is a clock pin in the timing graph) is left out, so
insertion delay and skew stay as the tree left them. In rounds at 250, 150, 100, 70, 50 and 35 ps of
setup slack, every other standard cell below RVT with at least that slack steps one flavour up.
A swap goes back when the cell's setup slack at SS falls under 25 ps, when its hold slack falls
under 12 ps and under what it was, or when it sits on a net that breaks a slew or capacitance
limit. A round that takes the worst setup or hold slack more than 2 ps under the ECO's (and under
those floors) goes back whole. The swaps are written as a list that the finish stage applies to
the ECO's database, because the extraction drops the router's patch wires (flow/eco.tcl). The
flavours share footprints and pins, so no wire changes.

Incremental timing once kept a stale worst slack of -877 ps after a round, which vanished when
the same session found its arrivals again. The counts now start from fresh arrivals each time.

Trial 7 ran the stage on trial 6's ECO database (the same database that run 13's route and
fdc20ab's ECO gave), then the finish stage and a whole sign-off:

.. table:: The stage's rounds on trial 6's ECO database (stage's own extraction)

   =========  ===========  ======  ==============  =============
   threshold  swaps kept   undone  worst setup SS  worst hold FF
   =========  ===========  ======  ==============  =============
   before                          +15.8 ps        +11.3 ps
   250 ps     3,784        11      +15.2 ps        +11.3 ps
   150 ps     2,661        3       +14.8 ps        +11.2 ps
   100 ps     2,184        36      +13.9 ps        +11.2 ps
   70 ps      2,373        92      +14.0 ps        +11.2 ps
   50 ps      2,036        843     +13.9 ps        +11.2 ps
   35 ps      469          2,838   +13.9 ps        +11.2 ps
   =========  ===========  ======  ==============  =============

11,624 cells changed flavour in 13,507 steps (1,883 of them twice, from SLVT to RVT), in 439 s on
4 threads; 7,321 of them are SDFHx1 flops that ended at RVT. SLVT cells fell from 9,137 to 5,561 and
LVT cells from 9,270 to 2,915. The stage's log and list count 2,372 more: the tap cells, which have
no other flavour with timing, so that their swap failed with a warning and they kept their master.
Each round's log line counts them again; the table above leaves them out. The list gives them
their own master, which the finish stage applies without change. This flaw of flow/vt_swap.tcl at
commit c231e98 changes no cell. The estimate on the new masters gave 5.61 mW
of clock, 7.18 mW of sequential and 10.59 mW of combinational power, 23.38 mW in all.

Trial 7's sign-off run (``signoff run signoff/heq.toml`` on its final database) gave the same
figures: clock 5.61, sequential 7.18 and combinational 10.59 mW, 23.38 mW of logic power against
trial 6's 24.49 mW, with 63,789 cells, +13.9 ps of setup at SS in ``func``, and +5.6 ps of hold at
FF in both modes (trial 6: +6.4 ps). The worst hold endpoint is the same in both trials, the input
``agc_gain[1]`` into ``agc_reg[1]_reg/D``, whose flop went from LVT to RVT: the stage's own view
gives that port path more hold than sign-off's port budgets do, so it did not see the 0.8 ps. IR drop
came to 1.58% on VDD, and clock skew to 52.7 ps. The run found no failing check other than the
record comparison and three checks that could not run because the trial's build folder lacked the
synthesized netlist at the start (size, equiv and gatesim's netlist part). Run alone afterwards
(``--only size,equiv,gatesim``), all three passed. Our own checks on trial 7's final database passed: insertion delay and skew in both modes
(core_clk 203.1 to 255.8 ps at SS, skew 52.7 ps at SS and 37.9 ps at FF), the scan shift through
all 16 chains, 8.7% SLVT (5,561 of 63,789), 640 of 640 slice registers within 2 um, and the floorplan
targets. The four-state simulation was not run on trial 7; it reads only the RTL and the
synthesized netlist, which the stage does not change.

Ideas that were measured and left out
-------------------------------------

- ICGx2 in place of ICGx4 on trial 3's tree: the clock group fell by 0.22 mW but the flops' clock
  pins rose by 0.08 mW with the slower edges, and setup fell to +0.3 ps.
- BUFx8 leaf buffers in place of BUFx12: 0.09 mW.
- ``repair_timing -recover_power 100`` on trial 3's tree had not finished its first iteration
  after 20 minutes on 4 threads and was stopped, so its saving is not known.
- Trial 6 (runs/release-1.1.rst) measured what undoing the placement's repair costs in power: with
  ABC's fanout buffers kept, the combinational group came to 11.07 mW against trial 2's 10.68 mW.
  A next attempt should keep trial 2's placement buffering where the power target binds, or repair
  the placement with fewer but stronger buffers.
