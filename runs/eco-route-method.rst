=================================
ECO route beside the kept wires
=================================

ECO 1 in metal only changes connections on the base's final database, so its route
(flow/eco1_route.tcl) routes only the nets whose pins changed and must leave every other wire as
the base has it. A full route again moved run 13 by 8.1 ps of setup and 3.6 ps of hold, which is
why the stage exists. Release 1.3 makes ECO 1 as a full-layer change and keeps this stage and its
wire comparison, so this record gives the traps that shaped it, what it does, and why it changed
the wire of one untouched net, ``spare_10_low``, on run 15.

Traps found while the stage was written
=======================================

These come from the trials made for release 1.2 (run 7's database, a copy of run 14's final
database and the platform's gcd example). They were not repeated for this record.

Extraction writes every wire again. Run 7's ECO stage (flow/eco.tcl at 013b119) extracted
parasitics for its reading before the repair, removed the wires of the 23 nets on its 14 repaired
cells and ran the detailed router beside the other wires, which crashed::

   Completing 100% with 1647147 violations.
   Error: checkConnectivity break, net chan_data[2]

extract_parasitics orders each net's wire into one tree with junctions and pin references and
drops the router's patches. On a copy of run 14's final database it took the 103,811 patches to
none and changed the encoding of all 64,273 routed nets, and the router cannot read such trees
back as its own routes. On gcd the router crashed in its first pass whenever the database had been
extracted first and finished when it had not. The stage therefore saves its database before any
extraction.

Every net kept its guides. The routing stage leaves each net's global route in the database, so
run 7's router read 576,130 guides and took the whole design through track assignment again at
26 GB. The stage clears the guides of every net but the touched ones.

Incremental global routing reroutes nothing in a new session. Opened from a database, the global
router has no routes of its own, and ``global_route -start_incremental`` with ``-end_incremental``
reported 0 nets rerouted after pins were connected again, and after a cell was moved and moved
back. The stage routes the whole design globally and then clears the guides that it does not need.

Clock nets with a non-default rule come back changed. Reading back a kept wire of such a net, the
router gives the rule to its via stubs as well. On gcd the wider M1 stubs met the clock buffers'
pins (4 spacing markers), and over 64 iterations the router moved 272 other nets chasing them. The
stage takes the rules off for the route and then puts the base's wire and the rule back.

What the stage does
===================

flow/eco1_route.tcl reads build/heq_eco1/rewired.odb and, into a database of its own, the base's
final database (``BASE_DIR``, build/heq by default), and saves build/heq_eco1/eco.odb.

#. Every cell must have the base's master, place and orientation, or the stage stops.
#. A net is touched when its pins differ from those of the base's net of that name, or when the
   base has no such net. The list goes to reports/eco1_route_nets.txt.
#. The touched nets lose their wires, the whole design is routed globally (M2 to M7 at an
   adjustment of 0.25), the touched nets' global-route capacitance is kept for the reading before
   the route, and every other net loses its guides.
#. The non-default rules come off every net that is not touched.
#. The detailed router runs, at most five times. When it stops on a pin without an access point
   (DRT-1231), that pin's net gets the base's guides and loses its wire. When it ends with markers,
   the nets they name are routed again once in the same way.
#. The rules go back on, each with the base's wire where the net was not routed again.
#. Every other net's wire is compared with the base's, opcode by opcode and path by path. A
   changed wire is listed and the stage goes on.
#. The database is saved. Timing after the route is read on extracted parasitics. Timing before
   is read last, with the routed nets' wires taken off again and the touched nets loaded with their
   global-route capacitance.
#. The stage fails on an unrouted net or a router marker, after writing its summary.

Note that in the reading before the route, a net routed again by a pin-access stop or by the
markers has neither a wire nor a load. On run 15 neither case came up.

Run 15: the wire of ``spare_10_low``
=====================================

Attempt 1 (commit 6e5286b) routed 112 touched nets on run 15's base. The router ran once. Its
four iterations went from 661 to 17, 7 and 0 violations, so no net went back to it (the release
1.2 record, Attempt 1, reads the 7 and the 0 as two calls). Then the comparison found one net::

   eco1 route: 112 nets touched, 0 removed
   [INFO DRT-0157] Number of guides:     1959
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   eco1 route: wires changed on spare_10_low

