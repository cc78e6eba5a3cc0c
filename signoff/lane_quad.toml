# lane_quad sign-off configuration

include = "signoff/lane_quad.limits.toml"
design = "designs/lane_quad.json"

[files]
synth = "build/lane_quad/synth.v"
def = "build/lane_quad/final.def"
gds = "build/lane_quad/final.gds"

# Modes, each with its own case analysis
[[mode]]
name = "mission"
sdc = ["constraints/lane_quad/mission.sdc"]

[[mode]]
name = "lanetest"
sdc = ["constraints/lane_quad/lanetest.sdc"]

[[mode]]
name = "wrapper"
sdc = ["constraints/lane_quad/wrapper.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_quad/shift.sdc"]

# Port budgets, derived from the top's by adding its port cells (constraints/lane_quad/lane_quad.sdc)
[[timing.port]]
name = "tsv_rx*"
modes = ["mission", "lanetest", "wrapper"]
input_ns = [0.0, 0.372]
driver = "INVx4_ASAP7_75t_SL"
load_ff = 4.0

[[timing.port]]
name = "phy_rx*"
modes = ["mission", "lanetest", "wrapper"]
input_ns = [0.0, 0.417]
driver = "INVx4_ASAP7_75t_SL"
load_ff = 4.0

[[timing.port]]
name = "tsv_*"
modes = ["mission", "lanetest", "wrapper"]
output_ns = [0.0, 0.368]
driver = "INVx4_ASAP7_75t_SL"
load_ff = 4.0

[[timing.port]]
name = "phy_*"
modes = ["mission", "lanetest", "wrapper"]
output_ns = [0.0, 0.413]
driver = "INVx4_ASAP7_75t_SL"
load_ff = 4.0

[[timing.port]]
name = "*_rx*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "INVx4_ASAP7_75t_SL"
load_ff = 4.0

[[timing.port]]
name = "lnk_*"
modes = ["mission", "lanetest", "wrapper"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "quad_id*"
modes = ["mission", "lanetest", "wrapper"]
input_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["mission", "lanetest", "wrapper"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode*"
modes = ["mission", "lanetest", "wrapper"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["sim/sim_hooks_pkg.sv", "sim/fakeram_256x128.sv"]

# Power at the power-virus workload, run by the top's bench
[power]
mode = "lanetest"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# The SRAMs' power for IR, as the specification gives it (their views carry none)
macro_mw.fakeram_256x128 = 2.4

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL leaves scan_in unread and scan_out at 0"

# Lockup latches between the wrck and core_clk segments of a chain
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch holds a chain's bit for half a period where the chain crosses from one clock tree to the other"
