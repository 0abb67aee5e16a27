=======================================
Speed grade 2 trial placement at 800 ps
=======================================

Speed grade 2 runs ``core_clk`` at 0.800 ns and ``axi_clk`` at 1.600 ns. Before deciding where
pipeline stages go, we synthesized release 1.3's sources (rtl/ with eco/eco1.patch) for the grade
and placed them with the base's flow on a floorplan of the base's arrangement. This is run 18 in
runs.rst. It ran ``make sg2-place`` on cores 8 to 11 with 4 threads, on commit 54dd469 with the
grade's constraints and settings that cdd94be then committed (constraints/heq_sg2_func.sdc, ABC's
target 630 ps), before the outline was fixed. Synthesis and the floorplan took two minutes and
placement with its repair 48 minutes.

The placed design meets setup at SS with scan flops, clock gates, 5% OCV and 27 ps of
uncertainty, with ideal clocks as at every placement of the base:

.. table::

   ==========================  ==============  ===============================
   figure                      trial at 800    base at 889 (run 16's place)
   ==========================  ==============  ===============================
   worst setup at SS           +2.5 ps         +5.1 ps
   total negative slack        0               0
   worst hold at FF            -9.1 ps         -9.2 ps
   placed cells                61,142          61,235
   SLVT share                  17.2%           11.6%
   cell area                   9,097.6 um2     9,095.2 um2
   utilization after place     51.0%           51.0%
   synthesized cell area       8,376.6 um2     8,415.6 um2
   core at 48%                 198.45 x 132.30 198.45 x 132.30
   ==========================  ==============  ===============================

Synthesis for 630 ps gave slightly less area than the base's 700 ps target (ABC chose more SLVT
and fewer gates on the carry chains), and the repair after placement took the 1,352 endpoints
that missed setup before repair (worst -298.9 ps at ``chan_strobe``, which the base also misses
by -257.9 ps before repair) to +2.5 ps at 0.4% more area. The base's placement missed at 889 ps by
a similar amount before repair, so the faster target cost SLVT rather than cells. Hold at FF is
the ``s_axi_wdata`` port into ``request_data``, as in the base, and is repaired after the clock
tree.

Endpoints by unit
-----------------

``sg2/endpoint_slacks.tcl`` wrote the worst setup path of every endpoint under +60 ps at SS on the
placed database (placement parasitics), and ``sg2/endpoint_classes.py`` grouped them by the
register that ends and starts each path. By the unit of the endpoint:

.. table::

   ================================  =========  ==========  ==========  ===========
   unit                              worst ps   under +20   under +40   under +60
   ================================  =========  ==========  ==========  ===========
   basis generators                  +2.5       74          131         196
   transform (``u_dft``)             +2.7       75          144         200
   polyphase bank (``u_pfb``)        +3.9       83          164         208
   branch FIRs                       +6.1       76          153         196
   bus registers at the top level    +7.6       29          89          118
   combiner                          +7.8       11          23          28
   LMS projection                    +8.1       22          51          69
   LMS update                        +8.7       21          75          102
   ``chan_strobe`` output            +8.7       1           1           1
   register block                    +9.8       2           4           4
   LMS control                       +13.1      6           9           11
   tap store port (SRAM pins)        +27.6      0           3           17
   ================================  =========  ==========  ==========  ===========

The worst classes are the basis generators' products (``band_data`` into ``product_ww_low``,
+2.5 ps, 13 endpoints), the transform's band sums (``difference_26`` into ``band_sum``, +2.7 ps,
33), the polyphase tree sums (``taps`` into ``tree_sum``, +3.9 ps, 98) and the FIR products
(``operand_tap`` into ``product``, +6.1 ps, 137). The combiner's difference into the capture
words, release 1.3's worst routed path, is at +7.6 ps (27 endpoints). The worst path is a
Booth multiplier of 24 levels:

.. code-block:: text

   Startpoint: band_data[4]_reg
   Endpoint: slice[0].u_basis.product_ww_low[14]_reg
        0.00    0.00 ^ band_data[4]_reg/CLK (SDFHx2_ASAP7_75t_SL)
       66.64   66.64 v band_data[4]_reg/QN (SDFHx2_ASAP7_75t_SL)
       43.19  109.84 v _073548_/Y (BUFx2_ASAP7_75t_SL)
       ...
       33.43  740.06 ^ _078195_/Y (XNOR2x2_ASAP7_75t_SL)
        0.85  740.91 ^ slice[0].u_basis.product_ww_low[14]_reg/D (SDFHx1_ASAP7_75t_L)
      -27.00  773.00   clock uncertainty
      -29.54  743.46   library setup time
                2.55   slack (MET)

Decision
--------

No class misses setup after placement, so none misses by more than 5% of the period (40 ps) and
no unit gets a stage. The grade's RTL is release 1.3's, latency stays 23 cycles and the grade has
no patch of its own. Every pinned cycle of the bench stays where it is. The 1,160 endpoints
within +60 ps are left to the flow, which closed the base from +5.1 ps at placement.

The outline follows from the rule. The synthesized cells and SRAMs fill a core of 490 rows
(132.30 um) by 198.45 um to 47.95%, which is the base's core, so the die is the base's
204.93 x 136.62 um (27,998 um2). flow/heq_sg2.tcl fixes the 490 rows from the freeze on.

We also read release 1.3's routed database at the grade's constraints. Every class then missed by
60 to 74 ps, because the base's threshold-voltage recovery had spent its slack at 889 ps evenly
over the design. That reading says nothing about where stages are needed, and the trial above
replaces it.

Not run in this trial: the clock tree, routing and every sign-off check after placement.
``runs/sg2-trial.png`` is the trial's placed layout.
