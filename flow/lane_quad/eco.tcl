# lane_quad lane ECO

source flow/lane_quad/setup.tcl
source flow/common/reports.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/common/checks.tcl
source tools/layout_hooks.tcl
source flow/lane_quad/lanes.tcl
set ::clock_tree_built 1
# Open the stage under a named mode, so that the repair modes can stand beside it
set_mode layout
stage_open route $::env(FLOW_SDC)
flow_scenes
flow_modes $repair_modes
source $platform_dir/setRC.tcl
set rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules_file

# Worst slack at SS in the layout mode, in ps, of the paths through any of the pins to each lane
# output, by port name
proc lane_slacks {pins outputs} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -scenes ss -through $pins -to $outputs \
            -group_path_count [llength $outputs] -endpoint_path_count 1] {
        dict set slacks [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
    }
    return $slacks
}

# Speed up the slow capture branches
# The top bounds a lane input's held word into the boundary captures from the spine's mean wrck
# arrival, which the partition's wrck registers lead, so the top reads these ends about 54 ps
# below the partition's own bound (phy_rx[66]: +47.3 ps here and -6.2 ps at the top on the
# release layouts). A lane input under the margin here takes the fastest flavour of every free
# cell after its delay cell on the worst path. The flavours share one layout, so no wire moves.
# A swap that would leave hold at FF under the hold margin is taken back.
set capture_margin 60.0
set capture_hold_margin 10.0
proc fastest_flavour {master} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> function flavour]} { return "" }
    set faster [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
    expr {$faster eq "NULL" ? "" : [$faster getName]}
}
proc worst_hold_through {cell} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -through [get_pins -of_objects $cell -filter "direction == output"]] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}
set capture_swaps 0
set capture_reverts 0
foreach port [get_ports -quiet {phy_rx[*] tsv_rx[*]}] {
    set path [lindex [find_timing_paths -path_delay max -scenes ss -through $port -to [get_clocks wrck]] 0]
    if {$path eq "" || [sta::time_sta_ui [$path slack]] >= $capture_margin} continue
    set after_delay 0
    set seen {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0} continue
        set cell [$pin instance]
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || $inst in $seen} continue
        lappend seen $inst
        if {[string match *.u_delay [$inst getName]]} { set after_delay 1; continue }
        if {!$after_delay || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
        set master [[$inst getMaster] getName]
        set faster [fastest_flavour $master]
        if {$faster eq ""} continue
        set hold_before [worst_hold_through $cell]
        replace_cell $cell $faster
        if {[worst_hold_through $cell] < min($capture_hold_margin, $hold_before)} {
            replace_cell $cell $master
            incr capture_reverts
        } else {
            incr capture_swaps
        }
    }
}
stage_log "capture branches: $capture_swaps cells to the fastest flavour, $capture_reverts taken back for hold"

# Collect the lane gates that join a lane with its neighbour
set groups [lane_groups]
set gates {}
foreach group $groups {
    lassign $group pin north cells
    set roles [dict create]
    foreach inst $cells { dict set roles [lindex [split [$inst getName] .] end] $inst }
    if {![dict exists $roles u_neighbour]} continue
    lappend gates [list [$pin getName] [dict get $roles u_port] [dict get $roles u_join] \
        [dict get $roles u_own] [dict get $roles u_neighbour]]
}
set outputs [get_ports [lmap gate $gates { lindex $gate 0 }]]
set own_slacks [lane_slacks [get_pins -hierarchical *.u_own/A] $outputs]
set neighbour_slacks [lane_slacks [get_pins -hierarchical *.u_neighbour/A] $outputs]

# Choose the join pin of each lane
# The NOR3's pin A is the fastest and B the next. The netlist puts the neighbour's term on A,
# since its path is the later on most lanes. A join swaps its two terms where the path on B is
# the later by more than the 1.6 ps that the swap costs the path on A.
set join_pin_cost 1.6
set swaps {}
set lane_slack [dict create]
foreach gate $gates {
    lassign $gate name port join own neighbour
    set own_slack [dict get $own_slacks $name]
    set neighbour_slack [dict get $neighbour_slacks $name]
    set neighbour_on_a [expr {[[$join findITerm A] getNet] eq [[$neighbour findITerm Y] getNet]}]
    set on_a [expr {$neighbour_on_a ? $neighbour_slack : $own_slack}]
    set on_b [expr {$neighbour_on_a ? $own_slack : $neighbour_slack}]
    if {$on_a - $on_b > $join_pin_cost} {
        lappend swaps $join
        lassign [list [expr {$on_b + $join_pin_cost}] [expr {$on_a - $join_pin_cost}]] on_a on_b
    }
    if {$neighbour_on_a} {
        lassign [list $on_a $on_b] neighbour_slack own_slack
    } else {
        lassign [list $on_a $on_b] own_slack neighbour_slack
    }
    dict set lane_slack $name [list $own_slack $neighbour_slack]
}
stage_log "[llength $swaps] of [llength $gates] lane joins swap their terms"

