# Pintlehook-HEQ

Pintlehook-HEQ is the sub-band harmonic equalizer behind the full-band capture ADC of a DOCSIS 4.0
cable gateway SoC. It takes four 12-bit samples per cycle at 1.125 GHz (4.5 GS/s), splits them
into four complex sub-bands with a polyphase filter bank, builds the x^2 and x·|x|^2 distortion
terms of each band, filters them with adaptive two-tap complex FIRs and subtracts each from the band
where its harmonic lands. An LMS engine adapts the taps of the active gain state from captured data,
and software reaches the registers, the tap store and the capture buffers over AXI4-Lite. The block
is hardened flat in ASAP7 with our own Yosys and OpenROAD flow: about 68,500 cells after the clock
tree and routing, and five SRAMs (one 256x128 tap store, four 256x64 capture buffers).

![Routed layout: tap store and capture buffers on the south edge, ADC pins west, channelizer pins east](runs/final.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) for
the ports and registers, and [doc/design_review.rst](doc/design_review.rst) keeps the review findings
and the tests that cover them. Runs are recorded in [runs/](runs/runs.rst).

**Status: release 1.0, with release 1.1 in progress.** The figures below come from release
1.0's release run (run 12, runs/release-1.0.rst), made on a fresh clone of commit 4c43d32 with an
empty build folder: `make signoff` rebuilt every stage to GDS, wrote the hand-off views and read
them back, ran `signoff run signoff/heq.toml` and our own checks, and `signoff run
signoff/heq.toml --release` then judged the same final database. Both ended in SIGNOFF PASS (29
passed with `--release`), and our own checks passed on the same database. The RTL is frozen at
commit 933982d (doc/plan.rst, RTL freeze), and the outline fixed at the freeze, a die of
27,997.5 um2, is a goal of the specification's limits. Nothing stands in signoff/pending.

Release 1.0 is rebuilt from its commit: `git checkout 4c43d32`, an empty build folder, then `make
signoff CPUS=0-7 THREADS=8` and `signoff run signoff/heq.toml --release`. A rebuild repeats a
release run exactly only with the same commit, the same tools and platform, the same thread
count (8), and cores that no other job uses while it runs. Run 12's placement mirrored one cell
more than run 10's from the same inputs while other jobs shared its cores (runs/release-1.0.rst).

### Release 1.1 in progress

Release 1.1 is to give back area and power at the same RTL, function, outline and margins, with
at most 64,000 cells after routing and at most 24.0 mW of logic power on the workload. Since
release 1.0 only the flow has changed. runs/breakdown-1.0.rst says where release 1.0's cells and
power went, and runs/recovery-1.1.rst records the trials.

- After the clock tree, the scan chains are stitched again along the tree, and the shift hops get
  their hold repair at a 5 ps margin in place of 15 ps. These hops took 3,411 to 3,723 hold
  buffers in release 1.0.
- The free-running registers hang below the gate tree in gate-like groups, and the balance stops
  30 ps short of the latest arrival. Release 1.0 balanced every register to a late branch with
  1,058 delay buffers (3.52 mW).
- Hold is repaired at 10 ps after the tree in place of 15 ps, and the ECO repairs to wider
  margins.
- The buffers that timing-driven placement adds while it spreads the cells are undone, and the
  repair after placement buffers the final placement (3,001 such buffers in release 1.0).

