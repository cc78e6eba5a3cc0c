# lane_quad placement

source flow/lane_quad/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source tools/layout_hooks.tcl
stage_open floorplan $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Fix the lane cells near their pins
# The RTL gives each lane pin its own port cell. Repair leaves these cells and their nets as they
# are, and the long vertical nets (crossings and output stretches) keep to M5 and M6, where the
# estimate times them too.
source flow/lane_quad/lanes.tcl
set lane_groups [lane_groups]
if {[llength $lane_groups] != 4 * $lane_count} {
    error "lanes: found the cells of [llength $lane_groups] lane pins, expected [expr {4 * $lane_count}]"
}
place_lane_cells $lane_groups $lane_bands $lane_rows $lane_window

# Keep repair off the lane cells and their nets
set lane_cells {}
set lane_nets {}
foreach group $lane_groups {
    lassign $group pin north cells
    set pin_net [$pin getNet]
    lappend lane_nets [sta::find_net [$pin_net getName]]
    foreach inst $cells {
        lappend lane_cells [sta::find_instance [$inst getName]]
        set output [[$inst findITerm Y] getNet]
        if {[string match *.u_tap [$inst getName]] || $output eq $pin_net} continue
        lappend lane_nets [sta::find_net [$output getName]]
    }
}
# The capture branch's hold buffer behind each input's tap is kept as well: repair would take it
# out as a buffer that setup does not need, and the boundary captures then miss hold at the top
set taps 0
set delays 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *.u_path.g_input*.u_tap $name]} { incr taps }
    if {[string match *.u_path.g_input*.u_delay $name]} {
        lappend lane_cells [sta::find_instance $name]
        incr delays
    }
}
if {$taps == 0 || $delays != $taps} {
    error "lanes: found $delays capture hold buffers behind $taps input taps"
}
set_dont_touch [concat $lane_cells $lane_nets]

# Route the long lane nets first, on their layers and straight: each within 2 um of the span of
# its pins, since a detour over the SRAM columns costs a crossing several ps
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set long_nets [lane_long_nets $lane_groups]
foreach net $long_nets {
    set span [$net getTermBBox]
    set length [format %.1f [expr {double([$span dx] + [$span dy]) / $dbu + 2.0}]]
    hook_net_route [sta::find_net [$net getName]] $lane_long_layers $length
}
stage_log "kept [llength $lane_cells] lane cells ($delays capture hold buffers) and [llength $lane_nets] lane nets, [llength $long_nets] of them on $lane_long_layers"

# Put a buffer on every other port that switches, but for the clocks, whose trees start at their pins
buffer_ports -inputs -outputs
set clock_buffers {}
foreach port {core_clk wrck} {
    set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] ne ""} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend clock_buffers [$inst getName] }
    }
}
if {[llength $clock_buffers]} { remove_buffers $clock_buffers }

# Fix the reset synchronizers in the middle of the core, side by side in the row nearest its centre
set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_row ""
foreach row [$db_block getRows] {
    set box [$row getBBox]
    if {$middle_x < [$box xMin] || $middle_x >= [$box xMax]} continue
    if {$middle_row eq "" || abs([$box yMin] - $middle_y) < abs([[$middle_row getBBox] yMin] - $middle_y)} { set middle_row $row }
}
lassign [$middle_row getOrigin] row_x row_y
set site [$middle_row getSpacing]
set taken {}
foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED} && [[$inst getBBox] yMin] == $row_y} {
        lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set x [expr {$row_x + ($middle_x - $row_x) / $site * $site}]
set middle 0
foreach inst [$db_block getInsts] {
    if {![string match $middle_cells [$inst getName]]} continue
    set width [[$inst getMaster] getWidth]
    foreach span [lsort -integer -index 0 $taken] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set x [expr {$row_x + ([lindex $span 1] - $row_x + $site - 1) / $site * $site}] }
    }
    $inst setOrient [$middle_row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    incr middle
}
stage_log [format "fixed %d reset synchronizer flops at %.1f %.1f um" $middle [expr {double($middle_x) / $dbu}] [expr {double($row_y) / $dbu}]]

# Place for wire length and timing. Repair keeps the port buffers, which sign-off asks for at
# every port that switches.
hook_repair_settings $area_per_period
global_placement -timing_driven -routability_driven -density [expr {$target_utilization + 0.10}]

# Stitch the chains by location, with a lockup latch where the wrck and core_clk trees meet
scan_stitch $scan_chains {scan_in[%d]} {scan_out[%d]} DLLx1_ASAP7_75t_R

# Repair slew, load and fan-out, then setup on ideal clocks, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Repair setup again where legalizing moved repair's buffers out of the full lane rows
estimate_parasitics -placement
repair_timing -setup

# Buffer again every input that restructuring joined straight to logic
# Repair keeps the port buffers it sizes, but a rebuilt cone can take a port in on a gate of its
# own, and sign-off asks for a buffer at every port that switches.
set rejoined 0
foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk wrck}} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {![llength $loads]} continue
    incr rejoined
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -buffer_name "port_rejoin_$rejoined" \
        -net_name "port_rejoin_net_$rejoined"
}
stage_log "$rejoined inputs joined to logic buffered again"
detailed_placement
check_placement -verbose

# Report timing and the floorplan's figures, and check what CI holds the flow to
estimate_parasitics -placement
report_stage place
stage_save place

# Hold the placement to the floorplan, scan and constraint targets
source flow/common/checks.tcl
check_endpoints $build_dir/place.unconstrained.rpt
check_macros $sram_master [lmap {channel orientation} $sram_orientations { list u_channel_$channel.* $orientation }]
check_pin_access
check_supplies
check_utilization 53.0 59.0
check_keepouts $sram_halo
check_pin_sides $pin_rules
check_pin_twins [lindex [side_pins] 0]
check_layers M6
check_chains $scan_chains {scan_in[%d]} {scan_out[%d]}
check_finish place
