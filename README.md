# Pintlehook-HEQ

Pintlehook-HEQ is the sub-band harmonic equalizer behind the full-band capture ADC of a DOCSIS 4.0
cable gateway SoC. It takes four 12-bit samples per cycle at 1.125 GHz (4.5 GS/s), splits them
into four complex sub-bands with a polyphase filter bank, builds the x^2 and x·|x|^2 distortion
terms of each band, filters them with adaptive two-tap complex FIRs and subtracts each from the band
where its harmonic lands. An LMS engine adapts the taps of the active gain state from captured data,
and software reaches the registers, the tap store and the capture buffers over AXI4-Lite. The block
is hardened flat in ASAP7 with our own Yosys and OpenROAD flow: about 63,800 cells after the clock
tree and routing, and five SRAMs (one 256x128 tap store, four 256x64 capture buffers).

![ECO 1's routed layout (run 16): tap store and capture buffers on the south edge, ADC pins west, channelizer pins east; the 135 new cells circled in red, the clamp logic beside the combiner in the east and the flag logic beside the register block in the west](runs/final-eco1.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) for
the ports and registers, and [doc/design_review.rst](doc/design_review.rst) keeps the review findings
and the tests that cover them. Runs are recorded in [runs/](runs/runs.rst).

**Status: release 1.3, base and ECO 1 signed off; speed grade 2 in progress.** Release 1.3 hands
off ECO 1 (level `heq_eco1`), the sticky saturation flags and ID version 2, made in all layers on
release 1.2's base (level `heq`). Its figures come from run 16 (runs/release-1.3.rst). Run 17 then
rebuilt both levels as a user would, with one `make signoff CPUS=0-7 THREADS=8` on a fresh clone of
commit 54dd469 with an empty build folder and an empty HOME: both final DEFs equal run 16's by
checksum, `make signoff` ended with status 0 (`SIGNOFF PASS heq: 28 passed`, `SIGNOFF PASS
heq_eco1: 29 passed`, every own check passing on both final databases), and `signoff run
signoff/heq_eco1.toml --release` gave `SIGNOFF PASS heq_eco1: 30 passed`, with `frozen` among the
passes. Both released levels are signed off. The RTL is frozen at commit 933982d (doc/plan.rst,
RTL freeze), and ECO 1's function is eco/eco1.patch on it. The outline fixed at the freeze, a die
of 27,997.5 um2, is a goal of the specification's limits.

Speed grade 2 (level `heq_sg2`) is the block at 1.25 GHz. Its trial placement needed no pipeline
stage, its RTL is frozen as release 1.3's, its outline is the base's, and its first full pass to
GDS (run 19) gave `SIGNOFF PASS heq_sg2: 28 passed` in a development build. It is not released
yet: the release needs one `make signoff` from an empty folder for all three levels and
`--release` from a fresh clone. signoff/pending holds one `tool:` row, for the grade's early run.

### Speed grade 2 (in progress)

Speed grade 2 runs `core_clk` at 800 ps and `axi_clk` at 1,600 ps (doc/plan.rst, Release 1.4:
speed grade 2). make builds its sources in build/heq_sg2/src from rtl/ and tb/ with
eco/eco1.patch, and its design file at the grade's periods, and the base's scripts build it with
`LEVEL=heq_sg2` (flow/sg2.mk, flow/heq_sg2.tcl, constraints/heq_sg2_func.sdc and
constraints/heq_sg2_shift.sdc). The trial placement at 800 ps (run 18, runs/sg2-trial.rst) met
setup at SS with +2.5 ps, so no unit gets a pipeline stage: the grade's RTL is release 1.3's,
frozen at commit cdd94be, its latency stays 23 cycles, and its outline is the base's (490 rows by
198.45 um of core at 47.95%, a die of 204.93 x 136.62 um or 27,998 um2).

