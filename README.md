# Pintlehook-HEQ

Pintlehook-HEQ is the sub-band harmonic equalizer behind the full-band capture ADC of a DOCSIS 4.0
cable gateway SoC. It takes four 12-bit samples per cycle at 1.125 GHz (4.5 GS/s), splits them
into four complex sub-bands with a polyphase filter bank, builds the x^2 and x·|x|^2 distortion
terms of each band, filters them with adaptive two-tap complex FIRs and subtracts each from the band
where its harmonic lands. An LMS engine adapts the taps of the active gain state from captured data,
and software reaches the registers, the tap store and the capture buffers over AXI4-Lite. The block
is hardened flat in ASAP7 with our own Yosys and OpenROAD flow: about 61,700 placed cells and five
SRAMs (one 256x128 tap store, four 256x64 capture buffers).

![Placed layout: tap store and capture buffers on the south edge, ADC pins west, channelizer pins east](runs/place.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) for
the ports and registers, and [doc/design_review.rst](doc/design_review.rst) keeps the review findings
and the tests that cover them. Runs are recorded in [runs/](runs/runs.rst).

**Status: not signed off.** The RTL, the testbench and the flow through placement are in place. The
clock tree still misses its insertion and skew targets, and routing, GDS and the whole sign-off run
have not yet been completed on this design.

## Targets and results

Figures come from the run named in the last column, at commit 933982d unless stated. "Placement"
figures are before the clock tree, with ideal clocks and estimated wires.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 889 ps at SS, 5% OCV, 27 ps setup uncertainty | +4.6 ps worst setup slack, TNS 0 | placement, runs/ run 3 |
| hold | 8 ps uncertainty, also at FF | -9.1 ps worst hold (not repaired before the clock tree) | placement, runs/ run 3 |
| throughput | 4 samples per cycle | 4.00 | testbench, test=workload |
| latency, pin to pin | at most 28 core cycles | 23 | testbench, test=workload |
| size | about 50,000 placed cells (TAPS 2 to 4) | 61,713 placed at TAPS = 2 (61,013 synthesized) | placement, runs/ run 3 |
| outline | 1.5:1 at 48% starting utilization | core 198.45 x 132.30 um, 48.10% | floorplan, runs/ run 3 |
| SLVT share | at most 28% of cells | 8.1% | placement, runs/ run 3 |
| bit slices | 95% within 2 um of their sites after repair and clock tree | 100% (640 of 640) at placement; after the tree not measured | placement, runs/ run 3 |
| scan | 16 chains, full scan | 82 axi_clk flops on one chain, 581 to 582 on each of 15 core_clk chains | placement, runs/ run 3 |
| insertion, skew | at most 350 ps, within 80 ps | 390.9 ps max and 92.5 ps skew at SS after the tree (placement estimate); clock slew within 60 ps at TT | clock tree, runs/ run 5 |
| static IR drop | within 2% on VDD and VSS | not measured yet | |
| setup and hold in both modes, DRC, LVS | sign-off | not run yet | |
| function sign-off | bench, coverage, mutants | pass; coverage 98.5% of lines, 98.2% of branches; mutants 30 of 30 and 20 of 20 caught | `make test` |

Known limits, from the specification and its tests:
- The fixed harmonic map corrects the second harmonic of tones in the upper half of each band only
  (model/tone_tests.py measures the uncovered case).
- A TAP_CMD or CAP_CMD transfer that the AXI side accepts in the first four core edges of a core
  reset is answered SLVERR with no effect; register accesses in that window are performed.
- The placed cell count is 23% above the 50,000 goal even at the smallest accepted TAPS
  (runs/trial-placement.rst).

## Running it

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tone tests, `signoff run signoff/heq.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with our floorplan, scan and slice checks (`make ci`), and
`signoff run --early` on the placed database. Stages can be run alone: `make synth`, `floorplan`,
`pdn`, `scan`, `slices`, `place`, then `cts`, `route`, `eco`, `finish` and `views` from
flow/backend.mk. Each stage keeps its database under build/heq/ and reruns only when the content
of its inputs changes. `CPUS=` and `THREADS=` set the cores (default 0-7 and 8 threads).
`make picture` renews runs/place.png from the placed layout.

`make signoff` builds every stage to GDS and the hand-off views, runs `signoff run signoff/heq.toml`
and then our own checks, which the command does not make: insertion delay, skew and clock slew
(checks/clock_tree.tcl), a scan shift through every chain (checks/scan_shift.sh), a four-state
start-up simulation in Icarus (checks/xprop.sh), the SLVT share (checks/vt_share.tcl), the
bit-slice placement (flow/check_slices.tcl) and the floorplan targets (flow/check_floorplan.tcl).
It has not yet been run to the end on this design.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
Yosys with its built-in read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3
with numpy, ImageMagick's `convert` for the picture, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.
