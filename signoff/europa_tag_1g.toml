# Europa-TAG release 1.3 sign-off configuration: the 1.0 GHz grade, the 900 MHz grade's function
# from rtl/ built through every stage at the grade's clocks on the 900 MHz grade's outline and pins
include = "signoff/europa_tag_1g.limits.toml"
design = "grades/1g/design.json"
patience = 3
# clk and axi_clk come from one root, edge-aligned, and the constraints time them together
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/1g/synth/europa_tag.v"
def = "build/1g/final/europa_tag.def"
gds = "build/1g/final/europa_tag.gds"

# kit macros, simulated by plain-write models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# sign-off modes, with the grade's clock periods in ps for the constraint scripts; the port
# delays stay their defaults, the neighbours' figures
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000", AXI_PERIOD_PS = "2000" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_PS = "1000", AXI_PERIOD_PS = "2000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000", AXI_PERIOD_PS = "2000" }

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

# netlist structure: what the specification leaves unused, and the scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_23"]
reason = "lockup latch where chain 23 passes from axi_clk flops to clk flops, open while axi_clk is low"

[[allow]]
what = "constant_output"
names = ["mesh_rsp_data[23]", "mesh_rsp_data[22]", "mesh_rsp_data[21]", "mesh_rsp_data[20]", "mesh_rsp_data[19]", "mesh_rsp_data[18]", "mesh_rsp_data[17]", "mesh_rsp_data[16]"]
reason = "response bits 23 to 16 are reserved and driven zero (Europa-TAG interface, Response)"

[[allow]]
what = "unread_input"
names = ["mesh_req_addr[6]", "mesh_req_addr[5]", "mesh_req_addr[4]", "mesh_req_addr[3]", "mesh_req_addr[2]", "mesh_req_addr[1]", "mesh_req_addr[0]"]
reason = "the byte within the sector, addr[6:0], is not used by the slice (Europa-TAG interface, Ports)"

[[allow]]
what = "unread_input"
names = ["dc_cpl_data[15]", "dc_cpl_data[14]", "dc_cpl_data[13]", "dc_cpl_data[12]", "dc_cpl_data[11]", "dc_cpl_data[10]", "dc_cpl_data[9]", "dc_cpl_data[8]", "dc_cpl_data[7]", "dc_cpl_data[6]", "dc_cpl_data[5]", "mc_cpl_data[15]", "mc_cpl_data[14]", "mc_cpl_data[13]", "mc_cpl_data[12]", "mc_cpl_data[11]", "mc_cpl_data[10]", "mc_cpl_data[9]", "mc_cpl_data[8]", "mc_cpl_data[7]", "mc_cpl_data[6]", "mc_cpl_data[5]"]
reason = "completion bits 15 to 5 are reserved and ignored; only the 5-bit tag is read (Europa-TAG interface, Commands)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]", "s_axi_wdata[27]", "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]", "s_axi_wdata[23]", "s_axi_wdata[22]", "s_axi_wdata[21]", "s_axi_wdata[20]", "s_axi_wdata[19]", "s_axi_wdata[18]"]
reason = "no register holds write-data bits 30 to 18 (Europa-TAG interface, Registers)"