On the grade's sources release 1.3's bench passes every run (4.00 samples per cycle, 23 cycles),
with line and branch coverage of 98.9% and both mutant bars at 100% (30 of 30 and 20 of 20
caught). The flags' unit bench and the clamp check pass on the grade's combiner and register
block, and fail on faulty copies of its set term (sg2/set_term_faults.sh, eco/clamp_check.sh with
the grade's RTL folder).

Run 19 took the grade through the whole flow once (runs/sg2-first-pass.rst, with its routed
layout in runs/sg2-final.png), in the development
build folder with 4 threads, and `signoff run signoff/heq_sg2.toml` passed 28 checks on its final
database and failed only the record, since runs/signoff.csv had no row for the grade yet. The run
with `--record` then gave `SIGNOFF PASS heq_sg2: 28 passed` with the same figures, and its rows
are in runs/signoff.csv.

| figure | run 19, speed grade 2 | target of release 1.4 |
|---|---|---|
| worst setup slack, `func`, SS / TT / FF | +12.1 / +209.1 / +247.5 ps (800 ps, 27 ps uncertainty, 5% OCV) | at least 0 at SS |
| worst hold slack, both modes, SS / TT / FF | +28.2 / +17.6 / +10.9 ps | at least 0 |
| insertion at SS, core_clk and axi_clk; skew at SS and FF | 202.0-242.5 and 223.2-237.4 ps; 40.5, 30.3 ps | at most 350 ps; within 80 ps |
| latency; throughput | 23 cycles; 4.00 samples per cycle | at most 28; 4.00 |
| scan | 82 + 12 x 582 + 3 x 581 flops, shift simulation passes | 16 chains |
| SLVT share | 15.6% (10,109 of 64,912) | at most 28% |
| static IR drop, VDD / VSS | 1.646% / 1.550% | within 2% |
| logic power on the workload, `func` at SS | 27.20 mW (clock 6.00, sequential 8.65, combinational 12.56); SRAMs 47.46 mW, estimate | at most 28.0 mW |
| cells after routing, spares left out | 63,968 (944 spares) | at most 68,000 |
| bit slices within 2 um | 640 of 640 | 95% |
| die | 204.93 x 136.62 um (27,998 um2), 47.95% at the floorplan | 1.5:1 at 48%, fixed at the grade's freeze |
| sign-off | SIGNOFF PASS, 28 passed, with `--record` (development build) | SIGNOFF PASS with `--release` from a fresh clone |

The closure that follows must rebuild all three levels with one `make signoff` from an empty
folder and sign off the grade with `--release` from a fresh clone. It must also run the levels
side by side and give the grade spare flops with room on a chain beside the combiner, the output
registers and the register block.
### Release 1.3

Release 1.3 hands off ECO 1, the sticky saturation flags of STATUS bits 27:24 with their clear by
COMMAND bits 5:2 and ID version 2 (doc/interface.rst, Saturation flags), made in all layers on
release 1.2's base: ECO 1's database (build/heq_eco1/final.odb) and its views
(build/heq_eco1/views/). The new logic is two small modules, eco/heq_eco1_band.v (each band's
clamp from its difference registers by comparison with constants) and eco/heq_eco1_flags.v (the
flags, their clear and the read terms), mapped with the base's cell settings by
flow/eco1_synth.tcl. flow/eco1_cells.tcl creates their cells in the base's final database beside
the nets they tap, with every base cell locked, and flow/eco1_route.tcl routes the nets they add or
touch, and the nets whose global route runs over a new cell on M1 to M3, beside the kept wires of
every other net (doc/plan.rst, Release 1.3: ECO 1 in all layers; runs/release-1.3.rst).

| figure | run 16, base (as run 15) | run 16, ECO 1 | target of release 1.3 |
|---|---|---|---|
| commit | 11a19d1 (base stages as 1b30edc) | 9af1512 | |
| sign-off | SIGNOFF PASS `heq`, 28 passed (record) | SIGNOFF PASS `heq_eco1`, 29 passed (record); with `--release` SIGNOFF PASS, 30 passed | SIGNOFF PASS with `--release`, `frozen` among the passes |
| cells after routing, spares left out | 63,761 | 63,896 (135 added, 0 removed, moved or resized) | at most 64,000 |
| nets rerouted | | 1,195 (sign-off's count); 312 touched and 983 over the new cells routed again, 63,243 wires kept, 0 other wires changed | reported |
| logic power on the workload, `func` at SS, spares included | 23.36 mW | 23.39 mW (clock 5.60, sequential 7.18, combinational 10.61) | at most 24.0 mW |
| worst setup slack, `func`, SS / TT / FF | +21.0 / +151.3 / +216.7 ps | +15.5 / +150.2 / +217.5 ps | at least +11.3 ps at SS |
| worst setup slack, `shift`, SS / TT / FF | +578.6 / +656.1 / +699.3 ps | +578.9 / +656.1 / +699.3 ps | positive |
| worst hold slack, both modes, SS / TT / FF | +29.9 / +17.5 / +9.8 ps | +29.9 / +17.5 / +9.9 ps | at least +4.5 ps |
| static IR drop, VDD / VSS | 1.5837% / 1.4922% | 1.5837% / 1.4922% | at most 1.59% / 1.49% |
| insertion at SS, core_clk and axi_clk; skew at SS and FF | 203.8-241.3 and 217.0-240.1 ps; 37.6, 25.5 ps | 204.2-242.5 and 217.1-240.2 ps; 38.3, 26.1 ps | at most 350 ps; within 80 ps |
| SLVT share | 8.4% (5,448 of 64,705) | 8.5% (5,479 of 64,840) | at most 28% |
| scan | 82 + 8 x 582 + 7 x 581 flops | 82 + 12 x 582 + 3 x 581 flops, shift simulation passes | 16 chains, the four flags on them |

The ECO's 135 cells are 4 SDFHx1 flag flops (LVT), 21 BUFx2 tap buffers, the BUFx4 of
`output_valid`, 4 HB1xp67 hold cells and 105 gates, 31 of them SLVT (runs/release-1.3.rst lists
them by master). Before the route, on extracted wires with the rerouted nets as lumped global-route
estimates, the flow read +21.7 ps setup and -13.1 ps hold; after the route it read +15.5 and
+9.9 ps, and sign-off gave the same. The -13.1 ps path runs from a capture word into capture
buffer 2, and it failed only because the 983 nets over the new cells were read with neither wire
nor load (runs/release-1.3.rst, Hold before ECO 1's route). The worst path after the change runs from the
difference register `u_combiner.difference[133]_reg` to `capture_data[222]_reg` (+15.5 ps), one of
the registers whose tap was buffered.


### Release 1.2

The base is release 1.1's flow with spare cells (doc/plan.rst, Spare cells; doc/integration.rst,
Spare cells and metal-only changes). The clock tree stage inserts 59 clusters of 16 LVT cells
(two each of INVx2, BUFx4, NAND2xp5 and NOR2xp33, one each of AND2x2, OR2x2, AO22x1, OAI21xp5,
XOR2xp5 and SDFHx1, and their own TIEHIx1 and TIELOx1) after tie-fanout repair and before the
tree: 53 on a 19.8 by 18.9 um grid clear of the SRAMs and 6 at free-running registers beside the
register block, the combiner and output registers and the LMS strip. The threshold-voltage stage
leaves them at LVT, and our floorplan check counts the unused spare flops apart. The stages after
the tree now read the port budgets once their parasitics are in, as sign-off does, and the flow's
last stage ended at the same worst slacks as sign-off (+20.957 ps setup, +9.770 ps hold).

| figure | run 14, release 1.1 | run 15, base of release 1.2 | target of release 1.2 |
|---|---|---|---|
| commit | c231e98 | 1b30edc | |
| cells after routing, spares left out | 63,789 | 63,761 | at most 64,000 |
| spare cells | none | 944 (all LVT) | counted apart |
| logic power on the workload, `func` at SS, spares included | 23.37 mW | 23.36 mW | at most 24.0 mW |
| worst setup slack, `func` at SS | +13.9 ps | +21.0 ps | at least +11.3 ps |
| worst hold slack, both modes, SS / TT / FF | +20.8 / +13.2 / +6.4 ps | +29.9 / +17.5 / +9.8 ps | at least +4.5 ps |
| static IR drop, VDD / VSS | 1.58% / 1.49% | 1.58% / 1.49% | at most 1.59% / 1.49% |
| insertion at SS, max; skew at SS and FF | 255.9 ps; 52.7, 37.9 ps | 241.3 ps; 37.6, 25.5 ps | at most 350 ps; within 80 ps |
| SLVT share | 8.7% | 8.4% | at most 28% |

Release 1.2 made ECO 1 (eco/eco1.patch, flow/eco1_rewire.tcl and flow/eco1_route.tcl at commits
6e5286b and 502b255, signoff/heq_eco1.toml) in metal only. It adds
`sat[3:0]` to STATUS bits 27:24, set by a clamp of the combiner's saturation in a presented frame,
cleared one by one by COMMAND bits 5:2 and by a core reset, and ID version 2 (doc/interface.rst,
Saturation flags). With two taps no input at the ports can make the combiner clamp, so the flags
read 0 in every run of the top-level bench, and eco/flags_tb.sv tests their set and clear logic on
the combiner and the register block alone. On the patched sources `signoff run
signoff/heq_eco1.toml` passed lock, design, bench, coverage and mutants, and on a trial database
equiv proved the rewired netlist equal to the patched RTL. The rewiring finds the nets it taps
by their logic function. Its route touches only the nets it changed (112 nets, 0 router
violations, 64,340 wires kept, one router patch on a spare tie net's wire). But the clamp decision comes
at the end of the combiner's critical chain in the east and the clear from the AXI decode in the
west, and the spare flops that fit the clock and scan rules lie between: the first attempt ended
at -163.4 ps of setup, the second at -123 ps by estimate and the third, routed, at -155.2 ps
(two of its four flags at +0.3 and -11.6 ps by estimate, the other two with flops that the chain
rule kept 117 and 140 um away). ECO 1 in metal only was therefore listed as missed after three
attempts, with -155.2 ps routed as its best figure; runs/release-1.2.rst gives the figures, the
cause and the cells that a full-layer change would add. That attempt is not kept as a level, and
the script that only it used has left the tree.

### Release 1.1

Release 1.1 gives back area and power at the same RTL, function, outline and margins. Only the
flow has changed since release 1.0. runs/breakdown-1.0.rst says where release 1.0's cells and
power went, runs/recovery-1.1.rst records the trials, and runs/release-1.1.rst the release runs
and the breakdown after.

- After the clock tree, the scan chains are stitched again along the tree (flow/scan_restitch.tcl),
  and the shift hops get their hold repair at a 5 ps margin in place of 15 ps. Hold buffers on SI
  pins alone fell from 3,411 to 360.
- The free-running registers hang below the gate tree in gate-like groups, and the balance stops
  30 ps short of the latest arrival. Balance delay buffers fell from 1,058 (3.52 mW) to 168
  (0.65 mW).
- Hold is repaired at 10 ps after the tree in place of 15 ps. The ECO repairs to 25 ps of setup and
  12 ps of hold, and legalises again with every cell free when the locked cells leave no site.
- The buffers that timing-driven placement adds while it spreads the cells are undone (3,001 in
  release 1.0), so synthesis's 2,301 fanout buffers stay instead.
- A new stage after the ECO (flow/vt_swap.tcl) moves the data-path cells with setup slack to spare
  to a higher threshold-voltage flavour, which on the workload draws less internal power as well
  as less leakage. In run 14 it changed 11,636 cells, 7,327 of them flops that ended at RVT.
  On trial 6's database it took the logic power from 24.49 to 23.38 mW at no cost in cells.

| figure | run 12, release 1.0 | run 14, release 1.1 | target of release 1.1 |
|---|---|---|---|
| commit | 4c43d32 | c231e98 | |
| cells after routing | 68,471 | 63,789 | at most 64,000 |
| logic power on the workload, `func` at SS | 26.99 mW | 23.37 mW | at most 24.0 mW |
| of it clock network, sequential, combinational | 8.32, 7.77, 10.90 mW | 5.61, 7.17, 10.59 mW | |
| SRAMs, estimate | 45.77 mW | 45.77 mW | reported apart |
| worst setup slack, `func` at SS | +11.3 ps | +13.9 ps | at least +11.3 ps |
| worst hold slack, both modes, SS / TT / FF | +24.5 / +12.8 / +4.5 ps | +20.8 / +13.2 / +6.4 ps | at least +4.5 ps |
| static IR drop, VDD / VSS | 1.59% / 1.49% | 1.58% / 1.49% | at most 1.59% / 1.49% |
| insertion at SS, max; skew at SS and FF | 292.7 ps; 43.1, 29.9 ps | 255.9 ps; 52.7, 37.9 ps | at most 350 ps; within 80 ps |
| SLVT share | 11.5% | 8.7% | at most 28% |
| cell area | 10,052 um2 | 9,559 um2 | |

The base of release 1.2 is rebuilt from its commit: `git checkout 1b30edc`, an empty build
folder, then `make signoff CPUS=0-7 THREADS=8` and `signoff run signoff/heq.toml --release` (at
that commit `make signoff` does not yet build ECO 1). Release 1.1 is rebuilt the same way from
commit c231e98, and release 1.0 from commit 4c43d32. From a later commit, `make eco1` builds ECO
1 on the base's final database and `make signoff-eco1` signs it off. A rebuild repeats a release run exactly only with the same
commit, the same tools and platform and the same thread count (8). Even then the detailed
placement's mirroring has differed by one cell between runs from the same inputs: run 12 against
run 10, when run 12 shared its cores with another job, and run 14 against run 13, each on cores 0
to 7 of its own with other jobs on the other cores (runs/release-1.0.rst, runs/release-1.1.rst). The cell counts and the slacks after the clock tree
stayed the same in run 14, and a later commit (afcc15b) changed flow/vt_swap.tcl only to leave the
tap cells out of its list, which gives the same swaps (runs/release-1.1.rst).

## Hand-off views

`make views` writes the views to build/heq/views/ from the final database and reads each one back
in the tool that consumes it (flow/check_views.tcl, flow/check_views_gds.py, report in
build/heq/reports/views_readback.txt). The target fails on a view that is missing or does not read.
doc/integration.rst is the guide for placing the block in the chip.

| file | content |
|---|---|
| heq.gds | layout (SRAM cells empty) |
| heq.lef | abstract with pins, supply straps on M9 and obstructions |
| heq.v | routed netlist |
| heq_ss.lib, heq_ff.lib | timing models at SS and FF, each written in a session of its own |
| heq_ss.spef, heq_ff.spef | extracted parasitics |
| heq_func.sdc, heq_shift.sdc | constraints of both modes with the port delays resolved |
| heq_slice_map.txt | scripted sites of the 640 bit-slice registers |
| heq_scan_chains.txt | order of the 16 scan chains |

## Targets and results

Figures come from the run named in the last column, made on the commit in the column before it.
Run 16 is the release run of release 1.3, which run 17 rebuilt from an empty folder to the same
final DEFs and figures, and the design handed off is ECO 1's database. "Sign-off"
is `signoff run signoff/heq_eco1.toml` on that database, and our own checks ran on the same
database. The base's own figures are in Release 1.3 above.

| target | specification | measured | commit | run |
|---|---|---|---|---|
| core_clk period | 889 ps at SS, 5% OCV, 27 ps setup uncertainty | +15.5 ps worst setup slack at SS (func), +150.2 at TT, +217.5 at FF; +578.9 ps in shift at SS | 9af1512 | sign-off, run 16 |
| hold | 8 ps uncertainty, every corner, both modes | +9.9 ps worst (FF, both modes), +17.5 at TT, +29.9 at SS | 9af1512 | sign-off, run 16 |
| throughput | 4 samples per cycle | 4.00 | 9af1512 | testbench, test=workload, run 16 |
| latency, pin to pin | at most 28 core cycles | 23 | 9af1512 | testbench, test=workload, run 16 |
| size | about 50,000 placed cells (TAPS 2 to 4) | 63,896 after routing at TAPS = 2, spares left out (64,840 with the 944 spares) | 9af1512 | sign-off, run 16 |
| outline | 1.5:1 at 48% starting utilization, die 27,997 to 27,998 um2 | die 204.93 x 136.62 um (27,997.5 um2), unchanged by the ECO | 9af1512 | sign-off goal, run 16 |
| SLVT share | at most 28% of cells | 8.5% (5,479 of 64,840) | 9af1512 | checks/vt_share.tcl, run 16 |
| bit slices | 95% within 2 um of their sites after repair and clock tree | 100% (640 of 640) on the final database | 9af1512 | flow/check_slices.tcl, run 16 |
| scan | 16 chains, full scan | 82 axi_clk flops on one chain, 582 on twelve core chains and 581 on three, the four flags among them; shift simulation passes | 9af1512 | checks/scan_shift.sh, flow/check_floorplan.tcl, run 16 |
| insertion, skew | at most 350 ps, within 80 ps | 242.5 ps max and 38.3 ps skew at SS, 157.7 ps and 26.1 ps at FF, both modes | 9af1512 | checks/clock_tree.tcl, run 16 |
| static IR drop | within 2% on VDD and VSS | 1.58% (9.98 mV) on VDD, 1.49% (9.40 mV) on VSS | 9af1512 | sign-off, run 16 |
| logic power | at most 24.0 mW on the workload, `func` at SS, spares included | 23.39 mW (clock network 5.60, sequential 7.18, combinational 10.61); SRAMs 45.77 mW, estimate | 9af1512 | sign-off, run 16 |
| routing, DRC, LVS | sign-off | pass: 0 router violations, opens or shorts; 0 DRC violations on the default draw and on further draws (runs/release-1.3.rst); 0 shapes missing from the GDS | 9af1512 | sign-off, run 16 |
| function sign-off | bench, coverage, mutants | pass for `heq` and for `heq_eco1` (the patched sources) | 9af1512 | sign-off, run 16 |
| ECO 1 | SIGNOFF PASS of `heq_eco1` with `--release`, no base cell moved | 135 cells added, 0 removed, moved or resized, 1,195 nets rerouted; frozen and equiv pass; SIGNOFF PASS with `--release`, 30 passed | 9af1512 | sign-off, run 16 |

## Open items

- ECO 1 in metal only (release 1.2) stays missed: its routed databases missed setup by 163.4 ps
  (attempt 1) and 155.2 ps (attempt 3), because the flags' set term came from the end of the
  combiner's carry chain, the clear from the AXI decode at the other side of the die, and the spare
  flops that a free-running leaf and a scan pair on a shorter chain allowed lay away from both
  (runs/release-1.2.rst). Release 1.3 makes ECO 1 in all layers instead.
- ECO 1 in all layers took three attempts in run 16: the first left router markers among the flag
  logic's cells, the second routed clean but missed setup by 5.7 ps (SIGNOFF FAIL on slack and the
  setup goal, everything else passing), and the third passed (runs/release-1.3.rst).
- The ECO's route takes again every net whose global route runs on M1 to M3 over a new cell (983
  nets in run 16), so a change in the lower layers moves more wires than the nets it touches.
  Sign-off counts 1,195 nets rerouted.
- With two taps the combiner cannot clamp, so the flags of ECO 1 never set in this block: the
  top-level bench can only check that they read 0, and the set and clear logic is tested on the
  combiner and the register block alone (eco/flags_tb.sv). Mutants in that logic could only be
  caught by that bench, which sign-off's mutants check does not run.
- The router of the metal-only change added one M3 patch to the kept wire of a spare tie net
  (`spare_10_low`) beside three rerouted nets, with no marker there with or without it; the rule
  behind it is not known (runs/eco-route-method.rst). The route now lists such changes and tells a
  patch from a moved wire; run 16's full-layer route changed no other wire.
- 37 of the 59 spare clusters have their flop within 15 um of a free-running `core_clk` register,
  and only the seven shorter core chains can take a used spare flop without breaking the balance
  of the chains, which is what left ECO 1's flops far from its logic.
- The cell count, 63,896 after routing without the spares (63,761 of the base), is 28% over the size estimate of about
  50,000 even at TAPS = 2, the smallest that the plan accepts (doc/plan.rst, Size).
- The clock network keeps its SLVT cells. With every SLVT cell at LVT, the estimate on trial 6's
  database put the clock group 1.25 mW lower, but the tree would be slower and its balance is not
  known; that was not tried (runs/recovery-1.1.rst).
- CI took 1,290 s (21.5 min) at commit 4c14a9b, with the flow on cores 0 to 7 (8 threads) and the
  function runs on 12 to 14, against the aim of 20 minutes. The flow's path is synthesis, the
  floorplan to the slices and placement (about 17 minutes), then the checks and the early
  sign-off. The function sign-off of the base (mutants the longest), ECO 1's function and speed
  grade 2's function, clamp check and early run (about 6 minutes in all) run beside it. Placement
  was not shortened. The grade's coverage and mutants (7 minutes) run in `make signoff`, not in CI.
- The early run on speed grade 2's synthesized netlist fails the false path to `scan_out` for
  matching no path, while `signoff help early` says that with unstitched chains it does not judge
  whether exceptions match a path. signoff/pending lists it as a `tool:` row. The same exception
  matches its paths in the base's early run on the placed database, and the grade's full run on
  its routed database passes the exceptions check.
- Speed grade 2 is not signed off as a release: run 19 is one development build with 4 threads,
  and the release needs one `make signoff` from an empty folder for all three levels and
  `--release` from a fresh clone. Its spares are the base's, so a used spare flop can still only
  join one of the seven shorter chains. Its setup and hold margins (+12.1 and +10.9 ps) are thin.
- The flow's scan restitch repeats a net walk of the clock tree stage and a centre proc of the
  placement stitch, which the `duplicates` tool lists. They are left as released. Release 1.3 adds
  three such pairs: ECO 1's synthesis repeats the base's ABC constraint lines, its cells stage and
  its route share the loop that reads a net's estimated wire load, and eco/clamp_check.sh repeats
  the tool check of eco/flags_unit.sh. Sharing the first two would change flow/common.tcl or
  flow/scan_ports.tcl, which are inputs of the base's stages and would rebuild them. Speed grade 2
  keeps constraints of its own, copies of the base's with the budgets scaled, and the combiner's
  clamp bench instantiates the combiner as the flags' unit bench does.
- The drc check draws 59 of the die's 294 windows a run. The base of run 16 was judged on the
  default draw only; release 1.1's 32 draws on run 14's GDS covered 240 windows with no violation,
  and the other 54 were never drawn (runs/release-1.1.rst). On ECO 1's GDS the default draw and seeds 1 to 11 drew 222
  windows with no violation, among them all 26 tiles that hold the 135 new cells; 72 windows,
  none over a new cell, were never drawn (runs/release-1.3.rst).
- The SRAMs are black boxes with a typical-only timing view, used at every corner with a 10%
  derate, and no layout. Hold and setup through them, their power (45.77 mW of 69.13 mW) and the IR
  drop that rests on that power are estimates (doc/integration.rst).
- IR drop on VSS reads 1.4922% on both the base and ECO 1, which is the 1.49% of the target at
  two decimals and over it at four.
- Known limits of the function, from the specification and its tests:
  - The fixed harmonic map corrects the second harmonic of tones in the upper half of each band
    only (model/tone_tests.py measures the uncovered case).
  - A TAP_CMD or CAP_CMD transfer that the AXI side accepts in the first four core edges of a core
    reset is answered SLVERR with no effect; register accesses in that window are performed.
  - Mutant survivors of the further draws that no bench run separates at the ports are listed in
    runs/mutant-draws.rst.

## Running it

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tone tests, `signoff run signoff/heq.toml --only lock,design,bench,coverage,mutants`,
ECO 1's function (`make eco1-function`: eco/eco1.patch applied to a copy of rtl/ and tb/ under
build/heq_eco1/src, the flags' unit bench and `signoff run signoff/heq_eco1.toml --only
lock,design,bench`), the flow through placement with our floorplan, scan and slice checks (`make
ci`), and `signoff run --early` on the placed database. It also runs speed grade 2's function
(`make sg2-function`: its sources under build/heq_sg2/src, `signoff run signoff/heq_sg2.toml --only
lock,design,bench`, the flags' unit bench on the grade's sources and on faulty copies of its set
term, and the clamp check on its combiner) and `signoff run --early` on the grade's synthesized
netlist (`make sg2-early`), since CI places only the base. The grade's coverage and mutants take
about 12 minutes, which CI has no room for, so they run in `make signoff` (and alone with `make
sg2-mutants`). The model tests and the function sign-offs read only the sources, so they run beside the flow on the cores that `FUNCTION_CPUS`
names (default 8-14), and the checks run beside the early sign-off. Stages can be run alone: `make synth`, `floorplan`,
`pdn`, `scan`, `slices`, `place`, then `cts`, `route`, `eco`, `vt-swap`, `finish` and `views` from
flow/backend.mk. Each stage keeps its database under build/heq/ and reruns only when the content
of its inputs changes. `CPUS=` and `THREADS=` set the cores (default 0-7 and 8 threads).
`make picture`, `make picture-final` and `make picture-eco1` renew runs/place.png, runs/final.png and runs/final-eco1.png (ECO 1 with its new cells circled) from the placed
and the routed layout.

`make signoff` builds every stage to GDS and the hand-off views with their read-back, runs
`signoff run signoff/heq.toml --record`, which records the command's figures in runs/signoff.csv,
and then our own checks, which the command does not make: insertion delay and skew
(checks/clock_tree.tcl, which also measures clock slew where the constraints limit it; ours do not,
so clock slew is judged by the command's clocks check alone), a scan shift through every chain
(checks/scan_shift.sh), a four-state start-up simulation in Icarus (checks/xprop.sh), the SLVT share
(checks/vt_share.tcl), the bit-slice placement (flow/check_slices.tcl) and the floorplan targets
(flow/check_floorplan.tcl), all on the final database. It then builds ECO 1 on the base's final
database (`make eco1`, in build/heq_eco1/): the patched copy of the sources and its synthesis, the
new logic of eco/heq_eco1_band.v and eco/heq_eco1_flags.v mapped by flow/eco1_synth.tcl, its
cells placed and legalized among the locked base cells by flow/eco1_cells.tcl, the route of the
nets it adds or touches by flow/eco1_route.tcl and the finish stage. `make signoff-eco1` then
writes the ECO's views, runs `signoff run signoff/heq_eco1.toml --record` and the same own checks
on the ECO's database. `make signoff-sg2` last builds speed grade 2 with the same stages under
build/heq_sg2/ (`make sg2-cts`, `make sg2` to its GDS and `make sg2-views`), runs `signoff run
signoff/heq_sg2.toml --record` and the same own checks on its database (`make final-checks
LEVEL=heq_sg2`). The detailed routes of the levels take turns through a lock (build/route.lock),
since each takes about 23 GB. `make eco1-clamp` compares the band term of the new logic with the
combiner's rounded clamp over every 19-bit difference (eco/clamp_check.sh), and shows the bench
fail on a wrong constant; `make eco1-function` runs it with the flags' unit bench and the function
sign-off of `heq_eco1`.
Each release is rebuilt from its commit on a clean checkout with an empty build folder:
release 1.3 from 54dd469 (run 17, which gave run 16's final DEFs byte for byte) or from 9af1512
(run 16's code) with `make signoff CPUS=0-7 THREADS=8` (the base and ECO 1) and `signoff run
signoff/heq_eco1.toml --release`; release 1.2's base from 1b30edc with `make signoff`
and `signoff run signoff/heq.toml --release`, and its metal-only ECO attempts with `make eco1` on
that base at 6e5286b or 502b255; release 1.1 from c231e98 and release 1.0 from 4c43d32, each with
`make signoff` and `--release` of `heq`. Run 16 ran `make build/heq/final.gds views` at 11a19d1 from
19:35 to 21:01 UTC, then, after the pulls listed in runs/release-1.3.rst, `make signoff` at 9af1512
from 23:40 to 01:04 UTC on cores 0 to 7.
A rebuild can differ from a release run in the detailed placement's mirroring of a cell
(runs/release-1.0.rst, runs/release-1.1.rst).
`runs/drc_windows.py` places the windows that several drc runs with `--seed` drew on the die's grid,
counts them and lists those never drawn. With `--gds` it tells which of these lie over an SRAM, and
`--rst` prints the tables for a run record.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
Yosys with its built-in read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3
with numpy, ImageMagick's `convert` for the picture, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.