| figure | run 12, release 1.0 | trial 2 (whole sign-off) | run 13 | trial 6 (run 13 with the new ECO) |
|---|---|---|---|---|
| commit, record | 4c43d32, runs/release-1.0.rst | trial flow, runs/recovery-1.1.rst | 55a829c, runs/release-1.1.rst | fdc20ab, runs/release-1.1.rst |
| cells after routing (target at most 64,000) | 68,471 | 64,094 | 63,488 after the ECO | 63,789 |
| logic power on the workload, `func` at SS (target at most 24.0 mW) | 26.99 mW | 24.16 mW | not measured | 24.49 mW |
| of it clock network, sequential, combinational | 8.32, 7.77, 10.90 mW | 5.69, 7.79, 10.68 mW | | 5.62, 7.80, 11.07 mW |
| worst setup slack, `func` at SS | +11.3 ps | +14.4 ps | +7.6 ps (ECO's own extraction) | +15.8 ps |
| worst hold slack, both modes | +4.5 ps (FF) | +6.1 ps (FF) | +3.4 ps (ECO's own extraction) | +6.4 ps (FF) |
| static IR drop, VDD | 1.59% | 1.58% | not measured | 1.59% |
| delay buffers of the balance, hold buffers | 1,058, 4,187 | 252, 577 | 168, 398 after the tree | as run 13, and 342 more hold buffers in the ECO |
| sign-off | SIGNOFF PASS | every check passed except the comparison with the recorded figures | SIGNOFF FAIL, no final database | every check passed except the comparison with the recorded figures |

Run 13, the first release run of 1.1 (runs/release-1.1.rst), was started on a fresh clone of
55a829c and stopped at the finish stage: the ECO left two overlapping cells, which the finish
stage's placement check refused, and after the ECO's full reroute its worst slacks came out at
+7.6 ps of setup and +3.4 ps of hold, below release 1.0's, although its repair had reached +15.7
and +7.0 ps on the old wires. The ECO now repairs to 25 ps and 12 ps and legalises again with every
cell free when the locked cells leave no site. Trial 6 ran that ECO on a copy of run 13's
routed database: it met the cell target and kept every margin, but its logic power missed 24.0 mW
by 0.49 mW, and trial 2 missed it by 0.16 mW. Neither is a release run, and our own checks were not
run on them.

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
Run 12 is the release run. "Sign-off" is `signoff run signoff/heq.toml` on its final database,
and our own checks ran on the same database.

| target | specification | measured | commit | run |
|---|---|---|---|---|
| core_clk period | 889 ps at SS, 5% OCV, 27 ps setup uncertainty | +11.3 ps worst setup slack at SS (func), +524 ps in shift | 4c43d32 | sign-off, run 12 |
| hold | 8 ps uncertainty, every corner, both modes | +4.5 ps worst (FF, both modes) | 4c43d32 | sign-off, run 12 |
| throughput | 4 samples per cycle | 4.00 | 4c43d32 | testbench, test=workload, run 12 |
| latency, pin to pin | at most 28 core cycles | 23 | 4c43d32 | testbench, test=workload, run 12 |
| size | about 50,000 placed cells (TAPS 2 to 4) | 68,471 after routing at TAPS = 2 (61,008 synthesized) | 4c43d32 | run 12 |
| outline | 1.5:1 at 48% starting utilization, die 27,997 to 27,998 um2 | core 198.45 x 132.30 um at 48.10%, die 204.93 x 136.62 um (27,997.5 um2) | 4c43d32 | floorplan, sign-off goal, run 12 |
| SLVT share | at most 28% of cells | 11.5% (7,866 of 68,471) | 4c43d32 | checks/vt_share.tcl, run 12 |
| bit slices | 95% within 2 um of their sites after repair and clock tree | 100% (640 of 640) after the tree and on the final database | 4c43d32 | flow/check_slices.tcl, run 12 |
| scan | 16 chains, full scan | 82 axi_clk flops on one chain, 581 to 582 on each of 15; shift simulation passes | 4c43d32 | checks/scan_shift.sh, run 12 |
| insertion, skew | at most 350 ps, within 80 ps | 292.7 ps max and 43.1 ps skew at SS, 190.1 ps and 29.9 ps at FF, both modes | 4c43d32 | checks/clock_tree.tcl, run 12 |
| static IR drop | within 2% on VDD and VSS | 1.59% (9.99 mV) on VDD, 1.49% on VSS | 4c43d32 | sign-off, run 12 |
| routing, DRC, LVS | sign-off | pass: 0 router violations, opens or shorts; 0 DRC violations on 198 of the 294 windows over seven draws; 0 shapes missing from the GDS | 4c43d32 | sign-off and drc seeds 1 to 6, run 12 |
| function sign-off | bench, coverage, mutants | pass; coverage 98.9% of lines, 98.9% of branches; mutants 30 of 30 and 20 of 20 caught | 4c43d32 | sign-off, run 12 |

## Open items

- Release 1.1 is not made. Its targets, at most 64,000 cells after routing and at most 24.0 mW of
  logic power with no margin of release 1.0 given away, have no signed-off run yet (see Release
  1.1 in progress). The drc draws with further seeds that release 1.1 asks for were not run.
- The flow's scan restitch repeats a net walk of the clock tree stage and a centre proc of the
  placement stitch, which the `duplicates` tool lists; they were left because the release run had
  started from that commit.
- The cell count, 68,471 after routing, is 37% over the size estimate of about 50,000 even at
  TAPS = 2, the smallest that the plan accepts (doc/plan.rst, Size).
- The drc check draws 59 of the die's 294 windows a run. Seven draws on the release GDS (the
  default and seeds 1 to 6) covered 198 distinct windows with no violation, and the other 96 were
  never drawn. Of these, 59 lie over an SRAM with no standard cell, 25 over standard cells only,
  8 over both and 4 over neither (runs/release-1.0.rst).
- The SRAMs are black boxes with a typical-only timing view, used at every corner with a 10%
  derate, and no layout. Hold and setup through them, their power (45.77 mW of 72.76 mW) and the IR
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
the flow through placement with our floorplan, scan and slice checks (`make ci`), and
`signoff run --early` on the placed database. Stages can be run alone: `make synth`, `floorplan`,
`pdn`, `scan`, `slices`, `place`, then `cts`, `route`, `eco`, `finish` and `views` from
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
(flow/check_floorplan.tcl), all on the final database.
Run 12 ran `make signoff CPUS=0-7 THREADS=8` from an empty build folder from 16:59 to 19:11 UTC
(the stages to GDS until 18:41, detailed routing peaking at 24.1 GB) and `--release` until 19:32.
Runs repeat exactly at a fixed thread count only on cores of their own (runs/release-1.0.rst).
`runs/drc_windows.py` places the windows that several drc runs with `--seed` drew on the die's grid,
counts them and lists those never drawn. With `--gds` it tells which of these lie over an SRAM, and
`--rst` prints the tables for a run record.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
Yosys with its built-in read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3
with numpy, ImageMagick's `convert` for the picture, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.
