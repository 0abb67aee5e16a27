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

   =====  ===========================================  ==========  ======  =====  =======  =====
   trial  flow                                         stage       cells   setup  hold FF  balance
                                                                           SS ps  ps       buffers
   =====  ===========================================  ==========  ======  =====  =======  =====
   12     release 1.0                                  place       61,713  +4.6   -9.1
   12     release 1.0                                  tree        68,395  +5.8   +12.5   1,058
   1      restitch, SI margin, free groups (BUFx4),    tree        64,110  +2.4   +4.8    252
          30 ps band, hold margin 15 ps
   2      as trial 1, hold margin 10 ps                tree        63,955  +6.6   +4.8    252
   3      as trial 2, placement repair undone          place       61,235  +5.1   -9.2
   3                                                   tree        63,457  +7.9   +4.4    369
   4      as trial 3, ABC buffers removed first        place       stopped
   5      as trial 3, gate copies of up to 24 sinks    tree        63,059  +9.5   +5.0    62
   13     release 1.1 (BUFx6f groups, lone registers   tree        63,245  +7.9   +3.3    168
          chained only a buffer beyond the band)
   =====  ===========================================  ==========  ======  =====  =======  =====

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
