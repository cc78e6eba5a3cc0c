# base_dft fill and final database

source flow/base_dft/setup.tcl
source flow/common/reports.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/base_dft/hierarchy.tcl
source tools/layout_hooks.tcl
set ::clock_tree_built 1
set shift_sdc [file dirname $::env(FLOW_SDC)]/shift.sdc
stage_open route $shift_sdc
top_scenes
read_sdc $shift_sdc
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# Repair hold in scan shift on the routed wires
# The routed repair of the layout mode can leave hold between the two trees short again in shift
# mode, where the multiplexer puts every register on wrck. The fail log's pins get the router's
# own landings back while it works, because a route that meets the stubs counts them as new
# markers and undoes the repair, and the stubs go in again after it.
set_fail_log_landings repair library
fail_log_keepout add
hook_routed_repair $hold_margin $rules_file
fail_log_keepout remove
set_fail_log_landings final stub

# Fill the empty sites of every row, with fillers of each flavour beside its own cells
# Filler cells only: decap cells placed after routing can break spacing to the wires.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
check_placement -verbose

# Check the wiring and the rules again with the fill in place
hook_route_check $build_dir/final.drc.rpt
set markers [expr {[marker_count $build_dir/final.drc.rpt] - [stub_marker_count $build_dir/final.drc.rpt]}]
set faults [hook_wiring_faults]
stage_log "final: $markers router markers, $faults wiring faults"

# Save the database and the DEF that sign-off reads, then report on extracted wires in the
# layout constraints, read twice as in the earlier stages
stage_save final
set_mode layout
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SDC)
extract_parasitics -for_timing -ext_model_file $rules_file
report_stage final
stage_add_figures final [concat [scene_figures] [clock_figures] [hierarchy_figures] \
    [list router_markers $markers wiring_faults $faults]]

source flow/common/checks.tcl
check_result router_markers [expr {$markers == 0}] "$markers markers left"
check_result wiring [expr {$faults == 0}] "$faults opens, dead ends or rings"
check_supplies
check_finish final
