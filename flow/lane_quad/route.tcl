# lane_quad routing

source flow/lane_quad/setup.tcl
source flow/common/reports.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source tools/layout_hooks.tcl
source flow/lane_quad/lanes.tcl
set ::clock_tree_built 1
# Open the stage under a named mode, so that the repair modes can stand beside it
set_mode layout
stage_open cts $::env(FLOW_SDC)
flow_scenes
flow_modes $repair_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set rules_file $platform_dir/rcx_patterns.rules

# Route globally, and stop with the congestion map in route.congestion.rpt if any overflow is left
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose

# Repair setup and hold on the global routes at both scenes
set hold_margin 6
set setup_margin 3
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage grt
stage_add_figures grt [concat [scene_figures] [clock_group_figures]]
stage_save grt

# Judge the global routes
# Routing should cost the tree's timing little. A loss of over 2% of the period from the tree's
# figure, on the paths that the clock groups hold, points at detours, so the run stops here for
# the congestion map and the paths.
set cts_wns [dict get [read_figures cts] clock_groups_wns_ps]
set grt_wns [dict get [read_figures grt] clock_groups_wns_ps]
set allowed_loss [expr {0.02 * 889}]
if {$grt_wns < $cts_wns - $allowed_loss} {
    report_checks -path_delay max -path_group {core_clk wrck} -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $build_dir/grt.judged.rpt
    error "route: setup WNS fell from $cts_wns ps to $grt_wns ps on the global routes; see the paths in $build_dir/grt.judged.rpt and the congestion report in the log"
}
stage_log "global routes judged: no overflow, setup WNS $cts_wns ps after the tree and $grt_wns ps now"

# Route in detail, the lanes' crossings and output stretches first, so that they keep their own
# M5 tracks, and mend what markers are left
set lane_nets [lmap net [lane_long_nets [lane_groups]] { $net getName }]
set route_options [concat -output_drc $build_dir/route.drc.rpt -droute_end_iter 64 -verbose 1 [hook_route_first $lane_nets]]
detailed_route {*}$route_options
hook_route_check $build_dir/route.drc.rpt
if {[drc_markers $build_dir/route.drc.rpt] > 0} {
    hook_route_mend
    hook_route_check $build_dir/route.drc.rpt
}

# Route once more where a marker is left. The second route goes on from the wires of the first,
# and opened the last short that the mend had left between two nets on M5.
if {[drc_markers $build_dir/route.drc.rpt] > 0} {
    detailed_route {*}$route_options
    hook_route_check $build_dir/route.drc.rpt
}
set markers [drc_markers $build_dir/route.drc.rpt]

# Repair setup, hold and limits on extracted wires, routing each round again. A route that does
# not close is saved for its markers and stops here.
if {$markers == 0} {
    hook_routed_repair $hold_margin $rules_file $lane_nets $setup_margin
    hook_route_check $build_dir/route.drc.rpt
    set markers [drc_markers $build_dir/route.drc.rpt]
}
set faults [hook_wiring_faults]
set antennas [check_antennas -report_file $build_dir/route.antenna.rpt]
stage_log "route: $markers router markers, $faults wiring faults, $antennas antenna violations"

# Save before extraction, which drops the router's patches, then report on extracted wires
stage_save route
extract_parasitics -for_timing -ext_model_file $rules_file
report_stage route
stage_add_figures route [concat [scene_figures] [clock_figures] [cell_figures] \
    [list router_markers $markers wiring_faults $faults antenna_violations $antennas]]

# Fail the stage on any marker or wiring fault left
source flow/common/checks.tcl
check_result router_markers [expr {$markers == 0}] "$markers markers left"
check_result wiring [expr {$faults == 0}] "$faults opens, dead ends or rings"
check_finish route
