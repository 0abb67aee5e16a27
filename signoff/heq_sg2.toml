# Sign-off of speed grade 2: the flat heq block at 1.25 GHz, from its own sources and constraints
include = "signoff/heq_sg2.limits.toml"
name = "heq_sg2"
design = "build/heq_sg2/design.json"
patience = 3

# -D stage=place judges an earlier database (and its GDS, if any) while the layout is not finished
[vars]
stage = "final"

[files]
synth = "build/heq_sg2/synth.v"
odb = "build/heq_sg2/$stage.odb"
gds = "build/heq_sg2/$stage.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/heq_sg2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/heq_sg2_shift.sdc"]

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
