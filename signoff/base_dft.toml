# base_dft sign-off configuration

include = ["signoff/base_dft.limits.toml", "signoff/base_dft_sources.toml"]
design = "design.json"
patience = 3

# The build folders, which a trial run can name with -D top=FOLDER -D quad=FOLDER, and the bench
# run and window that power is measured on, which -D power_test=RUN -D power_from=FIGURE
# -D power_to=FIGURE move
[vars]
top = "build/base_dft"
quad = "build/lane_quad"
power_test = "test=workload"
power_from = "virus_start_ns"
power_to = "virus_end_ns"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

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
lef = "$quad/views/lane_quad.lef"
gds = "$quad/final.gds"
lib = { slow = "$quad/views/lane_quad_ss.lib", typical = "$quad/views/lane_quad_tt.lib", fast = "$quad/views/lane_quad_ff.lib" }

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
# The partitions take the power of their own sign-off run. The SRAMs get no macro_mw, which only
# adds to what their Liberty gives, and that alone (3.2 mW each, nearly all of it the clock pin's
# energy) is above the 1.2 mW and 2.0 mW that the specification takes for IR. The project's flat
# IR script checks that no SRAM counts below its figure.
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

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = [
    "u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2",
    "u_core_handshake_reset_sync.sync_stage1", "u_core_handshake_reset_sync.sync_stage2",
    "u_wrapper_handshake_reset_sync.sync_stage1", "u_wrapper_handshake_reset_sync.sync_stage2",
    "u_power_up_reset_sync.sync_stage1", "u_power_up_reset_sync.sync_stage2",
]
modes = ["mission", "lanetest", "wrapper"]
reason = "The spine synchronizes core_rst_n on the core tree, the AND of both resets on each tree for the handshake flags, and the OR of both resets on the core tree for the fuse strobes' power-up gate, each in a two-stage synchronizer that asserts at once and releases on the second edge of its clock (design specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["wrstn"]
to = [
    "u_wrapper_reset_sync.sync_stage1", "u_wrapper_reset_sync.sync_stage2",
    "u_core_handshake_reset_sync.sync_stage1", "u_core_handshake_reset_sync.sync_stage2",
    "u_wrapper_handshake_reset_sync.sync_stage1", "u_wrapper_handshake_reset_sync.sync_stage2",
    "u_power_up_reset_sync.sync_stage1", "u_power_up_reset_sync.sync_stage2",
]
modes = ["mission", "lanetest", "wrapper"]
reason = "The spine synchronizes wrstn on wrck, the AND of both resets on each tree for the handshake flags, and the OR of both resets on the core tree for the fuse strobes' power-up gate, each in a two-stage synchronizer that asserts at once and releases on the second edge of its clock (design specification, Clocks and resets)"

# Raw resets behind the bypass
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = [
    "u_command_engine.packet_acknowledge", "u_command_engine.response_due", "u_command_engine.response_toggle",
    "u_command_engine.core_ready", "u_command_engine.loaded_flag", "u_command_engine.u_request_sync.*",
    "u_packet_port.packet_request", "u_packet_port.awaiting_response", "u_packet_port.response_taken",
    "u_packet_port.u_acknowledge_sync.*", "u_packet_port.u_response_sync.*", "u_packet_port.u_ready_sync.*",
    "u_packet_port.u_loaded_sync.*",
]
modes = ["mission", "lanetest", "wrapper"]
reason = "The handshake flags and their synchronizers are cleared asynchronously by the synchronized AND of both resets (design specification, Clocks and resets). Synthesis maps the test-mode bypass of each handshake reset synchronizer to an OA222 that also holds the consensus term of that AND with sync_stage2, and that term is the only way core_rst_n reaches these clears past the synchronizer. With test_mode at 0 the gate reduces to sync_stage2, so the clears assert at once and release on the synchronizer's second edge, as in the RTL."

[[crossing]]
scheme = "other"
from = ["wrstn"]
to = [
    "u_command_engine.packet_acknowledge", "u_command_engine.response_due", "u_command_engine.response_toggle",
    "u_command_engine.core_ready", "u_command_engine.loaded_flag", "u_command_engine.u_request_sync.*",
    "u_packet_port.*", "u_wrapper_port.*",
]
modes = ["mission", "lanetest", "wrapper"]
reason = "The handshake flags are cleared asynchronously by the synchronized AND of both resets, and the WIR, WBY, configuration and status registers take wrstn's own synchronizer as a synchronous reset (design specification, Clocks and resets). Synthesis maps the test-mode bypass of these synchronizers to OA222 gates that also hold the consensus term of the raw reset with sync_stage2, and that term is the only way wrstn reaches these registers past the synchronizers. With test_mode at 0 each gate reduces to sync_stage2, so the resets assert at once and release on the synchronizer's second edge, as in the RTL."

