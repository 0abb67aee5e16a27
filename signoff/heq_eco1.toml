# Sign-off of ECO 1 on the flat heq block: the base's database with the saturation flags added in all layers
include = "signoff/heq.limits.toml"
name = "heq_eco1"
design = "build/heq_eco1/design.json"
patience = 3

# The resynthesized patched RTL stands for the change in equivalence.
[files]
synth = "build/heq_eco1/synth.v"
odb = "build/heq_eco1/final.odb"
gds = "build/heq_eco1/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/heq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/heq_shift.sdc"]

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset pins still enter only their two-flop synchronizers, whose first stages are left out of the chains"

# interface rules
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "the register map ignores the byte lane bits of the address and the write strobes, and every write writes all 32 bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# A change in all layers: new cells in free sites beside the logic they serve, with every
# base cell kept in its place and the same pins and outline.
[frozen]
start = "build/heq/final.odb"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "ECO 1 adds its cells in free sites, whose fillers are removed and filled again after the route; its route routes the nets it adds or touches and routes again every untouched net whose global route on M1 to M3 runs over a new cell (1,195 nets rerouted in run 16), and keeps every other wire"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# 64,000 cells of logic, base and ECO together, and the base's 944 spare cells
[[goal]]
figure = "placed_cells"
max = 64944

# margins of release 1.0
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0113

[[goal]]
figure = "hold_slack_ns"
min = 0.0045
