Release 1.1, first release run (run 13)
========================================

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

Changes made after run 13
-------------------------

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

   ==============================================  ===========  ===========  ===========
   figure                                          run 12       trial 6      target
   ==============================================  ===========  ===========  ===========
   cells after routing                             68,471       63,789       64,000
   logic power, ``func`` at SS (mW)                26.99        24.49        24.0
   clock network / sequential / combinational      8.32 / 7.77  5.62 / 7.80
                                                   / 10.90      / 11.07
   worst setup slack, ``func`` SS / TT / FF (ps)   +11.3 /      +15.8 /      +11.3 at SS
                                                   +244.5 /     +187.4 /
                                                   +295.4       +240.1
   worst hold slack, SS / TT / FF, both modes (ps) +24.5 /      +20.8 /      +4.5
                                                   +12.8 / +4.5 +12.9 / +6.4
   static IR drop (VDD)                            1.59%        1.59%        1.59%
   sign-off clock skew (ps)                        41.3         52.9         80
   ==============================================  ===========  ===========  ===========

The cell count meets its target and the margins hold, but the logic power misses 24.0 mW by
0.49 mW. Against trial 2 (24.16 mW) the combinational group rose by 0.39 mW: undoing the
placement's repair keeps ABC's 2,321 fanout buffers, which toggle with the data, and the wider ECO
margins added cells. Our own checks (insertion and skew, scan flush, SLVT share, slices,
floorplan) and the views were not run on trial 6.

Not done
--------

- No run of release 1.1's flow has been signed off from a clean build. Trial 2, whose flow lacked
  the placement change and the later tree changes, passed every check of a whole sign-off run
  except the comparison with the recorded figures, with 64,094 cells and 24.16 mW of logic power
  (runs/recovery-1.1.rst), so it missed both targets narrowly.
- The drc draws with further seeds were not run, since there is no release GDS.
- The ``--record`` run of ``make signoff`` wrote nothing to runs/signoff.csv, since it failed.
- runs/signoff.csv still holds run 12's figures.
