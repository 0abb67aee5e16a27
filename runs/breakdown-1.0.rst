=========================================
Release 1.0: where the cells and power go
=========================================

Run 12's routed database holds 68,471 standard cells and five SRAMs, 37% more than the
specification's size of about 50,000, and draws 72.76 mW on the workload, of which 26.99 mW is in
the standard cells. To see which of the suspected causes the cells and the power come from, we
sorted every instance of the final database into one kind with runs/breakdown.tcl and split
sign-off's per-instance power table by those kinds with runs/breakdown_power.py. Both tables below
were made by these scripts from run 12's build folder (the release clone of commit 4c43d32). Nothing
in the flow or the database was changed.

Kinds
=====

Each instance gets the first kind whose rule fits, and an instance that fits no rule stops the
script with its name.

- Tap and filler cells are counted apart, and so are the SRAMs. The database has no decap cells.
- Flops are the ``SDFH*`` and ``DFF*`` masters, clock gates the ``ICG*`` masters, ties ``TIE*``.
- Clock tree buffers are sorted by name: the builder's tree (``clkbuf_N_*``, ``clkbuf_leaf_*``
  and the two ``clkbuf_regs_*`` roots), balance delay buffers (``clkbuf_balance*``), SRAM clock
  buffers (``clkbuf_sram*``), pin buffers (``clkbuf_pin_*``) and long-wire repeaters
  (``clkbuf_wire*``). Any other cell whose output net has sig type CLOCK is ``tree_other``. There
  is one such cell, ``wire6296``.
- A hold buffer (``hold*``) serves every input pin and output port that its output reaches through
  further buffers. If one of them is an SRAM pin it is ``hold_sram``, else if all of them are SI
  pins it is ``hold_scan``, else ``hold_other``.
- Repair buffers are sorted by name prefix. The database holds the prefixes ``place``,
  ``rebuffer``, ``wire`` (off clock nets) and ``load_slew``. The script also knows ``split`` and
  ``clone``, of which there are none.
- Port buffers are ``port_buffer_*``.
- Cells named by synthesis (``_12345_``) with a ``BUF*`` or ``INV*`` master are synthesis buffers
  and inverters. Every other synthesis cell gets the unit of the nearest register that its output
  reaches through combinational cells (flops, clock gates and SRAMs count as registers). The unit
  is the first module instance in the register's name with the slice index dropped, so
  ``slice[2].u_branch_fir`` counts as ``u_branch_fir``. Under ``u_adapt`` the next level is kept,
  because the plan sizes the LMS engine apart from the tap registers. A register at the top level
  gives ``top``, and a cell that reaches only output ports gives ``ports``.

The stage that added a cell is the first of the stage databases (slices, place, cts, global_route,
route, eco, final) that holds its name. The ECO stage renames cells whose names hold bare brackets,
so the 302 port buffers, added with the clock tree, would otherwise look new at the ECO. The script
reads bare brackets as underscores when it compares the stages.

The standard cells are every instance except the SRAMs, taps and fillers. That is exactly the set
that sign-off's placement check counts as ``placed_cells`` (68,471), and their area, 10,052.40 um2,
equals its ``cell_area_um2``. Sign-off's size check counts a different set, the 58,686 cells of the
synthesized netlist without its 2,321 buffers and one tie.

Cells and area
==============

.. table:: Cells and area by kind, run 12 (``summary.tsv`` and ``origin.tsv``)

   =======================  =======  =========  ================================
   kind                       cells   area um2  added by
   =======================  =======  =========  ================================
   ``flop``                   8,807   3,215.30  synthesis
   ``clock_gate``               816     249.84  synthesis 117, tree 699
   ``tree_builder``             139      32.43  tree
   ``tree_balance``           1,058     107.98  tree
   ``tree_sram``                  5       1.17  tree
   ``tree_pin``                   2       0.47  tree
   ``tree_wire``                  5       1.17  tree
   ``tree_other``                 1       0.32  tree
   ``hold_sram``                 46       4.69  tree
   ``hold_scan``              3,411     348.10  tree 3,401, route 9, ECO 1
   ``hold_other``               730      74.45  tree 721, route 7, ECO 2
   ``repair_place``           3,001     247.06  place
   ``repair_rebuffer``            9       0.83  place 1, route 8
   ``repair_wire``               93      24.51  place 9, tree 75, route 4, ECO 5
   ``repair_load_slew``         228      68.77  place 8, tree 218, ECO 2
   ``port_buffer``              302      22.12  tree
   ``tie``                       51       2.23  tree
   ``synthesis_buffer``           5       0.36  synthesis
   ``synthesis_inverter``     5,986     263.02  synthesis
   ``logic/u_basis``         10,548   1,305.45  synthesis
   ``logic/u_branch_fir``     9,645   1,208.64  synthesis
   ``logic/u_pfb``            8,716   1,127.52  synthesis
   ``logic/u_adapt.u_lms``    5,003     584.42  synthesis
   ``logic/u_dft``            4,807     579.92  synthesis
   ``logic/top``              2,597     296.64  synthesis
   ``logic/u_combiner``       1,426     177.15  synthesis
   ten smaller units          1,034     107.84  synthesis
   standard cells            68,471  10,052.40
   ``sram``                       5   4,213.44  floorplan
   ``physical_tapcell``       2,372      69.17  floorplan
   ``physical_filler``      301,035   8,407.95  finish
   =======================  =======  =========  ================================

