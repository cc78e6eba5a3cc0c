# lane_quad sign-off configuration

include = "signoff/lane_quad.limits.toml"
design = "designs/lane_quad.json"

# The build folder, which a trial run can name with -D quad=FOLDER, and the bench run and window
# that power is measured on, which -D power_test=RUN -D power_from=FIGURE -D power_to=FIGURE move
[vars]
quad = "build/lane_quad"
power_test = "test=workload"
power_from = "virus_start_ns"
power_to = "virus_end_ns"

[files]
synth = "$quad/synth.v"
def = "$quad/final.def"
gds = "$quad/final.gds"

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
input_ns = [0.0, 0.366]
driver = "INVx4_ASAP7_75t_SL"
load_ff = 4.0

[[timing.port]]
name = "phy_rx*"
modes = ["mission", "lanetest", "wrapper"]
input_ns = [0.0, 0.411]
driver = "INVx4_ASAP7_75t_SL"
load_ff = 4.0

[[timing.port]]
name = "tsv_*"
modes = ["mission", "lanetest", "wrapper"]
output_ns = [0.0, 0.371]
driver = "INVx4_ASAP7_75t_SL"
load_ff = 4.0

[[timing.port]]
name = "phy_*"
modes = ["mission", "lanetest", "wrapper"]
output_ns = [0.0, 0.416]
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
# No macro_mw here: it only adds to what the SRAM's Liberty gives, and that alone (3.2 mW, nearly
# all of it the clock pin's energy) is above the 2.4 mW that the specification takes for IR. The
# project's flat IR script checks that no SRAM counts below its figure.
[power]
mode = "lanetest"
workload = "$power_test"
from_ns = "$power_from"
to_ns = "$power_to"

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

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
modes = ["mission", "lanetest", "wrapper"]
reason = "core_ready comes from a two-stage synchronizer on core_clk, which asserts at once and releases on the second core_clk edge (design specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["wrstn"]
to = ["u_wrap_reset_sync.sync_stage1", "u_wrap_reset_sync.sync_stage2", "u_wrap_core_reset_sync.sync_stage1", "u_wrap_core_reset_sync.sync_stage2"]
modes = ["mission", "lanetest", "wrapper"]
reason = "wrstn has a two-stage synchronizer on wrck for the boundary cells and a second one on core_clk, where it stops runs and clears lane mode (design specification, Clocks and resets)"

# Raw resets behind the bypass
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = [
    "u_channel_*.enable_q", "u_channel_*.pattern_q", "u_channel_*.compare_side_q", "u_channel_*.test_remap_q",
    "u_channel_*.lane_mode_q", "u_channel_*.seed_q", "u_channel_*.latency_q", "u_channel_*.steps_q",
    "u_channel_*.bin_size_q", "u_channel_*.bin_count_q", "u_channel_*.remap_q", "u_channel_*.phy_remap_q",
    "u_channel_*.mask_q", "u_channel_*.u_clock_gate.u_icg.ENA", "u_channel_*.u_run.*", "u_channel_*.u_launch.word",
    "u_channel_*.u_compare.sticky", "u_channel_*.u_compare.g_counter[*].count_q", "u_channel_*.u_bitmap.*",
    "u_channel_*.u_records.*", "u_channel_*.u_repair.*", "u_link.*", "u_mbist.*",
]
modes = ["mission", "lanetest", "wrapper"]
reason = "Synthesis maps the synchronizer's test-mode bypass (test_mode ? core_rst_n : sync_stage2) and its complement to OA222 gates that also hold the consensus term of core_rst_n with sync_stage2, and that term is the only way core_rst_n reaches core_ready past the synchronizer. With test_mode at 0 each gate reduces to sync_stage2 & (sync_stage2 | core_rst_n), which is sync_stage2, so these synchronous resets assert at once and release on the synchronizer's second edge, as in the RTL."

