# Sign-off of the flat heq block
include = "signoff/heq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/heq/synth.v"
odb = "build/heq/final.odb"
gds = "build/heq/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
