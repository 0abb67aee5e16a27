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
   ====  ==========  ======  =========  =======  =======  =========  ========  ===  ========  ======  ==========================

Overflow and DRC counts start at global and detailed routing, which these runs did not reach.
