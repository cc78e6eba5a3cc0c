# base_dft placement

source flow/base_dft/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/base_dft/clock_mux.tcl
source flow/base_dft/ports.tcl
stage_open floorplan $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set db_block [ord::get_db_block]

# Swap the spine's flops for their scan twins
scan_swap $scan_enable_port $scan_exclude

# Place the port cell of every lane and repair pin in the strip beside its partition pin
# Repair leaves these cells and their nets as they are.
set quad_box [[$db_block findInst u_quad0] getBBox]
set port_cells [concat [find_lane_port_cells] [insert_lane_port_cells $repair_port_master]]
place_lane_port_cells $port_cells [$quad_box yMax] [$quad_box yMin] $lane_port_window
set kept {}
foreach item $port_cells {
    set inst [lindex $item 0]
    lappend kept [sta::find_instance [$inst getName]]
    foreach pin {A Y} {
        lappend kept [sta::find_net [[[$inst findITerm $pin] getNet] getName]]
    }
}
set_dont_touch $kept

# Buffer every other port that switches, but the clocks, whose trees start at their pins
buffer_ports -inputs -outputs
set clock_buffers {}
foreach port {core_clk wrck} {
    foreach iterm [[[$db_block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend clock_buffers [$inst getName] }
    }
}
if {[llength $clock_buffers]} { remove_buffers $clock_buffers }

# Buffer test_mode by hand, since buffer_ports passes an input held by case analysis
set test_mode_loads [lmap iterm [[[$db_block findBTerm test_mode] getNet] getITerms] {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $test_mode_loads -buffer_name test_mode_port \
    -net_name test_mode_buffered

# Give the spine's chain inputs port buffers, which buffer_ports passes while nothing reads them
foreach chain $spine_chains {
    set cell [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_port_$chain"]
    [$cell findITerm A] connect [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
    [$cell findITerm Y] connect [odb::dbNet_create $db_block "scan_in_buffered_$chain"]
}

# Place for wire length and timing
global_placement -timing_driven -routability_driven -density $spine_density

# Stitch the spine's chains by location, with a lockup latch where the two trees meet
with_spine_chains $spine_chains {
    scan_stitch 2 {spine_scan_in[%d]} {spine_scan_out[%d]} $lockup_master
}

# Repair slew, load and fan-out, then setup on ideal clocks, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing and the floorplan's figures
estimate_parasitics -placement
report_stage place
stage_save place

# Hold the placement to the floorplan, scan and constraint targets
source flow/common/checks.tcl
check_endpoints $build_dir/place.unconstrained.rpt
check_macros $quad_master $macro_orientations
check_supplies
check_layers [lindex [split $signal_layers -] 1]
with_spine_chains $spine_chains {
    check_chains 2 {spine_scan_in[%d]} {spine_scan_out[%d]}
}
check_finish place
