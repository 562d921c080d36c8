include = "signoff/kingklip_roi.limits.toml"
# The 1.6 GHz grade of the compact derivative: the compact's function,
# outline and floorplan with clk_core at 625 ps, under a name of its own, so
# that its runs carry only its own open items. The locked limits keep 678 ps
# as the longest period; the grade's goals below hold it to 625 ps.
name = "kingklip_roi_compact_fast"
design = "fast/design.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/fast/synth/kingklip_roi.v"
def = "build/fast/kingklip_roi/final.def"
gds = "build/fast/kingklip_roi/final.gds"

# MODES
# The constraints take clk_core's period from CLK_CORE_PERIOD (ps); the reset
# bound and the functional scan port budgets follow it.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "625" }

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

# The grade's clock: clk_core at 1.6 GHz
[[goal]]
figure = "period_ns"
max = 0.625

# Power on the workload at the same energy a cycle as the block's 98.0 mW
# goal: only its clock-dependent 57.2 mW scales by 1.6/1.475, not the 39.0 mW
# of fixed SRAM estimates and 1.8 mW of SRAM leakage (doc/specification.rst,
# 1.6 GHz grade)
[[goal]]
figure = "power_mw"
max = 102.8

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
input_ns = [0.0, 0.3125]
output_ns = [0.0, 0.3125]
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
# The grade's abstract and timing models are committed beside those of the
# other products, and must equal those that make views builds from its
# layout.
[[rebuilt]]
committed = "views/fast/kingklip_roi.lef"
built = "build/fast/views/kingklip_roi.lef"

[[rebuilt]]
committed = "views/fast/kingklip_roi_ss.lib"
built = "build/fast/views/kingklip_roi_ss.lib"

[[rebuilt]]
committed = "views/fast/kingklip_roi_ff.lib"
built = "build/fast/views/kingklip_roi_ff.lib"
