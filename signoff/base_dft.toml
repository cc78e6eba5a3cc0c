# base_dft sign-off configuration

include = ["signoff/base_dft.limits.toml", "signoff/base_dft_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/base_dft/synth.v"
def = "build/base_dft/final.def"
gds = "build/base_dft/final.gds"

# Modes, each with its own case analysis
[[mode]]
name = "mission"
sdc = ["constraints/base_dft/mission.sdc"]

[[mode]]
name = "lanetest"
sdc = ["constraints/base_dft/lanetest.sdc"]

[[mode]]
name = "wrapper"
sdc = ["constraints/base_dft/wrapper.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/base_dft/shift.sdc"]

# Partitions, hardened and placed four times
[[macro]]
name = "lane_quad"
lef = "build/lane_quad/views/lane_quad.lef"
gds = "build/lane_quad/final.gds"
lib = { slow = "build/lane_quad/views/lane_quad_ss.lib", typical = "build/lane_quad/views/lane_quad_tt.lib", fast = "build/lane_quad/views/lane_quad_ff.lib" }

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/sim_hooks_pkg.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/sim_hooks_pkg.sv", "sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/sim_hooks_pkg.sv", "sim/fakeram7_2048x39.sv"]

# Fuse array, a black box with the team's views
[[macro]]
name = "rfuse_64x16"
lef = "views/rfuse_64x16.lef"
lib = { slow = "views/rfuse_64x16_ss.lib", typical = "views/rfuse_64x16_tt.lib", fast = "views/rfuse_64x16_ff.lib" }
model = ["sim/sim_hooks_pkg.sv", "sim/rfuse_64x16.sv"]

# Power at the power-virus workload
[power]
mode = "lanetest"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# The SRAMs' power for IR, as the specification gives it (their views carry none). The partitions
# take the power of their own sign-off run.
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_2048x39 = 2.0

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL leaves scan_in unread and scan_out at 0"

# Coverage exclusions
[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_out_n = test_mode ? rst_in_n : sync_stage2;"]
reason = "test_mode selects the bypass only in scan; the functional testbench holds it at 0, and the scan shift and four-state simulations drive it"

[[coverage.exclude]]
module = "bist_controller"
text = ["if (!west_busy_q && !east_busy_q) begin"]
reason = "the partitions test 256-entry SRAMs and finish long before the 2048-entry fail log, so the controller never waits for them"

[[coverage.exclude]]
module = "fail_log"
text = ["if (!dropped_full) begin"]
reason = "LOG_DROPPED saturates only after 65,535 dropped records, hundreds of full burst runs"

[[coverage.exclude]]
module = "command_engine"
text = ["default: begin"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "fuse_sequencer"
text = ["default: begin"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "spare_allocator"
text = ["default: begin"]
reason = "no input leads to an unused state code"