The first route of attempt 1, at commit d92e9b4, had the same counts and stopped on the same
wire, and attempt 3 changed it too.

``spare_10_low`` is cluster 10's TIELOx1 net. Its 14 pins are the tie cell's output and the inputs
of the cluster's two INVx2, two BUFx4, OAI21xp5, XOR2xp5 and SDFHx1. The rewiring used cluster
10's NOR2xp33_0 (STATUS bit 25) and OR2x2_0 (read data bit 25), whose inputs were tied high, so
``spare_10_high`` was touched and routed again and ``spare_10_low`` kept every pin. We read the net in the three databases:

.. table:: ``spare_10_low`` in run 15's final database, attempt 1's rewired input and its saved route

   =====================  ==============  ==============  ======================
   figure                 final.odb       rewired.odb     eco.odb
   =====================  ==============  ==============  ======================
   pins                   14              14              14
   do-not-touch mark      set             set             set
   guides                 9               9               0 (cleared by stage)
   wire opcodes           227             227             234
   wire runs, M2 to M4    10              10              10, same
   vias                   22              22              22, same
   patches                3 on M2         3 on M2         3 on M2, 1 on M3
   =====================  ==============  ==============  ======================

The only new piece is ``{96 16 68 32049 69 68157 14 -9 11 14 11 9 11 23}``. It is an M3 patch of
18 by 9 nm, from (32.040, 68.171) to (32.058, 68.180) um, on the line end of the net's short M3 jog
at x = 32.049 um, under spare_10_NOR2xp33_0. Three rerouted nets pass within 0.2 um of it:
``spare_10_high``, whose M2 still ends under the jog as in the base, ``eco1_status_blocked``, whose
new via lands on the NOR2's A pin at (32.049, 68.355) um, and ``eco1_sat_n_1`` on M3 at
x = 32.157 um. Attempt 3's saved route has the same patch at the same place.

So the net was neither touched by its pins nor routed again, and it shares no pin with a rerouted
net. The router added a patch to a kept wire in a region where it was routing new nets and wrote
that net back. We did not find which rule made it do so. Its own checker (``drt::check_drc``) finds
no marker in a 3 by 3 um box around the patch, on eco.odb as saved, with the base's wire put back
in its place, or on the base. With a copy of ``spare_10_low``'s wire put on the neighbouring net
``_004360_`` it found 26 markers in the same box, so it does check those shapes.

The report misled us. reports/eco1_route_wires_changed.txt is written at the end of the stage,
after the extraction, so its ``eco`` line shows the extracted tree (13 paths, 14 pin references,
12 junctions, no patch) and not the saved wire (the base's 44 paths and the patch). The wire was
not rewritten. It gained one patch. Sign-off's ``frozen`` check reported 113 nets rerouted, one
more than the 112 touched.

The full-layer route
====================

The same can happen in release 1.3. The router works over the whole die in its first iterations
(the 0th took 5 min 55 s and 23.6 GB here), and new cells will stand in former filler sites right
beside kept wires, so more kept nets can gain patches. Such a net must not count as touched,
because its pins are the base's and it needs no guides. The stage should count and list it apart,
with the wire as compared, and tell a change made of patches alone from a moved wire. On attempt
1 the 112 nets routed again and the one other wire changed add up to sign-off's 113. The comparison
as changed that way was run on attempt 1's saved databases. It found 64,340 wires kept and
``spare_10_low`` changed by patches alone. With the base's wire put back on ``spare_10_low`` and a
copy of it added to ``_004360_``'s wire, it kept ``spare_10_low`` and listed ``_004360_`` as a
moved wire.

What was run and what was not
=============================

We ran these for this record in OpenROAD on cores 12 to 14, opening every database read-only:

- the pins, marks, guides and decoded wires of cluster 10's tie nets in run 15's final database,
  attempt 1's rewired.odb and eco.odb, and attempt 3's eco.odb
- every wire in a 1.2 by 0.8 um window around the patch, in the final database and attempt 1's
  eco.odb
- the router's checker on the three variants above and on the bad input
- the changed comparison on attempt 1's databases, once as saved and once with the bad input

The stage's log and reports of attempts 1 and 3 and the git history were only read.

The router was not run again, because a reproduction costs a whole-die pass at about 23 GB, so
the rule that made the patch is not known. The changed comparison has not run inside the stage,
and no sign-off was run.
