=====================================
Trial synthesis and placement (TAPS)
=====================================

The first full synthesis of the RTL at the planned TAPS = 3 gave far more cells than the plan's
estimate of 45,500. We therefore ran the flow through placement at TAPS = 3 and TAPS = 2 (runs 1
and 2) with the same scripts, and chose TAPS from the placed count, which must come nearest
50,000. Run 3 is the flow as committed at 933982d (TAPS = 2 with the later crossing fixes), run by
``make test`` from a clean clone as CI runs it; it took 24 minutes with the function checks.

.. table::

   ====  ====  ================  ===========  ===========  ===========  ==========
   run   TAPS  synthesized       placed       WNS at SS    hold at FF   SLVT share
   ====  ====  ================  ===========  ===========  ===========  ==========
   1     3     68,062 cells      68,815       -29.3 ps     -9.1 ps      12.8% (synth.)
   2     2     60,993 cells      61,929       +8.3 ps      -9.1 ps      7.7%
   3     2     61,013 cells      61,713       +4.6 ps      -9.1 ps      8.1%
   ====  ====  ================  ===========  ===========  ===========  ==========

TAPS = 2 is the nearest to 50,000 and is the value set in ``heq``. The smallest value in the
accepted range is still 11,700 cells above the goal. The unit owners' own synthesis of each unit
shows where the cells go: the analysis bank (polyphase bank 12,000 and transform 7,000 cells),
the four basis generators (3,200 each) and the four branch FIRs (3,450 each at two taps), the
combiner with its delay matching (3,800) and the adaptation block (8,100). The plan had assumed
about 300 cells less per 8 x 8 multiplier and a transform of 3,000 cells.

Run 1 missed setup by 29.3 ps on 849 endpoints before repair, in the branch FIR product stage
(``slice[0].u_branch_fir.operand_tap[27]_reg`` to ``product[119]_reg``: Booth partial products,
a compressor tree and a Kogge-Stone adder, about 25 levels). With two taps that stage has one
product fewer per sum, and run 2 met setup with 8.3 ps to spare. In run 3 the worst paths are the
FIR products, the basis squares (``band_data`` into ``u_basis.product_uu_low``) and the LMS
projection, all within +5 to +9 ps. Hold at FF misses by 9.1 ps on ``s_axi_wdata`` into
``request_data``, a port with a zero minimum input delay straight into a flop; hold is repaired
after the clock tree.

Synthesis maps for delay over all three threshold flavours (empty adder map, Booth multipliers,
Kogge-Stone carries, ``abc -D 700``). The same RTL mapped to LVT alone missed by 101 ps before
placement, against +22 ps with the three flavours.

Not checked in these runs: clock tree, routing, parasitics and every sign-off check after
placement. The bit-slice check held 640 of 640 slice registers within 2 um of their scripted
sites at placement.

The picture ``place.png`` is run 3's placed layout, written by ``make image`` and reduced by
``make picture``.
