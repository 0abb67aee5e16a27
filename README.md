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

![Routed layout of heq (run 23): tap store and capture buffers on the south edge, ADC pins west, channelizer pins east](runs/final.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) for
the ports and registers, and [doc/design_review.rst](doc/design_review.rst) keeps the review findings
and the tests that cover them. [doc/integration.rst](doc/integration.rst) is the guide for placing
the block in the chip. Runs are recorded in [runs/](runs/runs.rst).

## Status

**Release 1.4 is signed off at both levels. One `make signoff` from a fresh clone of commit
a47779f, with an empty build folder (run 23), gave `SIGNOFF PASS heq` and `SIGNOFF PASS heq_sg2`
and passed every own check, speed grade 2's logic power among them; `signoff run --release` then
passed on both databases.** Speed grade 2's logic power on the workload is 27.64 mW, under the
plan's 28.0 mW. What is still open is listed under Open items. runs/release-1.4.rst records the
runs of this release, the mends of release 1.3's faults and the clock tree change that brought the
grade's logic power under its limit.

## Targets and results

The figures come from run 23 (runs/release-1.4.rst): `make signoff` on a fresh clone of commit
a47779f with an empty build folder, the base on cores 0 to 7 with 8 threads and the grade on 8 to
14 with 7, which ran `signoff run signoff/NAME.toml --record` and our own checks (`make
final-checks`) on each level's final database. The base's database gives the same figures as run
20's, from the same placed and clock tree databases byte for byte.

| target | specification | `heq`, run 23 | `heq_sg2`, run 23 |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (`--record` in the clone, where the lock check does not apply), 29 passed (`--release`) | SIGNOFF PASS, 27 passed (`--record` in the clone), 29 passed (`--release`) |
| worst setup slack, `func`, SS / TT / FF | at least 0 (889 ps; 800 ps for the grade), 27 ps uncertainty, 5% OCV | +19.5 / +164.7 / +239.7 ps; `shift` +532.5 ps at SS | +1.2 / +131.5 / +185.6 ps; `shift` +483.7 ps at SS |
| worst hold slack, both modes, SS / TT / FF | at least 0, 8 ps uncertainty | +29.5 / +17.5 / +11.8 ps | +29.1 / +17.7 / +11.9 ps |
| throughput; latency, pin to pin | 4 samples per cycle; at most 28 cycles | 4.00; 23 cycles | 4.00; 23 cycles |
| insertion at SS; skew at SS and FF | at most 350 ps; within 80 ps | `core_clk` 204.8-245.0 ps, `axi_clk` 222.6-236.0 ps; 40.2 and 32.5 ps | `core_clk` 201.0-235.9 ps, `axi_clk` 222.8-244.0 ps; 43.0 and 27.0 ps |
| static IR drop, VDD / VSS | within 2% | 1.586% / 1.494% | 1.648% / 1.552% |
| SLVT share | at most 28% of cells | 9.8% (6,537 of 66,460) | 15.5% (10,335 of 66,852) |
| bit slices | 95% within 2 um after repair and clock tree | 640 of 640 on the final database | 640 of 640 on the final database |
| scan | 16 chains, full scan, shift simulation | 82 `axi_clk` flops on one chain, 590 on three core chains and 591 on twelve; shift simulation passes | 82 `axi_clk` flops on one chain, 591 on ten core chains and 592 on five; shift simulation passes |
| outline | 1.5:1, fixed at RTL freeze, die 27,997 to 27,998 um2 | 204.93 x 136.62 um (27,997.5 um2), 49.0% at the floorplan | the same outline |
| size | about 50,000 placed cells; the grade at most 68,000 after routing without the spares | 65,516 after routing without the 944 spares (66,460 with them), 28% over the estimate | 65,908 after routing without the 944 spares (66,852 with them) |
| power on the workload, `func` at SS | reported; the grade's logic at most 28.0 mW | 70.03 mW, of it logic 24.26 mW and SRAMs 45.77 mW (estimate) | 75.10 mW, of it logic 27.64 mW and SRAMs 47.46 mW (estimate) |
| routing, DRC, LVS | sign-off | 0 router violations, opens or shorts; drc and lvs pass | 0 router violations; drc and lvs pass |
| function | bench, coverage, mutants | pass: bench 16 of 16, coverage, mutants (two survivors, see Open items) | pass: bench 16 of 16 at 800 ps, coverage, mutants (the same two survivors) |

## Open items

- CI (`.ci/run` on a clean checkout with an empty HOME) passed in 3,070 s (51 min) at the last
  landing, against the aim of 20 minutes. The bench takes about 5 minutes of the function sign-off
  on three cores, and speed grade 2's synthesis and early run share the function cores.
- Speed grade 2's margins are thin: +1.2 ps of setup at SS in run 23, on a path into the LMS
  projection's multipliers, and 0.36 mW of logic power under the plan's 28.0 mW.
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
  the netlists of runs 21, 22 and 23 (signoff 1.6d) with the same result. The grade's full run on
  its routed database judges the exceptions.
- Spare flops with room on a chain beside the combiner, the output registers and the register
  block are still missing; a used spare flop can join only the three 590-flop core chains.
- The SRAMs are black boxes with a typical-only timing view, used at every corner with a 10%
  derate, and no layout. Hold and setup through them, their power (45.77 of 70.03 mW) and the IR
  drop that rests on that power are estimates (doc/integration.rst).
- The drc check draws 59 of the die's 294 windows a run; run 23 was judged on the default draw
  only.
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