"tree" is the clock tree stage (cts.odb), "route" the global route database, and "ECO" the ECO
stage. The ten smaller units are ``u_adapt.u_store_port`` (539), ``u_adapt.u_tap_regs`` (209),
``u_regs`` (116), ``u_adapt`` (59), ``u_adapt.u_buffers`` (52), ``u_adapt.u_loader`` (35),
``u_axi_slave`` (14), ``u_adc_capture`` (5), ``ports`` (3) and ``u_output`` (2). Units are those of
the register that a cell feeds, so the logic between the capture registers and the filter bank
counts under ``u_pfb``, not ``u_adc_capture``.

The synthesized netlist has 61,008 cells. Placement removed 2,316 of its 2,321 buffers (1,895
SLVT, 201 RVT and 203 LVT BUFx2 and 22 BUFx3), which ABC adds for fanout when it maps for delay,
apart from the 21 feed-throughs of Yosys's ``insbuf`` (16 of them on ``scan_out``, which the scan
stitch replaces), and the clock tree stage replaced its one tie
by 51 ties. The flow then added 9,780 cells: 4,187 hold buffers, 3,331 repair buffers, 1,210 clock
tree buffers, 699 clock gate copies, 302 port buffers and 51 ties.

The hold buffers reach these endpoints (``hold_endpoints.tsv``):

.. table:: Endpoints of the hold buffers

   ==============  ============================  =======
   kind            endpoints                     buffers
   ==============  ============================  =======
   ``hold_scan``   SI pins only                    3,411
   ``hold_other``  SI pins and logic                 312
   ``hold_other``  logic only                        312
   ``hold_other``  D pins only                       105
   ``hold_other``  SE pins of a flop and a gate        1
   ``hold_sram``   an SRAM pin                        46
   ==============  ============================  =======

The logic behind the 312 "logic only" buffers is mostly an inverter (320 of the pins) in front of a
D pin, which is ordinary functional hold.

Power
=====

The power is sign-off's own table of the workload (``power/instances.tsv``: func mode, SS corner,
the workload's activity on every pin) summed by kind. Only the flops' clock pins needed a figure
of our own. runs/breakdown_clock_pins.tcl reads the same database, the SS Liberty files, the SS
SPEF and the workload's activity annotation, gives the ports the driver and load of the
specification's limits, and reports each flop's internal power. It then sets the density of every
flop's D, SI, SE and QN pins to zero and reports it again. What is left is the power of the clock
pin switching, and that part moves from ``flop`` to ``flop_clock_pin``. The pins keep their duty,
because the clock pin's internal power tables depend on the state of D, SI, SE and QN. With the
full activity the script gives the flops 6.341 mW of internal power against 6.342 mW in sign-off's
table, and the power script fails if the two differ by more than 0.01 mW.

Sign-off puts each instance into one group. An SRAM goes to the macro group, and its power is its
Liberty figure plus the ``power.macro_mw`` of the specification's limits (6 mW each, 30 mW). A cell
with a clock on an output pin goes to the clock network, the other registers (``all_registers``)
go to the sequential group, and every other cell goes to the combinational group, tap and filler
cells included. The clock network is therefore the tree buffers and the clock gates, and the flops'
clock pins stay in the sequential group. The last column gives that mapping, which
runs/breakdown_power.py checks group by group against sign-off's report.

