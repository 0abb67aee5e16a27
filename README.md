# Pintlehook-HEQ

Pintlehook-HEQ is the sub-band harmonic equalizer behind the full-band capture ADC of a DOCSIS 4.0
cable gateway SoC. It takes four 12-bit samples per cycle at 1.125 GHz (4.5 GS/s), splits them
into four complex sub-bands with a polyphase filter bank, builds the x^2 and x·|x|^2 distortion
terms of each band, filters them with adaptive two-tap complex FIRs and subtracts each from the band
where its harmonic lands. An LMS engine adapts the taps of the active gain state from captured data,
and software reaches the registers, the tap store and the capture buffers over AXI4-Lite. The block
is hardened flat in ASAP7 with our own Yosys and OpenROAD flow: about 65,500 cells after
the clock tree and routing, and five SRAMs (one 256x128 tap store, four 256x64 capture buffers).
Speed grade 2 is the same RTL at 1.25 GHz, with a patch of its own that writes the basis
generators' sums flat.

![Routed layout of heq (run 20): tap store and capture buffers on the south edge, ADC pins west, channelizer pins east](runs/final.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) for
the ports and registers, and [doc/design_review.rst](doc/design_review.rst) keeps the review findings
and the tests that cover them. [doc/integration.rst](doc/integration.rst) is the guide for placing
the block in the chip. Runs are recorded in [runs/](runs/runs.rst).

## Status

**Release 1.4: the base (`heq`) and speed grade 2 (`heq_sg2`) each give SIGNOFF PASS on the mended
RTL, from runs of their own; one `make signoff` from a fresh clone has not been run, and the
grade's logic power is 0.43 mW over the plan's limit.**
The RTL now holds ECO 1's sticky saturation flags (ID version 2) and mends three faults of release
1.3's function (runs/release-1.4.rst, doc/design_review.rst K1 to K3):

- A waiting register access goes ahead of a bank load that would begin, and a load that would
  restart stops for it, so a gain index that changes faster than a load completes no longer holds
  the AXI slave. A TAP_CMD waits at most for one write-back and the rest of one load.
- Delayed copies of the core reset (rtl/heq_reset_delay.v) keep the logic behind every transfer
  that the slave can still accept out of reset until it is done, so a TAP_CMD or CAP_CMD accepted
  on edges 1 to 4 after `core_rst_n` falls is performed and answered OKAY. The first handshake
  after the rise is on edge 13.
- The basis generators round their input to 10 bits, ties away from zero, then saturate, as every
  other requantization does, and the model and the vectors follow.

The base was laid out again from an empty build folder in run 20. `signoff run signoff/heq.toml
--record` on its final database gave `SIGNOFF PASS heq: 28 passed`, the same database later passed
`--release` (`SIGNOFF PASS heq: 29 passed`), and every own check passed on it. Speed grade 2 laid
out from the same RTL (run 21) missed setup by 12.5 ps in the basis generators' sum stage, which
now adds the rounding's correction terms. Its own patch (sg2/heq_sg2.patch) writes those sums as
one expression of the shifted half products, which lets ABC meet its 630 ps target, and run 22 laid
the grade out with it from an empty build folder: `signoff run signoff/heq_sg2.toml --record` gave
`SIGNOFF PASS heq_sg2: 28 passed` with +1.3 ps of setup at SS, `--release` passed too (29 passed),
and our own checks passed on the same database. The grade's logic power on the workload, 28.43 mW,
is 0.43 mW over the plan's 28.0 mW (Open items).

## Targets and results

The base's figures come from run 20 (runs/release-1.4.rst), built from an empty folder with the
stage inputs of commit 583ff1b, from `signoff run signoff/heq.toml --record` on its final database
and from our own checks on the same database. Speed grade 2's come from run 22, built from an
empty folder with the stage inputs of commit 3806157 and 7 threads, from `signoff run
signoff/heq_sg2.toml --record` and from our own checks on its final database.

