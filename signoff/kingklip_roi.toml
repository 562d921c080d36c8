include = "signoff/kingklip_roi.limits.toml"
# The specified block is laid out from the patched copy of release 1.2's
# RTL (eco/eco.mk)
design = "eco/design.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/eco/synth/kingklip_roi.v"
def = "build/kingklip_roi/final.def"
gds = "build/kingklip_roi/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized on clk_core"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_cfg and clk_core registers"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_wstrb[2]", "cfg_wstrb[3]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "mv_tdata[30]", "mv_tdata[62]"]
reason = "accesses are whole words, so address bits 1:0 are ignored; no register has bits above 15, so write data bits 31:16 and byte strobes 3:2 have no use; bit 30 of each motion vector is ignored by the stream format (doc/interface.rst)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
mode = "func"
workload = "test=workload"

# Power on the workload, 7.8 mW below release 1.0's 105.8 mW, about a sixth
# of the standard cells' share
[[goal]]
figure = "power_mw"
max = 98.0

# PORTS THE LIMITS LEAVE OPEN
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

# Scan ports in func mode are timed at half a clk_core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.339]
output_ns = [0.0, 0.339]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# VIEWS FOR THE SOC
# The abstract and the timing models are committed for the SoC team, and
# must equal those that make views builds from the signed layout.
[[rebuilt]]
committed = "views/kingklip_roi.lef"
built = "build/views/kingklip_roi.lef"

[[rebuilt]]
committed = "views/kingklip_roi_ss.lib"
built = "build/views/kingklip_roi_ss.lib"

[[rebuilt]]
committed = "views/kingklip_roi_ff.lib"
built = "build/views/kingklip_roi_ff.lib"