[[crossing]]
scheme = "other"
from = ["wrstn"]
to = [
    "u_channel_*.u_boundary.update_q", "u_channel_*.u_boundary.u_update_gate.u_icg.ENA", "u_channel_*.lane_mode_q",
    "u_channel_*.u_run.running_q", "u_channel_*.u_run.receive_q", "u_channel_*.u_run.capture_last",
]
modes = ["mission", "lanetest", "wrapper"]
reason = "Synthesis maps the test-mode bypass of both wrstn synchronizers to AO222 and OA222 gates that also hold the consensus term of wrstn with sync_stage2, and that term is the only way wrstn reaches wrap_ready and wrap_core_ready past the synchronizers. With test_mode at 0 each gate equals its sync_stage2, so the update stages, lane mode and the run stop assert at once and release on the synchronizer's second edge, as in the RTL."

# Boundary cells sampling the lanes
[[crossing]]
scheme = "other"
from = ["tsv_rx", "phy_rx"]
to = ["u_channel_*.u_boundary.shift_q"]
modes = ["mission", "lanetest"]
reason = "Under WS_PRELOAD the lanes pass through while the boundary cells capture them on wrck, the IEEE 1500 SAMPLE case (interface specification, The 1500 wrapper, Instructions and Boundary register). Mission and test traffic is asynchronous to wrck by design, and a cell may take either value of a lane that switches at the capture edge."

# Lanes at the compare in wrapper access
[[crossing]]
scheme = "other"
from = ["tsv_rx", "phy_rx"]
to = ["u_channel_*.u_compare.capture_q"]
modes = ["wrapper"]
reason = "In wrapper access the lanes carry boundary data on wrck. The compare's capture register runs on the channel's gated clock, which is enabled only while the channel is busy or loads a run or the core is in reset, and the flags and counters take it only under capture_valid, which only a run sets. A run under EXTEST would compare boundary data in place of its pattern, so the lane test is run in lanetest mode with the boundary drive off."

# Lane sources under EXTEST
[[crossing]]
scheme = "static"
from = ["u_channel_*.remap_q", "u_channel_*.phy_remap_q", "u_channel_*.test_remap_q", "u_channel_*.lane_mode_q"]
to = ["tsv_tx", "phy_tx"]
modes = ["wrapper"]
reason = "CH_REMAP and the test_remap and lane_mode bits of CH_CONTROL change only on a register write, a reset or the remap load after a core reset, and otherwise hold. In wrapper access the boundary drive overrides them while both resets are released, and during a wrapper reset only the held remap steers the pass-through."

[[crossing]]
scheme = "other"
from = ["u_channel_*.u_launch.word"]
to = ["tsv_tx", "phy_tx"]
modes = ["wrapper"]
reason = "The generator word reaches the lane gates only under lane mode without the boundary drive. Wrapper mode holds the drive on, either reset forces both selects off, and a wrapper reset clears lane_mode, so the word drives no lane in this mode beyond the instant in which a wrapper reset asserts."

# Resets turning the lanes to pass-through
[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.sync_stage2", "u_wrap_core_reset_sync.sync_stage2"]
to = ["tsv_tx", "phy_tx"]
modes = ["wrapper"]
reason = "Either reset forces both lane selects off at once, without a clock, so the lanes pass through as the 1500 rule on WRSTN requires (design specification, Clocks and resets, and interface specification, Resets). These outputs leave the boundary drive only while a reset lasts, and change only when it asserts or releases. The repair pins, which a core reset holds low, are timed on core_clk in this mode and are no crossing."

# Chain ends outside shift mode
[[crossing]]
scheme = "other"
from = ["u_channel_*.u_boundary.shift_q", "u_channel_*.u_boundary.update_q"]
to = ["scan_out"]
modes = ["mission", "lanetest", "wrapper"]
reason = "These boundary cells end scan chains that are stitched after placement. scan_out is read only while shifting in shift mode, where every register runs on wrck. The other modes time the chain pins on core_clk for the scan flops' SI checks, and nothing samples scan_out there."
