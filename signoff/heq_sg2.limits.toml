# Pintlehook-HEQ speed grade 2: the specification's targets for sign-off at 1.25 GHz.
# ASAP7 at SS 0.63 V 100 C for setup, FF for hold as well; 5% OCV is the command's default derate.
kind = "block"
kit = "asap7"

# planned size of speed grade 2 is about 66,000 placed cells; this is a ceiling at twice that estimate
cells = 132000

# axi_clk is the chip's divide-by-two of core_clk, phase-aligned at the pins
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 2

[timing]
# bound on the asynchronous reset inputs into their synchronizers: one core_clk period
max_delay_ns = 0.800

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# ADC sample bus, west edge: 35% of the core_clk period, as in grade 1
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# gain index from the AGC, north edge: half the core_clk period
[[timing.port]]
name = "agc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# corrected bands to the channelizer, east edge: 40% of the core_clk period
[[timing.port]]
name = "chan_*"
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite on axi_clk, north edge: half the axi_clk period
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clocks, resets and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR analysis at the slow corner of the targets, counting 6 mW for each SRAM
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 6.0

# throughput stays four samples per core cycle, from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# input pin to output pin, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 28

