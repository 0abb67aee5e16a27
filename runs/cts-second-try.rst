=====================================
Clock tree on the committed placement
=====================================

Run 5 took a copy of run 3's placed database (commit 933982d, +4.6 ps) through the clock-tree
stage three times and once through global route, to fix the clock slew that run 4 showed.

Reading the tree showed two causes. The tree builder shares a region's sinks evenly between its
branch points, so some leaf nets reach far: ``clknet_2_3__leaf_core_clk_regs`` drove buffers
across 135 um (x 40 to 175). And the placer left clock gates beside their enable logic, up to
73 um from their registers (the tap gates at x 42, their registers at x 37 to 125). cts.tcl now
moves each gate to the centre of its registers before the tree is built, puts a BUFx12 at the
centre of each group of tree loads over 50 um from their driver with repeaters back to it (55
buffers), places the SRAM clock buffers at the SRAM pins, and lets hold repair use the HB delay
cells with up to 40% buffers (route.tcl too).

.. table::

   ===========================================  =================  =================  =================
   figure (placement estimate, M5 clock wires)  script of run 4    intermediate       committed script
   ===========================================  =================  =================  =================
   core_clk insertion at SS, min/mean/max ps    285.8/324.1/359.3  298.4/328.6/380.1  298.4/335.1/390.9
   axi_clk insertion at SS, min/mean/max ps     324.5/333.0/337.1  329.7/332.4/340.0  329.7/332.4/340.0
   skew at SS over both clocks                  73.5 ps            81.7 ps            92.5 ps
   sinks over 350 ps at SS                      5                  58                 58
   clock pins over 60 ps slew at TT (worst)     38 (157.9 ps)      1 (67.3 ps)        0 (46.2 ps)
   setup at SS / hold at FF after the tree      +9.9 / +8.7 ps     +2.9 / +9.4 ps     +3.4 / +11.2 ps
   hold buffers                                 7,680              4,885              4,517
   ===========================================  =================  =================  =================

The committed script meets the clock slew but misses insertion by up to 41 ps and skew by
12.5 ps; checks/clock_tree.tcl fails on it with 59 items. The late sinks are outlying registers
of gated branches behind the new repeaters: 16 ``u_pfb.g_branch[3].taps`` registers, the
``tap_write_data`` and ``tap_read_data`` registers and 4 ``tap_value`` registers of each
``g_tap[1]``. Branch balancing can only add delay, so it settles on that latest branch. Three
other fixes were tried and left out: moving far loads to a nearer driver (the ADC-capture
branches went to 360 ps), removing the builder's own delay buffers (the stage stopped with
EST-0104), and ``-no_insertion_delay`` (gated branches at 371 ps).

Global route of the intermediate tree had no overflow (M2 35.9%, M3 27.3%, 459,180 um of wire)
and, after repair, +4.2 ps of setup at SS and +9.2 ps of hold at FF with 120 hold buffers; the
repair completed this time. But the clock nets that cross the tap store (x 56.8 to 73.5 um) look
30 to 37 um long to the placement estimate and route around the macro: at global route core_clk
reaches 469.5 ps at ``tap_read_data[127]``, skew is 167.3 ps at SS, and 34 clock pins are over
60 ps at TT. These registers need a leaf of their own on the west side of the macro.

Not run: global route of the committed script, the shift mode after global route, and detailed
routing. checks/clock_tree.tcl judges clock slew only when the SDC sets a clock-path transition
limit, which heq_func.sdc does not, so the 60 ps figures above come from a scratch report at TT.
