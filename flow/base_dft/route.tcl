# base_dft routing

source flow/base_dft/setup.tcl
source flow/common/reports.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/base_dft/hierarchy.tcl
source tools/layout_hooks.tcl
set ::clock_tree_built 1
set shift_sdc [file dirname $::env(FLOW_SDC)]/shift.sdc
stage_open cts $shift_sdc
top_scenes
read_sdc $shift_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $signal_layers
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# Route globally, and stop with the congestion map if any overflow is left
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose

# Repair hold in scan shift first
# The multiplexer puts the core flops on wrck in shift mode, so hold between the two trees is
# timed there alone. The layout constraints then replace the shift mode's for the rest of the
# stage. They are read twice, because the port budgets of the first reading in a new mode count
# from a mean clock arrival taken before its clocks were propagated.
estimate_parasitics -global_routing
global_route -start_incremental

# Give the scan inputs 12 ps of hold more than the rest
# Their budget counts from the die's mean wrck arrival, which the partitions' registers set and
# which lies about 11 ps before the spine's own. Flat timing read scan_in[17] into the spine at
# -2.5 ps where this layout read +14.4 ps, so the exception is set for the repairs alone.
set_min_delay 12 -from [get_ports scan_in*] -to [get_clocks wrck]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set_mode layout
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SDC)

# Repair setup and hold on the global routes at both scenes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage grt
stage_add_figures grt [scene_figures]
stage_save grt

# Judge the global routes
# Routing should cost the tree's timing little. A loss of over 2% of the period from the tree's
# figure points at detours, so the run stops here for the congestion map and the paths.
set cts_wns [dict get [read_figures cts] setup_wns_ps]
set grt_wns [dict get [read_figures grt] setup_wns_ps]
set allowed_loss [expr {0.02 * 889}]
if {$grt_wns < $cts_wns - $allowed_loss} {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/grt.judged.rpt
    error "route: setup WNS fell from $cts_wns ps to $grt_wns ps on the global routes; see $build_dir/route.congestion.rpt and grt.judged.rpt"
}
stage_log "global routes judged: no overflow, setup WNS $cts_wns ps after the tree and $grt_wns ps now"

# Route in detail, with M4 kept off the fail log's pin edge
fail_log_keepout add
detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter 64 -verbose 1

# Repair setup, hold and limits on extracted wires, routing each round again
# The router's own landings on the fail log stay in place until the repair is done. A repair
# round whose route meets the stubs counts them as new markers and is undone.
hook_routed_repair $hold_margin $rules_file

# Replace the landings on the fail log with stub vias
fail_log_keepout remove
set_fail_log_landings route stub

# Check the wiring and the rules, and mend what markers are left
hook_route_check $build_dir/route.drc.rpt
set markers [expr {[marker_count $build_dir/route.drc.rpt] - [stub_marker_count $build_dir/route.drc.rpt]}]
if {$markers > 0} {
    hook_route_mend
    set_fail_log_landings mend stub
    hook_route_check $build_dir/route.drc.rpt
    set markers [expr {[marker_count $build_dir/route.drc.rpt] - [stub_marker_count $build_dir/route.drc.rpt]}]
}
set faults [hook_wiring_faults]
set antennas [check_antennas -report_file $build_dir/route.antenna.rpt]
stage_log "route: $markers router markers, $faults wiring faults, $antennas antenna violations"

# Save before extraction, which drops the router's patches, then report on extracted wires
stage_save route
extract_parasitics -for_timing -ext_model_file $rules_file
report_stage route
stage_add_figures route [concat [scene_figures] [clock_figures] [hierarchy_figures] \
    [list router_markers $markers wiring_faults $faults antenna_violations $antennas]]

# Fail the stage on any marker or wiring fault left
source flow/common/checks.tcl
check_result router_markers [expr {$markers == 0}] "$markers markers left"
check_result wiring [expr {$faults == 0}] "$faults opens, dead ends or rings"
check_finish route
