Release 1.1, first release run (run 13)
========================================

Run 13 was to be release 1.1's release run. It was made on a fresh clone of commit 55a829c with
an empty build folder, on cores 0 to 7, which no other job used while it ran: ``make signoff
CPUS=0-7 THREADS=8`` started at 01:24 UTC. Every stage ran up to the ECO, and the finish stage then
stopped at 03:01 on its placement check::

   [WARNING DPL-0005] Overlap check failed (2).
   [WARNING DPL-0011] Padding check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

``make signoff`` ended with status 2, so no GDS, views, sign-off or own checks exist for run 13,
and ``--release`` was not run. Release 1.1 is not made.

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
by 3.6 ps, so both ended under release 1.0's (+11.3 and +4.5 ps). The router also left one
violation. The two overlaps come from the ECO's legalisation, which keeps every old cell locked.

Changes made after run 13
-------------------------

flow/eco.tcl now repairs to 25 ps of setup and 12 ps of hold, to cover the reroute's change, and
legalises again with every cell free when the locked cells leave a new cell no legal site, since
every wire is routed again anyway. These changes were tried on run 13's routed database (trial 6,
below). They do not touch the router violation, which a second detailed route would have to
clear.

@@TRIAL6@@

Not done
--------

- No run of release 1.1's flow has been signed off from a clean build. Trial 2, whose flow lacked
  the placement change and the later tree changes, passed every check of a whole sign-off run
  except the comparison with the recorded figures, with 64,094 cells and 24.16 mW of logic power
  (runs/recovery-1.1.rst), so it missed both targets narrowly.
- The drc draws with further seeds were not run, since there is no release GDS.
- runs/signoff.csv still holds run 12's figures.
