=====================================
First clock tree and global route
=====================================

We took a copy of the placed database of run 1 (TAPS = 3, 68,815 cells, -29.3 ps at placement)
through flow/cts.tcl and flow/route.tcl to try the back-end stages on the real design before the
TAPS decision had settled. This is run 4 of the table. The database is not the committed design,
so its figures only show where the stages stand.

The stock tree spread the branch means from 150 to 350 ps, 136 ps of skew, because the gated
branches of the pipeline stages hang at different depths. cts.tcl now pads each early branch with
buffers ahead of its clock gate or its leaf buffer until it matches the latest one, over both
clocks, and uses the SLVT BUFx12, because the LVT one put the latest branches at 410 ps.

.. table::

   ===============================  ===========================  ==========================
   figure                           SS                           FF
   ===============================  ===========================  ==========================
   core_clk insertion min/mean/max  288.7 / 329.9 / 352.2 ps     186.4 / 216.1 / 238.6 ps
   axi_clk insertion min/mean/max   335.7 / 339.6 / 344.5 ps     219.1 / 222.0 / 226.3 ps
   skew over both clocks            63.5 ps                      52.2 ps
   after the tree                   setup +3.5 ps, TNS 0         hold +11.0 ps
   after global route               setup -10.2 ps, TNS -66.6    hold -53.0 ps
   ===============================  ===========================  ==========================

The tree took 7.5 minutes (1,472 clock buffers, 332 of them for balancing) and global route 22
minutes with no overflow (M2 36%, M3 28%). checks/clock_tree.tcl failed in both modes: 8 tap
register pins of one branch arrive at 351.6 to 352.2 ps, over the 350 ps limit. Clock slew is
over 60 ps at 145 tree pins, worst 194 ps at ``clkbuf_leaf_0_core_clk_regs/A``, where one buffer
at (103, 55) um drives 16 leaf buffers up to 96 um away. Hold repair at global route gave up
after 9 buffers.

Detailed routing was started and stopped after its first iteration, with 15,212 violations left
and 29 GB in use, since the database was not the committed one. The next run starts from run 3's
placement with the clock-slew and insertion fixes in cts.tcl.