.. table:: Power by kind on the workload at SS, run 12 (``power.tsv``)

   =======================  ======  ===========  ============  ==========  ========  ==============
   kind                      cells  internal mW  switching mW  leakage mW  total mW  sign-off group
   =======================  ======  ===========  ============  ==========  ========  ==============
   ``tree_builder``            139        1.036         0.959       0.030     2.024  clock
   ``tree_balance``          1,058        2.781         0.647       0.087     3.515  clock
   ``tree_sram``                 5        0.035         0.057       0.001     0.093  clock
   ``tree_pin``                  2        0.012         0.006       0.000     0.018  clock
   ``tree_wire``                 5        0.042         0.015       0.001     0.058  clock
   ``tree_other``                1        0.010         0.013       0.000     0.023  clock
   ``clock_gate``              816        1.415         0.953       0.220     2.588  clock
   ``flop_clock_pin``        8,807        4.091         0.000       0.000     4.091  sequential
   ``flop``                  8,807        2.251         1.138       0.287     3.676  sequential
   ``hold_sram``                46        0.000         0.000       0.000     0.000  combinational
   ``hold_scan``             3,411        0.106         0.083       0.001     0.191  combinational
   ``hold_other``              730        0.022         0.024       0.000     0.046  combinational
   ``repair_load_slew``        228        0.046         0.063       0.004     0.113  combinational
   ``repair_place``          3,001        0.330         1.036       0.047     1.413  combinational
   ``repair_rebuffer``           9        0.001         0.000       0.000     0.002  combinational
   ``repair_wire``              93        0.043         0.056       0.002     0.101  combinational
   ``port_buffer``             302        0.022         0.048       0.000     0.071  combinational
   ``tie``                      51        0.000         0.000       0.000     0.000  combinational
   ``synthesis_buffer``          5        0.000         0.000       0.000     0.000  combinational
   ``synthesis_inverter``    5,986        0.110         0.506       0.007     0.624  combinational
   ``logic/u_branch_fir``    9,645        1.942         1.267       0.111     3.321  combinational
   ``logic/u_pfb``           8,716        1.164         0.741       0.056     1.961  combinational
   ``logic/u_basis``        10,548        0.775         0.486       0.109     1.370  combinational
   ``logic/u_dft``           4,807        0.484         0.377       0.027     0.888  combinational
   ``logic/u_combiner``      1,426        0.236         0.161       0.009     0.405  combinational
   ``logic/top``             2,597        0.138         0.122       0.019     0.279  combinational
   ``logic/u_adapt.u_lms``   5,003        0.000         0.000       0.102     0.102  combinational
   ten smaller units         1,034        0.002         0.007       0.004     0.013  combinational
   ``sram``                      5       15.129         0.000       0.644    15.774  macro
   ``sram_estimate``                                                         30.000  macro
   =======================  ======  ===========  ============  ==========  ========  ==============

Tap and filler cells draw nothing and are left out of the table. The script's sums against
sign-off's report were::

   group            kinds mW  sign-off mW
   clock               8.321        8.321
   sequential          7.767        7.767
   combinational      10.899       10.899
   macro              45.774       45.774
   standard cells: 26.986 mW by kind, 26.986 mW in sign-off's report
   SRAMs: 45.774 mW by kind, 45.774 mW in sign-off's report

The LMS logic shows leakage only, because the workload run leaves the engine idle. The SRAM figures
are estimates, as everywhere else in the project.

What the numbers say
====================

Shift-mode hold buffers on QN-to-SI paths. These are the largest kind that the flow adds. 3,411
hold buffers reach only SI pins, and 312 more reach an SI pin and functional logic, so shift-mode
hold takes between 3,411 and 3,723 cells against the plan's estimate of about 2,350. The earlier
quick count of 3,710 is close to the upper figure, which counts every buffer that reaches an SI pin. These
buffers take 348 um2 (3.5% of the cell area) but only 0.19 mW, because they switch with the data
of one flop each.

Hold buffers at the SRAM inputs. This cause is not there. 43 hold buffers drive an SRAM pin, as the
earlier quick count found, and 3 more reach one through a further buffer, so 46 against the plan's
2,200. Only 43 of the 439 connected SRAM input pins needed a hold buffer at all. The SRAM clock pins
are hung on the register tree at the depth of the registers (plan, Clock tree, step 3), so the 50 ps
hold that the plan provided for does not arise.

Synthesis mapping for 700 ps. Synthesis buffers do not explain the count either. Only 5 buffers
named by synthesis are left. The 2,321 in the synthesized netlist, nearly all ABC's fanout
buffers, were removed by the repair of timing-driven placement, which put 3,001 of its own in. ABC's mapping shows up as 5,986 inverters and as the logic itself. The logic,
flops and gates that synthesis made come to 58,691 cells in the final database, far above the
plan's estimate of 45,500 logic cells at TAPS = 3. By unit, ``u_basis`` has 10,548 logic cells
and 1,257 flops where the plan estimated 5,000 cells for the basis generators, and ``u_dft`` has
4,807 and 781 against 3,000. Whether the 700 ps target makes this logic larger than an 889 ps
target would cannot be read from the database, and a synthesis at 889 ps was not run. Besides the
hold buffers, the flow adds 3,331 repair buffers that the plan did not count, 3,001 of them in the
place stage, and they draw 1.63 mW.