| target | specification | `heq`, run 20 | `heq_sg2`, run 22 |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`--record`), 29 passed (`--release`) | SIGNOFF PASS, 28 passed (`--record`), 29 passed (`--release`) |
| worst setup slack, `func`, SS / TT / FF | at least 0 (889 ps; 800 ps for the grade), 27 ps uncertainty, 5% OCV | +19.5 / +246.8 / +289.8 ps; `shift` +532.5 ps at SS | +1.3 / +205.4 / +247.6 ps; `shift` +462.6 ps at SS |
| worst hold slack, both modes, SS / TT / FF | at least 0, 8 ps uncertainty | +29.5 / +17.5 / +11.8 ps | +28.1 / +16.8 / +11.4 ps |
| throughput; latency, pin to pin | 4 samples per cycle; at most 28 cycles | 4.00; 23 cycles | 4.00; 23 cycles |
| insertion at SS; skew at SS and FF | at most 350 ps; within 80 ps | `core_clk` 204.8-245.0 ps, `axi_clk` 222.6-236.0 ps; 40.2 and 32.5 ps | `core_clk` 218.7-255.1 ps, `axi_clk` 242.6-263.6 ps; 44.8 and 29.1 ps |
| static IR drop, VDD / VSS | within 2% | 1.586% / 1.494% | 1.651% / 1.551% |
| SLVT share | at most 28% of cells | 9.8% (6,537 of 66,460) | 15.7% (10,546 of 67,138) |
| bit slices | 95% within 2 um after repair and clock tree | 640 of 640 on the final database | 640 of 640 on the final database |
| scan | 16 chains, full scan, shift simulation | 82 `axi_clk` flops on one chain, 590 on three core chains and 591 on twelve; shift simulation passes | 82 `axi_clk` flops on one chain, 591 on ten core chains and 592 on five; shift simulation passes |
| outline | 1.5:1, fixed at RTL freeze, die 27,997 to 27,998 um2 | 204.93 x 136.62 um (27,997.5 um2), 49.0% at the floorplan | the same outline |
| size | about 50,000 placed cells; the grade at most 68,000 after routing without the spares | 65,516 after routing without the 944 spares (66,460 with them), 28% over the estimate | 66,194 after routing without the 944 spares (67,138 with them) |
| power on the workload, `func` at SS | reported; the grade's logic at most 28.0 mW | 70.03 mW, of it logic 24.26 mW and SRAMs 45.77 mW (estimate) | 75.89 mW, of it logic 28.43 mW (over by 0.43 mW) and SRAMs 47.46 mW (estimate) |
| routing, DRC, LVS | sign-off | 0 router violations, opens or shorts; drc and lvs pass | 0 router violations; drc and lvs pass |
| function | bench, coverage, mutants | pass: bench 16 of 16, coverage, mutants (two survivors, see Open items) | pass: bench 16 of 16 at 800 ps, coverage, mutants (the same two survivors) |

## Open items