# Choose the lane wires to clear
# The crossings and output stretches run beside other wires on M5 for most of their length, and
# coupling is over half their load. A lane that the layout tool reads under the margin keeps the
# next two M5 tracks on each side of its output stretch, and of the crossing of each path under
# it, free of other nets. A spacing rule on every lane net in the route stage left ten times the
# router's markers, so the tracks are cleared here for the lanes that need it. A net that is
# moved may land beside a lane that was not cleared, which the margin holds.
set clear_margin 3.0
set cleared {}
foreach gate $gates {
    lassign $gate name port join own neighbour
    lassign [dict get $lane_slack $name] own_slack neighbour_slack
    if {min($own_slack, $neighbour_slack) >= $clear_margin} continue
    lappend cleared [[$port findITerm Y] getNet]
    if {$own_slack < $clear_margin} { lappend cleared [[$own findITerm A] getNet] }
    if {$neighbour_slack < $clear_margin} { lappend cleared [[$neighbour findITerm A] getNet] }
}
set cleared [lsort -unique $cleared]
stage_log "[llength $cleared] lane nets to clear on M5"

# Boxes {layer xMin yMin xMax yMax} of a net's routed metal. A via is given on each of its two
# metal layers by its whole box.
set wire_shapes [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
proc wire_boxes {net} {
    global wire_shapes wire_shape
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return $boxes }
    $wire_shapes begin $wire
    while {[$wire_shapes next $wire_shape]} {
        set box [list [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]]
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            if {$via eq "NULL"} { set via [[$wire_shape getVia] getTechVia] }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { lappend boxes [list [$layer getName] {*}$box] }
        } else {
            lappend boxes [list [[$wire_shape getTechLayer] getName] {*}$box]
        }
    }
    return $boxes
}

# True where two boxes {xMin yMin xMax yMax} overlap, or come nearer than gap
proc boxes_meet {a b gap} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

# Boxes of a column index {column {boxes}} that a box could meet, by 1 um columns
proc column_boxes {columns box} {
    global dbu
    lassign $box x0 y0 x1 y1
    set found {}
    for {set column [expr {$x0 / $dbu - 1}]} {$column <= $x1 / $dbu + 1} {incr column} {
        if {[dict exists $columns $column]} { lappend found {*}[dict get $columns $column] }
    }
    return $found
}

# Index boxes {xMin yMin xMax yMax} by their 1 um column
proc column_index {boxes} {
    global dbu
    set columns [dict create]
    foreach box $boxes { dict lappend columns [expr {[lindex $box 0] / $dbu}] $box }
    return $columns
}

# Rows {yMin yMax} that the lane gates of each edge take, where their own pins need the tracks
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_rows [dict create]
foreach group $groups {
    lassign $group pin north cells
    # An input's group holds its port cell and tap alone
    if {[llength $cells] < 3} continue
    foreach inst $cells {
        set box [$inst getBBox]
        if {![dict exists $gate_rows $north]} { dict set gate_rows $north [list [$box yMin] [$box yMax]] }
        lassign [dict get $gate_rows $north] low high
        dict set gate_rows $north [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    }
}
stage_log "lane gate rows [dict values $gate_rows]"

# Span {xMin xMax} between the outer edges of the SRAM columns, widened by 12 um on each side.
# The widening takes in the crossings beside the outer columns' pin edges (x = 26 to 38 um and
# 183 to 195 um), where the worst lanes sat. Further out the lane gate rows also hold the side
# pins' buffers and the SRAM nets, and give the nets that cross them no room to be routed anew:
# clearing to the die edges left 43 router markers in the gate rows at x = 0 to 20 um and 200 to
# 220 um, and a 20 um widening routed clean but moved nets onto other lanes (-1.6 ps), so the
# lanes there keep their neighbours.
set outer_reach [expr {12 * $dbu}]
set die [$db_block getDieArea]
set inner_left [$die xMax]
set inner_right [$die xMin]
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inner_left [expr {min($inner_left, [[$inst getBBox] xMin])}]
    set inner_right [expr {max($inner_right, [[$inst getBBox] xMax])}]
}
set inner_left [expr {max([$die xMin], $inner_left - $outer_reach)}]
set inner_right [expr {min([$die xMax], $inner_right + $outer_reach)}]
stage_log "cleared span [expr {double($inner_left) / $dbu}] to [expr {double($inner_right) / $dbu}] um"

