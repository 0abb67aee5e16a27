# Pintlehook-HEQ

Pintlehook-HEQ is the sub-band harmonic equalizer behind the full-band capture ADC of a DOCSIS 4.0
cable gateway SoC. It takes four 12-bit samples per cycle at 1.125 GHz (4.5 GS/s), splits them
into four complex sub-bands with a polyphase filter bank, builds the x^2 and x·|x|^2 distortion
terms of each band, filters them with adaptive two-tap complex FIRs and subtracts each from the band
where its harmonic lands. An LMS engine adapts the taps of the active gain state from captured data,
and software reaches the registers, the tap store and the capture buffers over AXI4-Lite. The block
is hardened flat in ASAP7 with our own Yosys and OpenROAD flow: about 63,800 cells after the clock
tree and routing, and five SRAMs (one 256x128 tap store, four 256x64 capture buffers).

![Routed layout: tap store and capture buffers on the south edge, ADC pins west, channelizer pins east](runs/final.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) for
the ports and registers, and [doc/design_review.rst](doc/design_review.rst) keeps the review findings
and the tests that cover them. Runs are recorded in [runs/](runs/runs.rst).

**Status: release 1.2, base signed off, ECO 1 not closed.** Release 1.2 adds 944 spare cells to
release 1.1's block and signs that base off (level `heq`), and was to make a first functional
change, the sticky saturation flags of ECO 1 (level `heq_eco1`), in metal only on the base's routed
database. The base's figures come from run 15 (runs/release-1.2.rst), made on a fresh clone of
commit 1b30edc with an empty build folder on cores 0 to 7: `make signoff` rebuilt every stage to
GDS, wrote the hand-off views and read them back, ran `signoff run signoff/heq.toml --record` and
our own checks, and `signoff run signoff/heq.toml --release` then judged the same final database.
Both ended in SIGNOFF PASS, and our own checks passed on the same database. ECO 1's function
passes its sign-off checks on the patched sources, but its routed database misses timing by
163 ps, so `heq_eco1` has no SIGNOFF PASS and `make signoff`, which now builds and signs off ECO 1
after the base, fails at that step (Release 1.2 below). The RTL is frozen at commit 933982d (doc/plan.rst, RTL
freeze), and the outline fixed at the freeze, a die of 27,997.5 um2, is a goal of the
specification's limits. Nothing stands in signoff/pending.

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