# Packet handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.packet_request"]
to = ["u_command_engine.u_request_sync.sync_stage1"]
reason = "The request toggle of an accepted packet, taken into the core domain by a two-stage synchronizer on core_clk (design specification, Wrapper access and commands)"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_engine.packet_acknowledge", "u_command_engine.response_toggle", "u_command_engine.core_ready", "u_command_engine.loaded_flag"]
to = [
    "u_packet_port.u_acknowledge_sync.sync_stage1", "u_packet_port.u_response_sync.sync_stage1",
    "u_packet_port.u_ready_sync.sync_stage1", "u_packet_port.u_loaded_sync.sync_stage1",
]
reason = "The acknowledge and response toggles and the core_ready and remap_loaded flags, each a single core_clk register taken to wrck by its own two-stage synchronizer (interface specification, Configuration packets and Status WDR)"

# Held packet and response
[[crossing]]
scheme = "qualified"
from = ["u_packet_port.packet_address", "u_packet_port.packet_payload", "u_packet_port.packet_tag", "u_packet_port.packet_write"]
to = ["u_command_engine.command_address", "u_command_engine.command_payload", "u_command_engine.command_tag", "u_command_engine.command_write"]
reason = "The accepted packet is held on wrck from its request toggle until the acknowledge returns, and the core loads it only on take, which follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_engine.response_data", "u_command_engine.response_tag", "u_command_engine.response_error"]
to = ["u_packet_port.last_data", "u_packet_port.last_tag", "u_packet_port.last_error"]
reason = "The response is written on core_clk in the cycle that flips response_toggle and holds until the next packet completes, which the wrapper cannot accept before this response arrives. The wrapper loads it only on response_arrived, which follows from the response synchronizer."

# Resets into the partitions
[[crossing]]
scheme = "other"
from = ["core_rst_n", "wrstn"]
to = ["u_quad*.core_rst_n", "u_quad*.wrstn"]
modes = ["mission", "lanetest", "wrapper"]
reason = "Both resets reach the partitions as they come from the pins, and each partition synchronizes them on its own trees (design specification, Clocks and resets). The partition's sign-off configuration lists those synchronizers."

# Chain links outside shift mode
[[crossing]]
scheme = "other"
from = ["scan_in", "u_quad*.scan_out"]
to = ["u_quad*.scan_in", "scan_out"]
modes = ["mission", "lanetest", "wrapper"]
reason = "The scan chains run from scan_in through an inner and an outer partition, or through the spine, to scan_out, stitched after placement. Outside shift mode scan_en is 0, so a chain link reaches only scan-in pins whose data no flop takes, and nothing samples scan_out. Shift mode times the chains on wrck, which then clocks every register."

# Ends of the spine's chains outside shift mode
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["mission", "lanetest", "wrapper"]
reason = "scan_out is driven only by the last flop of one of the spine's chains, and the flow picks that flop by placement. Every register of the spine lies in one of its modules, whose RTL instance names begin with u_, and the check fails on a name that ends no chain, so the ends are named by that one pattern. Cells that the layout adds (lockup latches, buffers) never end a chain. Outside shift mode nothing samples scan_out. Shift mode times the chains on wrck, which then clocks every register."

# Lanes into the partitions
[[crossing]]
scheme = "other"
from = ["tsv_rx", "phy_rx"]
to = ["u_quad*.tsv_rx", "u_quad*.phy_rx"]
modes = ["mission", "lanetest", "wrapper"]
reason = "Each lane pin feeds its partition's pass-through and is captured there on both clocks. The capture on the clock that the mode does not time the lanes on is asynchronous by design: the boundary cells sample mission and test traffic on wrck (the IEEE 1500 SAMPLE case, interface specification, The 1500 wrapper), and in wrapper access the compare capture is read by no run. The partition's sign-off configuration lists both captures."

# Lockup latches between the wrck and core_clk segments of a chain
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch holds a chain's bit for half a period where the chain crosses from one clock tree to the other"

# Test-mode bench
# The same bench with test_mode driven, for the reset bypass. It is built apart because a live
# test_mode keeps the clock multiplexer in the compiled model and slows every main run about threefold.
[[extra_bench]]
top = "base_dft_tb"
files = [
    "sim/sim_hooks_pkg.sv", "model/lane_test_model.sv", "tb/bench_report.sv", "tb/bench_if.sv", "tb/wsp_port.sv",
    "tb/wsp_driver.sv", "tb/dram_model.sv", "tb/host_model.sv", "tb/base_dft_bench.sv", "tb/base_dft_tb.sv",
]
inc = ["tb"]
defines = ["BENCH_TEST_MODE"]
plusargs = ["+test=reset_bypass"]

# Coverage exclusions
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