# Reserve the two tracks beside each vertical M5 run of the cleared nets within that span, short of
# its ends by a micron, where the router turns into the pins, and of the lane gate rows by 3 um,
# where the moved nets that cross those rows turn back to their tracks
set m5 [[ord::get_db_tech] findLayer M5]
set pitch [$m5 getPitch]
set width [$m5 getWidth]
set end_gap $dbu
set gate_gap [expr {3 * $dbu}]
set reserved {}
foreach net $cleared {
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne "M5" || $x0 < $inner_left || $x1 > $inner_right} continue
        # Cut the run at the gate rows
        set pieces [list [list [expr {$y0 + $end_gap}] [expr {$y1 - $end_gap}]]]
        foreach rows [dict values $gate_rows] {
            lassign $rows low high
            set cut {}
            foreach piece $pieces {
                lassign $piece bottom top
                if {$bottom < $low - $gate_gap} { lappend cut [list $bottom [expr {min($top, $low - $gate_gap)}]] }
                if {$top > $high + $gate_gap} { lappend cut [list [expr {max($bottom, $high + $gate_gap)}] $top] }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lassign $piece bottom top
            if {$top - $bottom < $dbu} continue
            foreach side {-2 -1 1 2} {
                set centre [expr {($x0 + $x1) / 2 + $side * $pitch}]
                lappend reserved [list [expr {$centre - $width / 2}] $bottom [expr {$centre + $width / 2}] $top]
            }
        }
    }
}

# Keep the lane wires and the clock wires where they are
set lane_nets [lane_long_nets $groups]
set kept_nets $lane_nets
foreach net [$db_block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend kept_nets $net }
}

# Give up the reserved runs that a kept net holds
set kept_boxes {}
foreach net $kept_nets {
    foreach box [wire_boxes $net] {
        if {[lindex $box 0] eq "M5"} { lappend kept_boxes [lrange $box 1 end] }
    }
}
set kept [column_index $kept_boxes]
set free {}
foreach box $reserved {
    set taken 0
    foreach other [column_boxes $kept $box] {
        if {[boxes_meet $box $other $width]} { set taken 1; break }
    }
    if {!$taken} { lappend free $box }
}
set reserved $free

# Find the other nets with metal on the reserved tracks
set columns [column_index $reserved]
set moved {}
foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set bounds [$wire getBBox]
    if {![llength [column_boxes $columns [list [$bounds xMin] 0 [$bounds xMax] 0]]]} continue
    set hit 0
    foreach box [wire_boxes $net] {
        if {[lindex $box 0] ne "M5"} continue
        foreach spot [column_boxes $columns [lrange $box 1 end]] {
            if {[boxes_meet [lrange $box 1 end] $spot [expr {$width - 1}]]} { set hit 1; break }
        }
        if {$hit} break
    }
    if {$hit} { lappend moved $net }
}
stage_log "[llength $reserved] M5 runs reserved beside the cleared lane nets, [llength $moved] nets to route off them"

# Nets of a router report, but for the supplies, the clocks and the long lane nets
proc marker_nets {report lane_nets} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net in $lane_nets} continue
        lappend nets $net
    }
    lsort -unique $nets
}

# Moved nets of which a pin's slew at SS or FF, on extracted wires, is over the ceiling in ps. The
# lane nets stay out, since the ECO keeps their wires.
proc slow_nets {nets ceiling lane_nets rules_file} {
    extract_parasitics -for_timing -ext_model_file $rules_file
    set slow {}
    foreach net $nets {
        if {$net in $lane_nets || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [get_property $pin slew_max] > $ceiling} {
                lappend slow $net
                break
            }
        }
    }
    return $slow
}

# A moved net's new route may be so much longer that a pin's slew goes over the limit. Such a net is
# routed once more with the reserved tracks open, where it finds its shorter path back. The limit
# is the kit Liberty's max_transition of 320 ps, and the 20 ps margin covers the difference between
# this session's extraction and sign-off's on such a net: without this step the one net over the
# limit (a scan input's net from a slew buffer, 158 um of wire before the ECO and 195 um after)
# read 345 ps here and 336 ps at sign-off.
set slew_ceiling 300.0

