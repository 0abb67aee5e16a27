====
Runs
====

One row per run of the flow that decided something. Slack is at the stage reached, setup at SS
and hold at FF, with clocks ideal before the clock tree. Cells exclude taps, end caps and fill.
The record of each run is the file named in the last column.

.. table::

   ====  ==========  ======  =========  =======  =======  =========  ========  ===  ========  ======  ==========================
   run   date        TAPS    stage      WNS ps   TNS ps   hold ps    overflow  DRC  area um2  cells   record
   ====  ==========  ======  =========  =======  =======  =========  ========  ===  ========  ======  ==========================
   1     2026-12-24  3       placement  -29.3    -35.9    -9.1       n/a       n/a  10,172    68,815  trial-placement.rst
   2     2026-12-24  2       placement  +8.3     0        -9.1       n/a       n/a  9,150     61,929  trial-placement.rst
   3     2026-12-24  2       placement  +4.6     0        -9.1       n/a       n/a  9,140     61,713  trial-placement.rst
   4     2026-12-24  3       glob. rt.  -10.2    -66.6    -53.0      0         n/a  n/a       79,718  cts-first-try.rst
   5     2026-12-24  2       glob. rt.  +4.2     0        +9.2       0         n/a  n/a       n/a     cts-second-try.rst
   6     2026-12-24  2       routed     -9.4     -9.4     -50.4      0         0    10,225    69,176  route-first-pass.rst
   7     2026-12-24  2       routed     +12.6    0        -28.2      0         0    10,051    68,456  route-first-pass.rst
   8     2026-12-24  2       ECO        +10.9    0        +5.4       0         0    10,052    68,467  route-first-pass.rst
   9     2026-12-24  2       ECO        +17.4    0        +5.9       0         0    10,053    68,476  first-signoff.rst
   10    2026-12-24  2       ECO        +17.4    0        +5.9       0         0    10,053    68,476  first-signoff.rst
   11    2026-12-24  2       ECO        +17.4    0        +5.9       0         0    10,053    68,476  release-1.0.rst
   12    2026-12-24  2       ECO        +11.3    0        +4.5       0         0    10,052    68,471  release-1.0.rst
   13    2026-12-25  2       ECO        +7.6     0        +3.4       0         1    n/a       63,488  release-1.1.rst
   14    2026-12-25  2       Vt swap    +13.9    0        +6.4       0         0    9,559     63,789  release-1.1.rst
   15    2026-12-25  2       Vt swap    +21.0    0        +9.8       0         0    9,648     64,705  release-1.2.rst
   16    2026-12-26  2       ECO 1      +15.5    0        +9.9       0         0    9,661     64,840  release-1.3.rst
   17    2026-12-26  2       ECO 1      +15.5    0        +9.9       0         0    9,661     64,840  release-1.3.rst
   18    2026-12-26  2       placement  +2.5     0        -9.1       n/a       n/a  9,098     61,142  sg2-trial.rst
   19    2026-12-26  2       Vt swap    +12.1    0        +10.9      0         0    9,617     63,968  sg2-first-pass.rst
   20    2026-12-26  2       Vt swap    +19.5    0        +11.8      0         0    9,926     66,460  release-1.4.rst
   21    2026-12-26  2       ECO        -12.5    n/a      +1.5       0         0    n/a       66,201  release-1.4.rst
   22    2026-12-27  2       Vt swap    +1.3     0        +11.4      0         0    10,001    67,138  release-1.4.rst
   23    2026-12-27  2       Vt swap    +19.5    0        +11.8      0         0    9,926     66,460  release-1.4.rst
   23    2026-12-27  2       Vt swap    +1.2     0        +11.9      0         0    9,970     66,852  release-1.4.rst
   ====  ==========  ======  =========  =======  =======  =========  ========  ===  ========  ======  ==========================

Overflow counts start at global routing and DRC counts at detailed routing (the router's own
count). Run 4 counts the cells after the clock tree. From run 6 on, slack is sign-off's on the
extracted layout, worst over both modes and every corner; runs 8 to 12 take setup and hold from
their whole sign-off runs. Runs 9 to 12 pass sign-off (SIGNOFF PASS), and run 12, the release
run, passes with ``--release`` too. Run 11 redid placement to ECO with the new functional constraints and matched run 10 byte for
byte. Run 12's placement mirrored one more cell than run 10's from the same inputs, so its layout
differs slightly (release-1.0.rst). Run 13 takes its slack from the ECO's own extraction, since it
stopped at the finish stage and was never signed off. Run 14, release 1.1's release run, passes
sign-off with ``--release``; its last stage before finishing is the threshold-voltage swap after
the ECO. The trials of the release 1.1 flow, run from
run 12's databases, are in recovery-1.1.rst. Run 15 is release 1.2's base with its 944 spare cells
(counted in its cells), and run 16 rebuilt that base byte for byte and added ECO 1 in all layers
on it; its row gives ECO 1's database, which holds the base's cells and the ECO's. Run 17 rebuilt
both levels of release 1.3 with one ``make signoff`` from an empty build folder and matched run 16's
final DEFs byte for byte. Run 18 is speed grade 2's trial placement at 800 ps (``heq_sg2``), and run 19 the grade's first
full pass to GDS with 4 threads, whose slack is sign-off's at 800 ps and whose cells leave the
spares out. Runs 20 and 21 laid out release 1.4's mended RTL from an empty build folder, the base
at 889 ps to sign-off (its cells include the spares) and speed grade 2 at 800 ps through its ECO
stage, whose slack is that stage's reading of the extracted layout and whose cells are counted
after the clock tree. Run 22 laid speed grade 2 out again with its own patch of the basis sums, to
sign-off, with 7 threads; its cells include the spares. Run 23 is release 1.4's release run, one
``make signoff`` of both levels from a fresh clone with an empty build folder, with the clock tree
stage's removal of buffer pairs; its first row is the base and its second speed grade 2, and both
count the spares.

Mutant draws with other seeds, and the bench checks that their survivors led to, are in
mutant-draws.rst.

The cells and the workload power of run 12's final database, sorted by kind, are in
breakdown-1.0.rst, and those of run 14 in release-1.1.rst.

The timed endpoints, the threshold-voltage stage's guards and the wire length of runs 12 and 14,
which release 1.1's review asked about, are in review-1.1-findings.rst.
