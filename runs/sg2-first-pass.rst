=======================================
Speed grade 2: first full pass (run 19)
=======================================

Run 19 took speed grade 2 (``heq_sg2``) through the whole flow for the first time, on the frozen
RTL (release 1.3's) and the fixed outline. It ran in the development build folder at commit
6eb5c0f, on cores 8 to 11 with 4 threads: ``make sg2-cts`` from 03:50 UTC, then ``make sg2`` and
``make sg2-views`` from 04:56 to about 07:05. The grade uses the base's scripts with ``LEVEL=heq_sg2`` and
nothing of the base's changed.

Placement repeated the trial (run 18) exactly, with the same setup report, since only the outline
was fixed at the same 490 rows. Then:

.. table::

   =================  ==========  ==========  ==========  ===========  =================
   stage              setup SS    TNS SS      hold FF     cells        time
   =================  ==========  ==========  ==========  ===========  =================
   placement          +2.5 ps     0           -9.1 ps     61,142       48 min
   clock tree         -2.3 ps     -2.3 ps     -0.7 ps     64,024       7 min
   global route       -10.2 ps    -30.8 ps    +5.0 ps                  15 min
   detailed route     -4.9 ps     n/a         -0.2 ps                  46 min
   ECO                +13.3 ps    0           +3.6 ps                  50 min
   Vt swap            +12.1 ps    0           +10.9 ps    63,968       9 min
   =================  ==========  ==========  ==========  ===========  =================

Slack at placement and at the clock tree is on placement estimates, at global route on its
estimates, and from the detailed route on on extracted parasitics. The clock tree has 94 buffers,
with a mean insertion at SS of 241.0 ps on ``core_clk`` and 245.1 ps on ``axi_clk`` (154.3 and
157.3 ps at FF). Every one of the 640 slice registers stayed within 2 um of its site. The spares
are the base's 59 clusters, and 34 of their flops stand within 15 um of a free-running
``core_clk`` register.

Global routing had no overflow, and the detailed route ended with 0 violations and 0 unrouted
nets after 46 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              621377        229606           36.95%             0 /  0 /  0
   M3              790615        231529           29.28%             0 /  0 /  0
   M4              618275         89054           14.40%             0 /  0 /  0
   M5              607224         24138            3.98%             0 /  0 /  0
   M6              456953         52718           11.54%             0 /  0 /  0
   M7              458876           404            0.09%             0 /  0 /  0
   Total          3553320        627449           17.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 464880 um

Worst paths by class
--------------------

After the clock tree (``sg2/endpoint_slacks.tcl`` with ``STAGE=cts``, placement parasitics and the
built tree), 932 endpoints are within +40 ps. The worst classes:

.. table::

   =========  =====  ===========================================================================
   worst ps   count  start register to end register
   =========  =====  ===========================================================================
   -2.4       91     ``u_pfb.g_branch[*].taps`` to ``u_pfb.tree_sum``
   -1.0       35     ``u_dft.band_sum`` to ``u_dft.band_value``
   +1.7       36     ``u_dft.difference_35`` to ``u_dft.band_sum``
   +2.9       56     ``u_pfb.g_branch[*].taps`` to ``u_pfb.tree_carry``
   +3.0       9      ``band_data`` to ``slice[*].u_basis.product_ww_low``
   +3.0       12     ``u_lms.u_projection.x_sum`` to ``u_lms.u_projection.common_product``
   +4.8       23     ``u_dft.sum_35`` to ``u_dft.band_sum``
   +5.4       15     ``band_data`` to ``slice[*].u_basis.product_uu_high``
   =========  =====  ===========================================================================

On the final database (extracted parasitics, sign-off's constraints), 1,005 endpoints are within
+40 ps, and no class is under +12 ps:

.. table::

   =========  =====  ===========================================================================
   worst ps   count  start register to end register
   =========  =====  ===========================================================================
   +12.1      8      ``u_lms.u_update.dot`` to ``u_lms.u_update.pair``
   +14.0      36     ``u_dft.band_sum`` to ``u_dft.band_value``
   +18.2      3      ``agc_reg`` to ``tap_write_data``
   +18.3      16     ``slice[*].u_branch_fir.product`` to ``slice[*].u_branch_fir.sum_i``
   +18.9      17     ``u_dft.sum_26`` to ``u_dft.band_sum``
   +21.5      4      ``slice[*].u_basis.sum_w`` to ``slice[*].u_basis.square_cube_q_high``
   +21.9      85     ``slice[*].u_branch_fir.operand_tap`` to ``slice[*].u_branch_fir.product``
   +22.1      3      ``fir_cube`` to ``u_combiner.difference``
   =========  =====  ===========================================================================

The worst path is the LMS update's dot product into its pair accumulator, a carry chain of 30
levels at SLVT, with the launch and capture clocks 34 ps apart in the tree's favour:

.. code-block:: text

   Startpoint: u_adapt.u_lms.u_update.dot[1]_reg
   Endpoint: u_adapt.u_lms.u_update.pair[17]_reg
     0.2420 ^ u_adapt.u_lms.u_update.dot[1]_reg/CLK (SDFHx4_ASAP7_75t_SL)
     0.2912 ^ u_adapt.u_lms.u_update.dot[1]_reg/QN (SDFHx4_ASAP7_75t_SL)
     ...
     0.6850 v _090994_/Y (MAJx2_ASAP7_75t_SL)
     ...
     0.9612 ^ u_adapt.u_lms.u_update.pair[17]_reg/D (SDFHx1_ASAP7_75t_L)
     1.0089 ^ u_adapt.u_lms.u_update.pair[17]_reg/CLK
    -0.0270   clock uncertainty
    +0.0196   clock reconvergence pessimism
    -0.0281   library setup time
     0.0121   slack (MET)

Cells and power
---------------

runs/breakdown.tcl sorted the final database's cells by kind (the base's 59 spare clusters apart):

.. table::

   ==========================================  ======  =========
   kind                                        cells   um2
   ==========================================  ======  =========
   flops                                       8,811   3,252.0
   clock gates                                 786     240.7
   clock tree buffers                          255     42.1
   hold cells (scan 519, data 406, SRAM 2)     927     80.1
   repair buffers and clones                   1,120   170.2
   port buffers and ties                       354     24.5
   synthesis buffers and inverters             8,339   455.5
   logic: basis generators                     10,417  1,297.0
   logic: branch FIRs                          9,482   1,197.1
   logic: polyphase bank                       8,785   1,127.8
   logic: LMS engine                           4,900   574.7
   logic: transform                            4,754   572.9
   logic: top-level buses                      2,556   292.8
   logic: combiner                             1,411   176.9
   logic: other units                          1,082   112.4
   standard cells                              63,968  9,616.8
   spares                                      944     89.5
   ==========================================  ======  =========

Sign-off's power on the workload at SS, with the workload at 800 ps:

.. table::

   ==================  ==================  ====================================  ===========
   group               release 1.3         release 1.3 scaled by 889/800         grade 2
   ==================  ==================  ====================================  ===========
   clock network       5.60 mW             6.22 mW                               6.00 mW
   sequential          7.18 mW             7.98 mW                               8.65 mW
   combinational       10.61 mW            11.79 mW                              12.56 mW
   logic               23.39 mW            25.99 mW                              27.20 mW
   SRAMs (estimate)    45.77 mW            50.86 mW                              47.46 mW
   ==================  ==================  ====================================  ===========

Logic power is 1.21 mW over release 1.3 scaled by the frequency, and 0.80 mW under the target of
28.0 mW. Sequential and combinational power grew by more than the frequency. The grade has 10,109
SLVT cells (15.6%) against release 1.3's 5,479, and the Vt recovery kept 10,847 swaps against
release 1.3's larger harvest at 89 ps more slack. The clock network is slightly below its scaled
figure.

Sign-off and own checks
-----------------------

``signoff run signoff/heq_sg2.toml --out build/signoff/heq_sg2_pass`` ran on the final database
on cores 0 to 7 from 07:01 to 07:25 UTC. Every check passed except the record, since
runs/signoff.csv had no row for the level yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for heq_sg2: run once with --record, and commit it
   figures: bench_samples_per_cycle=4 bench_latency_cycles=23 synth_cells=60671 die_area_um2=27998
     core_area_um2=26255 cell_area_um2=9706.2 wire_length_um=3.6886e+05 power_mw=74.662 period_ns=0.8
     setup_slack_ns=0.012147 hold_slack_ns=0.010881 timed_endpoints=47481 exceptions=7
   SIGNOFF FAIL heq_sg2 (not signed off): 28 passed; failed: record; not applicable: frozen,
     antenna, rebuilt, levels, faults

``signoff run signoff/heq_sg2.toml --record --out build/signoff/heq_sg2_record`` then ran on the
same database from 07:27 to 07:49 UTC, wrote the grade's rows into runs/signoff.csv with the same
figures, and passed::

   SIGNOFF PASS heq_sg2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slacks per mode and corner:

.. table::

   ===========  =========  =========  =========
   slack        SS         TT         FF
   ===========  =========  =========  =========
   setup func   +12.1 ps   +209.1 ps  +247.5 ps
   setup shift  +449.6 ps  +539.3 ps  +589.0 ps
   hold, both   +28.2 ps   +17.6 ps   +10.9 ps
   ===========  =========  =========  =========

Static IR drop is 1.646% on VDD and 1.550% on VSS, both at capture buffer 2. Our own checks
(``make final-checks LEVEL=heq_sg2``) passed on the final database: the clock trees in both modes
(insertion at SS 202.0 to 242.5 ps on ``core_clk`` and 223.2 to 237.4 ps on ``axi_clk``, 128.5 to
158.8 and 144.2 to 153.0 ps at FF, skew 40.5 ps at SS and 30.3 ps at FF), the scan shift through
16 chains of 82, 3 x 581 and 12 x 582 flops, xprop on the RTL and the netlist, 10,109 SLVT cells of
64,912 (15.6%), 640 of 640 slice registers within 2 um and the floorplan check (47.95% at the
floorplan, 1.5:1, pins and chains). The views were written and read back.

What the closure must do
------------------------

The first pass meets every target of release 1.4 in one development build and signs off there, so
the closure does not need an RTL change, and the grade's patch stays empty: no path in these runs is long enough to
call for a stage. What is left is the hand-off:

- ``make signoff`` from an empty folder, building and signing off ``heq``, ``heq_eco1`` and
  ``heq_sg2`` in one run, and ``signoff run signoff/heq_sg2.toml --release`` from a fresh clone.
  This pass ran the grade with 4 threads, and the release run builds it with the release setting,
  so its layout will differ and its figures must be taken again.
- The levels that do not depend on each other side by side on cores of their own (today
  ``make signoff`` builds them one after another, with the routes already taking turns).
- Spare flops with room on a chain beside the combiner, the output registers and the register
  block. The grade has the base's 59 clusters, and only the seven shorter chains can take a used
  spare flop, as in the base. Placing or stitching the spares differently changes flow/spare_cells.tcl
  or the restitch, which are inputs of the base's clock tree stage, so it comes with a rebuild of
  both released levels and their checksums.
- The hold margin at FF (+10.9 ps) and the setup margin at SS (+12.1 ps) are thin, as in the base.
  The die area of 27,998 um2 enters the grade's locked limits at the next review.