ECO 1 (eco/eco1.patch, flow/eco1_rewire.tcl, flow/eco1_route.tcl, signoff/heq_eco1.toml) adds
`sat[3:0]` to STATUS bits 27:24, set by a clamp of the combiner's saturation in a presented frame,
cleared one by one by COMMAND bits 5:2 and by a core reset, and ID version 2 (doc/interface.rst,
Saturation flags). With two taps no input at the ports can make the combiner clamp, so the flags
read 0 in every run of the top-level bench, and eco/flags_tb.sv tests their set and clear logic on
the combiner and the register block alone. On the patched sources `signoff run
signoff/heq_eco1.toml` passed lock, design, bench, coverage and mutants, and on a trial database
equiv proved the rewired netlist equal to the patched RTL. The rewiring finds the nets it taps
by their logic function. Its route touches only the nets it changed (112 nets, 0 router
violations, 64,340 wires kept, one spare tie net's wire rewritten). But the clamp decision comes
at the end of the combiner's critical chain in the east and the clear from the AXI decode in the
west, and the spare flops that fit the clock and scan rules lie between: the first attempt ended
at -163.4 ps of setup, the second at -123 ps by estimate and the third, routed, at -155.2 ps
(two of its four flags at +0.3 and -11.6 ps by estimate, the other two with flops that the chain
rule kept 117 and 140 um away). ECO 1 is therefore listed as missed after three attempts;
runs/release-1.2.rst gives the figures, the cause and the cells that a full-layer change would add.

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
Run 15 is the release run of release 1.2's base. "Sign-off" is `signoff run signoff/heq.toml` on
its final database, and our own checks ran on the same database.

| target | specification | measured | commit | run |
|---|---|---|---|---|
| core_clk period | 889 ps at SS, 5% OCV, 27 ps setup uncertainty | +21.0 ps worst setup slack at SS (func), +151.3 at TT, +216.7 at FF; +578.6 ps in shift at SS | 1b30edc | sign-off, run 15 |
| hold | 8 ps uncertainty, every corner, both modes | +9.8 ps worst (FF, both modes), +17.5 at TT, +29.9 at SS | 1b30edc | sign-off, run 15 |
| throughput | 4 samples per cycle | 4.00 | 1b30edc | testbench, test=workload, run 15 |
| latency, pin to pin | at most 28 core cycles | 23 | 1b30edc | testbench, test=workload, run 15 |
| size | about 50,000 placed cells (TAPS 2 to 4) | 63,761 after routing at TAPS = 2, spares left out (64,705 with the 944 spares; 61,008 synthesized) | 1b30edc | run 15 |
| outline | 1.5:1 at 48% starting utilization, die 27,997 to 27,998 um2 | core 198.45 x 132.30 um at 48.10%, die 204.93 x 136.62 um (27,997.5 um2) | 1b30edc | floorplan, sign-off goal, run 15 |
| SLVT share | at most 28% of cells | 8.4% (5,448 of 64,705) | 1b30edc | checks/vt_share.tcl, run 15 |
| bit slices | 95% within 2 um of their sites after repair and clock tree | 100% (640 of 640) after the tree and on the final database | 1b30edc | flow/check_slices.tcl, run 15 |
| scan | 16 chains, full scan | 82 axi_clk flops on one chain, 581 to 582 on each of 15, 59 unused spare flops on none; shift simulation passes | 1b30edc | checks/scan_shift.sh, flow/check_floorplan.tcl, run 15 |
| insertion, skew | at most 350 ps, within 80 ps | 241.3 ps max and 37.6 ps skew at SS, 156.9 ps and 25.5 ps at FF, both modes | 1b30edc | checks/clock_tree.tcl, run 15 |
| static IR drop | within 2% on VDD and VSS | 1.58% (9.98 mV) on VDD, 1.49% (9.40 mV) on VSS | 1b30edc | sign-off, run 15 |
| logic power | release 1.2: at most 24.0 mW on the workload, `func` at SS, spares included | 23.36 mW (clock network 5.60, sequential 7.17, combinational 10.59); SRAMs 45.77 mW, estimate | 1b30edc | sign-off, run 15 |
| routing, DRC, LVS | sign-off | pass: 0 router violations, opens or shorts; 0 DRC violations on the 59 windows of the default draw; 0 shapes missing from the GDS | 1b30edc | sign-off, run 15 |
| function sign-off | bench, coverage, mutants | pass for `heq`; for `heq_eco1` lock, design, bench, coverage and mutants pass on the patched sources | 1b30edc; b7af3a8 | sign-off, run 15; `--only` runs of `heq_eco1` |
| ECO 1 | SIGNOFF PASS of `heq_eco1` with `--release`, no cell added, removed or moved | missed after three attempts: the routed ECO (attempt 1) fails slack (-163.4 ps at SS) and slew; frozen passes with 0 cells added, removed or moved and 113 nets rerouted | 6e5286b | sign-off `--only` on attempt 1, runs/release-1.2.rst |

## Open items

- ECO 1 is not closed. Its routed databases miss setup by 163.4 ps (attempt 1) and 155.2 ps
  (attempt 3), and a second arrangement by about 123 ps on estimates, because the flags' set term comes from the end of the
  combiner's carry chain, the clear from the AXI decode at the other side of the die, and the
  spare flops that a free-running leaf and a scan pair on a shorter chain allow lie away from both.
  `heq_eco1` therefore has no SIGNOFF PASS: on attempt 1's routed database its frozen, equiv,
  routing, placement, clocks and structure checks passed (0 cells added, removed or moved, 113 nets
  rerouted) and slack and electrical failed. Attempt 3's routed database was not signed off. `make signoff`
  fails at its ECO step (runs/release-1.2.rst).
- With two taps the combiner cannot clamp, so the flags of ECO 1 never set in this block: the
  top-level bench can only check that they read 0, and the set and clear logic is tested on the
  combiner and the register block alone (eco/flags_tb.sv). Mutants in that logic could only be
  caught by that bench, which sign-off's mutants check does not run.
- ECO 1's route rewrote the wire of one spare tie net (`spare_10_low`) that it had not been asked
  to route; the stage lists such wires instead of stopping. The cause was not traced.
- 37 of the 59 spare clusters have their flop within 15 um of a free-running `core_clk` register,
  and only the seven shorter core chains can take a used spare flop without breaking the balance
  of the chains, which is what left ECO 1's flops far from its logic.
- The cell count, 63,761 after routing without the spares, is 28% over the size estimate of about
  50,000 even at TAPS = 2, the smallest that the plan accepts (doc/plan.rst, Size).
- The clock network keeps its SLVT cells. With every SLVT cell at LVT, the estimate on trial 6's
  database put the clock group 1.25 mW lower, but the tree would be slower and its balance is not
  known; that was not tried (runs/recovery-1.1.rst).
- CI took 1,438 s (24.0 min) at commit 3cef8eb on cores 8 to 14 shared with other jobs, against the aim of 20
  minutes; placement alone is about 1,550 s of the flow's path and was not shortened.
- The flow's scan restitch repeats a net walk of the clock tree stage and a centre proc of the
  placement stitch, which the `duplicates` tool lists. They are left as released.
- The drc check draws 59 of the die's 294 windows a run. Run 15 was judged on the default draw
  only; release 1.1's 32 draws on run 14's GDS covered 240 windows with no violation, and the
  other 54 were never drawn (runs/release-1.1.rst).
- The SRAMs are black boxes with a typical-only timing view, used at every corner with a 10%
  derate, and no layout. Hold and setup through them, their power (45.77 mW of 69.13 mW) and the IR
  drop that rests on that power are estimates (doc/integration.rst).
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
ci`), and `signoff run --early` on the placed database. The model tests and both function
sign-offs read only the sources, so they run beside the flow on the cores that `FUNCTION_CPUS`
names (default 8-14), and the checks run beside the early sign-off. Stages can be run alone: `make synth`, `floorplan`,
`pdn`, `scan`, `slices`, `place`, then `cts`, `route`, `eco`, `vt-swap`, `finish` and `views` from
flow/backend.mk. Each stage keeps its database under build/heq/ and reruns only when the content
of its inputs changes. `CPUS=` and `THREADS=` set the cores (default 0-7 and 8 threads).
`make picture` and `make picture-final` renew runs/place.png and runs/final.png from the placed
and the routed layout.

`make signoff` builds every stage to GDS and the hand-off views with their read-back, runs
`signoff run signoff/heq.toml --record`, which records the command's figures in runs/signoff.csv,
and then our own checks, which the command does not make: insertion delay and skew
(checks/clock_tree.tcl, which also measures clock slew where the constraints limit it; ours do not,
so clock slew is judged by the command's clocks check alone), a scan shift through every chain
(checks/scan_shift.sh), a four-state start-up simulation in Icarus (checks/xprop.sh), the SLVT share
(checks/vt_share.tcl), the bit-slice placement (flow/check_slices.tcl) and the floorplan targets
(flow/check_floorplan.tcl), all on the final database. It then builds ECO 1 on the base's final
database (`make eco1`: the patched copy, flow/eco1_rewire.tcl, flow/eco1_route.tcl and the finish
stage, in build/heq_eco1/) and runs `make signoff-eco1`: the views, `signoff run
signoff/heq_eco1.toml --record` and the same own checks on the ECO's database.
Run 15 ran `make signoff CPUS=0-7 THREADS=8` from an empty build folder at commit 1b30edc from
11:10 to 13:39 UTC and `--release` until about 14:03; `make eco1` at commit 6e5286b then took
17 minutes in the same folder, 16 of them in the ECO's route.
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
