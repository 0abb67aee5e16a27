=======================================
Logic checks on the placed database
=======================================

Before the layout is finished we ran the sign-off's logic and gate-level checks on the synthesized
netlist and on the placed database of run 3 (commit 933982d), with
``signoff run signoff/heq.toml -D stage=place --only ...``. These are not sign-off results: the
final netlist will also hold the clock tree and the repair buffers.

.. table::

   ==========  =======  ==================================================================
   check       result   notes
   ==========  =======  ==================================================================
   size        pass     61,008 synthesized cells against a bar of 150,000
   gatesim     pass     12 runs on the synthesized netlist, from three random starts and
                        all ones; the final netlist was not there yet (error, as expected)
   equiv       pass     compared with scan_en = 0
   rtl         pass     437 of 27,161 compare points (basis multiplier halves) rest on
                        20,000 random cycles, the rest proved; 639 s
   structure   fail     s_axi_bresp[0] and s_axi_rresp[0] constant, address bits [1:0] and
                        s_axi_wstrb unread
   crossings   fail     no [[crossing]] entry for the reset pins in the shift mode
   ==========  =======  ==================================================================

Both failures are what the specification asks for. The slave answers only OKAY or SLVERR, so
bit 0 of each response is constant, and the register map ignores the byte lanes and the write
strobes. We listed them under ``[[allow]]`` with that reason, and gave the reset pins a
``[[crossing]]`` entry of their own for the shift mode. The second run of structure and
crossings then passed (7 of 7 and 6 of 6 items).