The clock network. Sign-off's 8.32 mW is 5.73 mW of tree buffers and 2.59 mW of clock gates. The
1,058 SLVT BUFx4 balance buffers draw 3.52 mW, as the earlier estimate of about 3.5 mW had it, and are 42%
of sign-off's clock figure on their own. The flops' clock pins add another 4.09 mW, which sign-off
books as sequential. Counted with them, the clock network is 12.41 mW, 46% of the standard cells'
26.99 mW, while the flops' data and outputs take 3.68 mW and all combinational cells 10.90 mW.
The clock is the largest single item of the standard-cell power, and the balance buffers and the
flops' clock pins are most of it.

Commands
========

From the checkout, with ``BUILD`` set to run 12's build folder and ``FLOW_HOME`` to the platform as
for the flow. The first script took 21 s (1.5 GB), the second 53 s (1.6 GB) and the third 4 s, on
cores 8 to 14 with 4 threads::

   export LIB_CACHE=$BUILD/lib
   BREAKDOWN_ODB=$BUILD/heq/final.odb BREAKDOWN_OUT=breakdown \
   BREAKDOWN_STAGES="$BUILD/heq/slices.odb $BUILD/heq/place.odb $BUILD/heq/cts.odb \
       $BUILD/heq/global_route.odb $BUILD/heq/route.odb $BUILD/heq/eco.odb" \
       taskset -c 8-14 openroad -no_init -threads 4 -exit runs/breakdown.tcl
   BREAKDOWN_ODB=$BUILD/heq/final.odb BREAKDOWN_OUT=breakdown \
   BREAKDOWN_SPEF=$BUILD/signoff/heq/parasitics/SS.spef \
   BREAKDOWN_ACTIVITY=$BUILD/signoff/heq/activity/activity.tcl \
       taskset -c 8-14 openroad -no_init -threads 4 -exit runs/breakdown_clock_pins.tcl
   python3 runs/breakdown_power.py --kinds breakdown/kinds.tsv --clock-pins breakdown/clock_pins.tsv \
       --signoff $BUILD/signoff/heq --limits signoff/heq.limits.toml --out breakdown

``kinds.tsv`` lists every instance with its kind, master and area, ``summary.tsv`` the cells and
area by kind, ``origin.tsv`` the stage that added them, ``hold_endpoints.tsv`` the endpoints of the
hold buffers, ``clock_pins.tsv`` the flops' internal power with and without their data pins, and
``power.tsv`` the power by kind. None of them is committed.

Bad inputs
==========

Each script was run once on a damaged input and stopped with an error:

.. table:: Runs on damaged inputs

   ==============================  =====================================  =========================================================================
   script                          input                                  result
   ==============================  =====================================  =========================================================================
   breakdown.tcl                   final.odb with place4702 renamed       ``no rule fits instance spare4702 (BUFx2_ASAP7_75t_L)``, exit 1
                                   to spare4702
   breakdown_clock_pins.tcl        the activity annotation without        ``1 flop clock pins have no workload activity: {agc_reg[0]_reg/CLK}``,
                                   ``agc_reg[0]_reg/CLK``                 exit 1
   breakdown_power.py              sign-off's power table without the     ``1 instances of .../kinds.tsv have no power: _055470_``, exit 1
                                   row of ``_055470_``
   breakdown_power.py              limits without ``macro_mw``            macro 15.774 against 45.774 mW, ``the sums by kind differ from sign-off's
                                                                          by more than 0.01 mW``, exit 1
   breakdown_power.py              clock pin table with one flop's        ``the flops' internal power differs from sign-off's by 15.608 mW``,
                                   internal power times 10,000            exit 1
   ==============================  =====================================  =========================================================================

Unchecked
=========

- No synthesis at an 889 ps target was run, so the share of the logic that the 700 ps target costs
  is not known.
- The unit of a logic cell is that of the nearest register it feeds. Logic shared by several units
  counts once, under the nearest, and ties go to the register found first.
- The flop clock pin figure keeps each data pin's duty from the workload. We did not check how much
  it moves with other duties.
- The origin of a cell is read from names, so a cell that a later stage removed and added again
  under the same name would count for the earlier stage.
- The power rests on sign-off's activity, which comes from a run without cell delays, so glitch
  power is left out, and the SRAM power is an estimate.