# Route again only where a join or a track changes
if {[llength $swaps] || [llength $moved]} {
    # Edit the joins, block the reserved tracks and take up the moved wires between the ends of an
    # incremental route
    global_route -start_incremental
    set touched $moved
    set join_nets {}
    foreach join $swaps {
        set pin_a [$join findITerm A]
        set pin_b [$join findITerm B]
        set net_a [$pin_a getNet]
        set net_b [$pin_b getNet]
        # Free the kept lane cell and nets for the swap, and keep them again after it
        foreach object [list $join $net_a $net_b] { $object setDoNotTouch 0 }
        $pin_a disconnect
        $pin_b disconnect
        $pin_a connect $net_b
        $pin_b connect $net_a
        foreach object [list $join $net_a $net_b] { $object setDoNotTouch 1 }
        lappend touched $net_a $net_b
        lappend join_nets [$net_a getName] [$net_b getName]
    }
    set blockages {}
    foreach box $reserved {
        set blockage [odb::dbObstruction_create $db_block $m5 {*}$box]
        $blockage setExceptPGNetsObstruction
        lappend blockages $blockage
    }
    foreach net [lsort -unique $touched] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental

    # Route the touched nets in detail, the joins first, then open the reserved tracks again
    set route_options [concat -output_drc $build_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1 \
        [hook_route_first $join_nets]]
    detailed_route {*}$route_options
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

    # Mend what markers are left, where the open tracks give room, and route once more if any stay
    hook_route_check $build_dir/eco.drc.rpt
    if {[drc_markers $build_dir/eco.drc.rpt] > 0} {
        hook_route_mend
        hook_route_check $build_dir/eco.drc.rpt
    }
    if {[drc_markers $build_dir/eco.drc.rpt] > 0} {
        detailed_route {*}$route_options
        hook_route_check $build_dir/eco.drc.rpt
    }

    # Route the nets of the markers left anew, the lane gates' own nets among them, in three rounds
    # at most. Near the die's east and west edges the lane gate rows leave the nets that cross them
    # little room, and the last round also takes the lane wires that end there.
    foreach round {1 2 3} {
        if {[drc_markers $build_dir/eco.drc.rpt] == 0} break
        set rerouted [marker_nets $build_dir/eco.drc.rpt [expr {$round < 3 ? $lane_nets : {}}]]
        stage_log "routing [llength $rerouted] nets of the markers left anew"
        global_route -start_incremental
        foreach net $rerouted {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route {*}$route_options
        hook_route_check $build_dir/eco.drc.rpt
    }

    # Route the moved nets over the slew ceiling once more, and mend the markers of that route
    set slow [slow_nets [lsort -unique $touched] $slew_ceiling $lane_nets $rules_file]
    stage_log "[llength $slow] moved nets over $slew_ceiling ps of slew: [lmap net $slow { $net getName }]"
    if {[llength $slow]} {
        global_route -start_incremental
        foreach net $slow { odb::dbWire_destroy [$net getWire] }
        global_route -end_incremental
        detailed_route {*}$route_options
        hook_route_check $build_dir/eco.drc.rpt
        if {[drc_markers $build_dir/eco.drc.rpt] > 0} {
            hook_route_mend
            hook_route_check $build_dir/eco.drc.rpt
        }
        if {[drc_markers $build_dir/eco.drc.rpt] > 0} {
            detailed_route {*}$route_options
            hook_route_check $build_dir/eco.drc.rpt
        }
        set slow [slow_nets $slow $slew_ceiling $lane_nets $rules_file]
        stage_log "[llength $slow] of them still over $slew_ceiling ps after routing them again"
    }
} else {
    stage_log "eco: no join to swap and no track to clear"
    hook_route_check $build_dir/eco.drc.rpt
}
set markers [drc_markers $build_dir/eco.drc.rpt]
set faults [hook_wiring_faults]
set antennas [check_antennas -report_file $build_dir/eco.antenna.rpt]
stage_log "eco: $markers router markers, $faults wiring faults, $antennas antenna violations"

# Save before extraction, which drops the router's patches, then report on extracted wires
stage_save eco
extract_parasitics -for_timing -ext_model_file $rules_file
report_stage eco
stage_add_figures eco [concat [scene_figures] [clock_figures] [cell_figures] \
    [list router_markers $markers wiring_faults $faults antenna_violations $antennas]]

# Fail the stage on any marker, wiring fault or antenna violation left
check_result router_markers [expr {$markers == 0}] "$markers markers left"
check_result wiring [expr {$faults == 0}] "$faults opens, dead ends or rings"
check_result antennas [expr {$antennas == 0}] "$antennas antenna violations"
set slew_violations [sta::max_slew_violation_count]
check_result slew_limits [expr {$slew_violations == 0}] "$slew_violations pins over the Liberty's slew limit at SS or FF"
check_finish eco