- Speed grade 2's logic power on the workload is 28.43 mW at SS in run 22, 0.43 mW over the 28.0
  mW that the plan allows it. That budget was set from release 1.3's function (run 19 measured
  27.20 mW), and the mends and ECO 1's flags add logic that raised the base by 0.87 mW too. Only
  1.22 mW of the 28.43 is leakage (1.05 mW of it in SLVT cells), so a Vt swap cannot recover the
  excess; the rest is internal and switching power, which only less or smaller logic or more clock
  gating would lower. `signoff` measures only the total (75.89 mW with the SRAMs' 6 mW each), and
  no check of ours holds the logic figure, which is the sum of the cells' power in its power
  report. The grade therefore misses this one target of the plan. A scratch try of OpenROAD's
  `repair_timing -recover_power` on run 22's routed database crashed (signal 11 in the global
  router's callback of `swapMaster`), so no downsizing was measured.
- Neither level has been rebuilt by one `make signoff` from a fresh clone for this release. The
  base passed `--release` on run 20's database and the grade on run 22's. Run 22 was built with `make signoff-sg2 CPUS=0-6
  THREADS=7`, whose signoff run failed only on the pending row of run 21's setup miss, which
  nothing failed under any longer; with the row removed, `signoff run signoff/heq_sg2.toml
  --record` passed on the same database. Run 22's placement shared its cores for 40 minutes with
  two runs whose OpenROAD processes had outlived their make; a second clone ran the same stages
  alone and wrote the same placed database byte for byte.
- `.ci/run` on a fresh clone of commit 66961b9 with an empty HOME passed in 2,318 s (38.6 min),
  with the function runs on cores 12 to 14 while speed grade 2's layout used 8 to 11, against the
  aim of 20 minutes. The bench now takes about 5 minutes of the function sign-off on three cores.
- Two mutants of the new logic survive the bench. `~reset` stuck at 1 in the bank loader's
  `load_superseded` only moves a waiting TAP_CMD from cycle 5 to cycle 4 of a core reset, which the
  specification leaves free, and `start_hold` stuck at 0 lets a request start only while the access
  and response resets already hold everything it could change (runs/release-1.4.rst).
- The base's cell count, 65,516 after routing without the spares, is 28% over the size estimate of about
  50,000 even at TAPS = 2, the smallest that the plan accepts, and 1,620 over release 1.3's.
  Logic power on the workload is 24.26 mW, 0.87 mW over release 1.3's, from ECO 1's flags laid out
  with the rest, the delayed resets and the basis rounding terms.
- The early run on speed grade 2's synthesized netlist fails the false path to `scan_out` for
  matching no path, while `signoff help early` says that with unstitched chains it does not judge
  whether exceptions match a path. signoff/pending lists it as a `tool:` row; it was tried again on
  run 21's netlist and on run 22's (signoff 1.6d) with the same result. The grade's full run on its
  routed database judges the exceptions.
- Spare flops with room on a chain beside the combiner, the output registers and the register
  block are still missing; a used spare flop can join only the three 590-flop core chains.
- The SRAMs are black boxes with a typical-only timing view, used at every corner with a 10%
  derate, and no layout. Hold and setup through them, their power (45.77 of 70.03 mW) and the IR
  drop that rests on that power are estimates (doc/integration.rst).
- The drc check draws 59 of the die's 294 windows a run; runs 20 and 22 were judged on the default
  draw only.
- The `duplicates` tool lists the port lists of the unit benches against the RTL they instantiate,
  and the older pairs of the flow (the scan restitch against the clock tree and placement stitch
  scripts) that earlier releases left as released.
- The fixed harmonic map corrects the second harmonic of tones in the upper half of each band only
  (model/tone_tests.py measures the uncovered case). Mutant survivors of earlier draws are listed
  in runs/mutant-draws.rst.

## Running it

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tone tests, `signoff run signoff/heq.toml --only
lock,design,bench,coverage,mutants`, the flags' unit bench on the combiner and register block with
faulty copies of their set term and the clamp check over every difference the combiner can form
(`make flags-unit`), speed grade 2's bench at its periods (`make sg2-function`), the flow through
placement with our floorplan, scan and slice checks (`make ci`), and `signoff run --early` on the
placed database and on the grade's synthesized netlist (`make sg2-early`). The model tests and the
function runs read only the sources, so they run beside the flow on the cores that `FUNCTION_CPUS`
names (default 8-14).

Stages can be run alone: `make synth`, `floorplan`, `pdn`, `scan`, `slices`, `place`, then `cts`,
`route`, `eco`, `vt-swap`, `finish` and `views` from flow/backend.mk. Each stage keeps its database
under build/heq/ and reruns only when the content of its inputs changes. `CPUS=` and `THREADS=`
set the cores (default 0-7 and 8 threads). Speed grade 2 runs the same scripts with
`LEVEL=heq_sg2` in build/heq_sg2/ (`make sg2-cts`, `make sg2`, `make sg2-views`), from its own
constraints and flow/heq_sg2.tcl. `make picture-final` and `make sg2-pictures` renew the committed
pictures.

`make signoff` builds both levels to GDS and their hand-off views, the base on `CPUS` with
`THREADS` and the grade beside it on `SG2_CPUS` with `SG2_THREADS` (default 8-14 and 7), with the
detailed routes taking turns (build/route.lock). For each level it runs `signoff run
signoff/NAME.toml --record`, which records the command's figures in runs/signoff.csv, and then our
own checks, which the command does not make (`make final-checks`): insertion delay and skew
(checks/clock_tree.tcl), a scan shift through every chain (checks/scan_shift.sh), a four-state
start-up simulation on the RTL and the synthesized netlist (checks/xprop.sh), the SLVT share
(checks/vt_share.tcl), the bit-slice placement (flow/check_slices.tcl), the floorplan targets
(flow/check_floorplan.tcl) and, for speed grade 2, the logic power on the workload against the
plan's 28.0 mW (checks/logic_power.py, `make check-power`), which it reads from the power report
of the level's last `signoff run`. The target fails if any level or check did. A rebuild repeats a run
exactly only with the same commit, tools, platform and thread count.

ECO 1 (release 1.3) was made on release 1.2's database by flow/eco1.mk with eco/eco1.patch,
eco/heq_eco1_band.v, eco/heq_eco1_flags.v, flow/eco1_synth.tcl, flow/eco1_cells.tcl,
flow/eco1_route.tcl and signoff/heq_eco1.toml. Its function is now part of rtl/, so those files
stay in the tree outside make and CI, and they run at commit b011894 (`make signoff` there builds
the base, ECO 1 and speed grade 2). Earlier releases rebuild from their commits the same way:
release 1.3 from 54dd469, release 1.2's base from 1b30edc, release 1.1 from c231e98 and release
1.0 from 4c43d32, each with `make signoff CPUS=0-7 THREADS=8` on an empty build folder.

## Hand-off views

`make views` writes the views to build/heq/views/ from the final database and reads each one back
in the tool that consumes it (flow/check_views.tcl, flow/check_views_gds.py, report in
build/heq/reports/views_readback.txt). `make sg2-views` does the same in build/heq_sg2/views/.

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

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
Yosys with its built-in read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3
with numpy, ImageMagick's `convert` for the pictures, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.
