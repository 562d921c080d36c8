# kingklip_roi targets from the block specification
kind = "block"
kit = "asap7"

# Ceiling, twice the planned 78,000 placed standard cells
cells = 156000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.678

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.356
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "roi_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "infer_req"
modes = ["func"]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.745]
output_ns = [0.0, 0.745]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates for the static drop
[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# Sustained throughput, cycles a track at 16 lanes
[[goal]]
figure = "bench_track_cycles"
max = 392

# Outline at RTL freeze: a 4:1 die of about 568 x 142 um, whose core holds
# the frozen design's cells, taps and macros at the specified 62% utilization
[[goal]]
figure = "die_area_um2"
max = 80700
