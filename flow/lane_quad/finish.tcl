# lane_quad fill, final database and views

source flow/lane_quad/setup.tcl
source flow/common/reports.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/common/checks.tcl
source tools/layout_hooks.tcl
set ::clock_tree_built 1
# Open the stage under a named mode, so that the repair modes can stand beside it
set_mode layout
stage_open eco $::env(FLOW_SDC)
flow_scenes
flow_modes $repair_modes
source $platform_dir/setRC.tcl
set rules_file $platform_dir/rcx_patterns.rules

# Fill the rows, decaps first for the supply, in each flavour so that every gap takes the
# implant of its neighbours
set fillers {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fillers DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route again where a filler's metal meets a wire
hook_route_check $build_dir/final.drc.rpt
set markers [drc_markers $build_dir/final.drc.rpt]
if {$markers > [dict get [read_figures route] router_markers]} {
    stage_log "$markers markers after fill, routing again"
    detailed_route -output_drc $build_dir/final.drc.rpt -droute_end_iter 64 -verbose 1
    hook_route_check $build_dir/final.drc.rpt
    set markers [drc_markers $build_dir/final.drc.rpt]
}
set faults [hook_wiring_faults]

# Save the final database and its DEF, then the netlist and abstract for the top
stage_save final
set view_dir $build_dir/views
file mkdir $view_dir
write_verilog -remove_cells $fillers $view_dir/lane_quad.v
write_abstract_lef -bloat_occupied_layers $view_dir/lane_quad.lef

# Extract the wires, which serves every corner, since the kit has one set of rules
extract_parasitics -ext_model_file $rules_file
write_spef $view_dir/lane_quad.spef
read_spef $view_dir/lane_quad.spef

# Report on extracted wires
report_stage final
stage_add_figures final [concat [scene_figures] [clock_figures] [cell_figures] \
    [list router_markers $markers wiring_faults $faults]]

# Fail the stage on any marker or wiring fault left
check_result router_markers [expr {$markers == 0}] "$markers markers left"
check_result wiring [expr {$faults == 0}] "$faults opens, dead ends or rings"
check_finish final
