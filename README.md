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

**Status: signed off.** `signoff run signoff/heq.toml` ends in SIGNOFF PASS on the routed design
in both modes at SS, TT and FF (run 9, runs/first-signoff.rst, runs/signoff.csv), and our own
checks pass on the same database. The RTL is frozen at commit 933982d (doc/plan.rst, RTL freeze:
8,415.6 um2 of standard cells and 4,213.4 um2 of SRAM, a 198.45 x 132.30 um core at 48.10% and a
die of 27,997.5 um2). Later RTL changes need a reason from a report, a review or a failing test.
Nothing stands in signoff/pending. `make signoff` from an empty build folder on the same
scripts (run 10, started as `make cts` then `make signoff`) rebuilt every stage to GDS, wrote the same DEF as run 9, and ended in SIGNOFF PASS
with every own check passing.

## Targets and results

Figures come from the run named in the last column. Run 9 is the routed design: run 8's routed
database taken through the ECO, fill, GDS and views with the stage scripts as committed here, on
8 threads. "Sign-off" is `signoff run signoff/heq.toml` on its final database, and our own checks
ran on the same database.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 889 ps at SS, 5% OCV, 27 ps setup uncertainty | +17.4 ps worst setup slack at SS (func), +524 ps in shift | sign-off, run 9 |
| hold | 8 ps uncertainty, every corner, both modes | +5.9 ps worst (FF, both modes) | sign-off, run 9 |
| throughput | 4 samples per cycle | 4.00 | testbench, test=workload |
| latency, pin to pin | at most 28 core cycles | 23 | testbench, test=workload |
| size | about 50,000 placed cells (TAPS 2 to 4) | 68,476 after routing at TAPS = 2 (61,013 synthesized) | run 9 |
| outline | 1.5:1 at 48% starting utilization | core 198.45 x 132.30 um at 48.10%, die 204.93 x 136.62 um (27,997.5 um2) | floorplan, run 9 |
| SLVT share | at most 28% of cells | 11.5% (7,868 of 68,476) | checks/vt_share.tcl, run 9 |
| bit slices | 95% within 2 um of their sites after repair and clock tree | 100% (640 of 640) after the tree and on the final database | flow/check_slices.tcl, run 9 |
| scan | 16 chains, full scan | 82 axi_clk flops on one chain, 581 to 582 on each of 15; shift simulation passes | checks/scan_shift.sh, run 9 |
| insertion, skew | at most 350 ps, within 80 ps | 293.2 ps max and 43.5 ps skew at SS, 190.0 ps and 29.7 ps at FF, both modes | checks/clock_tree.tcl, run 9 |
| static IR drop | within 2% on VDD and VSS | 1.59% (9.99 mV) on VDD, 1.49% on VSS | sign-off, run 9 |
| routing, DRC, LVS | sign-off | pass: 0 router violations, opens or shorts; 0 DRC violations on the windows drawn; 0 shapes missing from the GDS | sign-off, run 9 |
| function sign-off | bench, coverage, mutants | pass; coverage 98.5% of lines, 98.2% of branches; mutants 30 of 30 and 20 of 20 caught | `make test` |

Known limits, from the specification and its tests:
- The fixed harmonic map corrects the second harmonic of tones in the upper half of each band only
  (model/tone_tests.py measures the uncovered case).
- A TAP_CMD or CAP_CMD transfer that the AXI side accepts in the first four core edges of a core
  reset is answered SLVERR with no effect; register accesses in that window are performed.
- The cell count is above the 50,000 goal even at the smallest accepted TAPS: 61,713 placed and
  68,476 after the clock tree and routing (runs/trial-placement.rst, runs/first-signoff.rst).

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

`make signoff` builds every stage to GDS and the hand-off views, runs `signoff run signoff/heq.toml`
and then our own checks, which the command does not make: insertion delay, skew and clock slew
(checks/clock_tree.tcl), a scan shift through every chain (checks/scan_shift.sh), a four-state
start-up simulation in Icarus (checks/xprop.sh), the SLVT share (checks/vt_share.tcl), the
bit-slice placement (flow/check_slices.tcl) and the floorplan targets (flow/check_floorplan.tcl).
It records the command's figures in runs/signoff.csv. Run 10 ran it from an empty build folder, as
`make cts` and then `make signoff` (held back 11 minutes so that its detailed routing would not
share memory with another run's): 11:20 to 13:35 on 7 cores with 8 threads, detailed routing
peaking at 25.1 GB.
`make views` writes the hand-off views to
build/heq/views/: GDS, abstract LEF, Liberty at SS and FF (each corner in its own session, from
the constraints without set_driving_cell), SPEF, the routed netlist, the SDC of each mode and the
slice map.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
Yosys with its built-in read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3
with numpy, ImageMagick's `convert` for the picture, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.
