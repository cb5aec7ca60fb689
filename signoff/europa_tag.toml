# Europa-TAG sign-off configuration: the implementation's files, modes and listed cases
include = "signoff/europa_tag.limits.toml"
design = "design.json"
patience = 3
# clk and axi_clk come from one root, edge-aligned, and the constraints time them together
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/europa_tag.v"
def = "build/flow/final/europa_tag.def"
gds = "build/flow/final/europa_tag.gds"

# kit macros, simulated by plain-write models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the 24 chains are stitched by placement"

# reset synchronizers; scan_mode bypasses them, and the shift mode is not searched
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, each released through a two-flop synchronizer of its own clock, after which every register is reset synchronously"
