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

**Status: release 1.1.** The figures below come from release 1.1's release run (run 14,
runs/release-1.1.rst), made on a fresh clone of commit c231e98 with an empty build folder on
cores 0 to 7: `make signoff` rebuilt every stage to GDS, wrote the hand-off views and read them
back, ran `signoff run signoff/heq.toml --record` and our own checks, and `signoff run
signoff/heq.toml --release` then judged the same final database. Both ended in SIGNOFF PASS, and
our own checks passed on the same database. The RTL is frozen at commit 933982d (doc/plan.rst, RTL
freeze), and the outline fixed at the freeze, a die of 27,997.5 um2, is a goal of the
specification's limits. Nothing stands in signoff/pending.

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

Release 1.1 is rebuilt from its commit: `git checkout c231e98`, an empty build folder, then `make
signoff CPUS=0-7 THREADS=8` and `signoff run signoff/heq.toml --release`. Release 1.0 is rebuilt
the same way from commit 4c43d32. A rebuild repeats a release run exactly only with the same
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
Run 14 is release 1.1's release run. "Sign-off" is `signoff run signoff/heq.toml` on its final
database, and our own checks ran on the same database.

| target | specification | measured | commit | run |
|---|---|---|---|---|
| core_clk period | 889 ps at SS, 5% OCV, 27 ps setup uncertainty | +13.9 ps worst setup slack at SS (func), +151.6 at TT, +220.5 at FF; +577.6 ps in shift at SS | c231e98 | sign-off, run 14 |
| hold | 8 ps uncertainty, every corner, both modes | +6.4 ps worst (FF, both modes), +13.2 at TT, +20.8 at SS | c231e98 | sign-off, run 14 |
| throughput | 4 samples per cycle | 4.00 | c231e98 | testbench, test=workload, run 14 |
| latency, pin to pin | at most 28 core cycles | 23 | c231e98 | testbench, test=workload, run 14 |
| size | about 50,000 placed cells (TAPS 2 to 4) | 63,789 after routing at TAPS = 2 (61,008 synthesized) | c231e98 | run 14 |
| outline | 1.5:1 at 48% starting utilization, die 27,997 to 27,998 um2 | core 198.45 x 132.30 um at 48.10%, die 204.93 x 136.62 um (27,997.5 um2) | c231e98 | floorplan, sign-off goal, run 14 |
| SLVT share | at most 28% of cells | 8.7% (5,550 of 63,789) | c231e98 | checks/vt_share.tcl, run 14 |
| bit slices | 95% within 2 um of their sites after repair and clock tree | 100% (640 of 640) after the tree and on the final database | c231e98 | flow/check_slices.tcl, run 14 |
| scan | 16 chains, full scan | 82 axi_clk flops on one chain, 581 to 582 on each of 15; shift simulation passes | c231e98 | checks/scan_shift.sh, run 14 |
| insertion, skew | at most 350 ps, within 80 ps | 255.9 ps max and 52.7 ps skew at SS, 168.8 ps and 37.9 ps at FF, both modes | c231e98 | checks/clock_tree.tcl, run 14 |
| static IR drop | within 2% on VDD and VSS | 1.58% (9.98 mV) on VDD, 1.49% (9.40 mV) on VSS | c231e98 | sign-off, run 14 |
| logic power | release 1.1: at most 24.0 mW on the workload, `func` at SS | 23.37 mW (clock network 5.61, sequential 7.17, combinational 10.59); SRAMs 45.77 mW, estimate | c231e98 | sign-off, run 14 |
| routing, DRC, LVS | sign-off | pass: 0 router violations, opens or shorts; 0 DRC violations on 240 of the 294 windows over 32 draws; 0 shapes missing from the GDS | c231e98 | sign-off and drc seeds 1 to 31, run 14 |
| function sign-off | bench, coverage, mutants | pass; coverage 98.9% of lines, 98.9% of branches; mutants 30 of 30 and 20 of 20 caught | c231e98 | sign-off, run 14 |

## Open items

- The cell count, 63,789 after routing, is 28% over the size estimate of about 50,000 even at
  TAPS = 2, the smallest that the plan accepts (doc/plan.rst, Size). 8,287 of them are buffers and inverters of
  synthesis: 2,301 fanout buffers that ABC adds when it maps for delay, and 5,986 inverters.
- The clock network keeps its SLVT cells. With every SLVT cell at LVT, the estimate on trial 6's
  database put the clock group 1.25 mW lower, but the tree would be slower and its balance is not
  known; that was not tried (runs/recovery-1.1.rst).
- The worst hold slack, +6.4 ps at FF in run 14, is on the input path from `agc_gain[1]` to
  `agc_reg[1]_reg`. The flow's own view gives that port more hold than sign-off's port budgets, so
  the flow does not see that path as its worst (runs/recovery-1.1.rst, Threshold-voltage recovery).
- Run 14's `make signoff` did not pin `signoff run` to `CPUS`, so the first minutes of its recorded
  sign-off ran on every core, beside the drc draws on cores 8 to 14, until it was pinned to cores
  0 to 7 by hand (runs/release-1.1.rst). `make signoff` now runs it under `CPUS` too.
- The flow's scan restitch repeats a net walk of the clock tree stage and a centre proc of the
  placement stitch, which the `duplicates` tool lists. They are left as released.
- The drc check draws 59 of the die's 294 windows a run. 32 draws on run 14's GDS (the default
  and seeds 1 to 31, the last five before seed 31 adding none) covered 240 windows with no
  violation. The other 54 were never drawn: 50 lie over an SRAM with no standard cell, and 4 in the
  south-east corner over neither (runs/release-1.1.rst).
- The SRAMs are black boxes with a typical-only timing view, used at every corner with a 10%
  derate, and no layout. Hold and setup through them, their power (45.77 mW of 69.15 mW) and the IR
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
(flow/check_floorplan.tcl), all on the final database.
Run 14 ran `make signoff CPUS=0-7 THREADS=8` from an empty build folder from 06:10 to 08:13 UTC
(the stages to GDS until 07:44, detailed routing peaking at 23.8 GB) and `--release` until 08:36.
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
