# lane_quad floorplan

source flow/lane_quad/setup.tcl
source flow/common/scan.tcl
stage_open_netlist $::env(FLOW_NETLIST) $block $::env(FLOW_SDC)

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the SRAMs and measure the cells, counting each flop as the scan flop it becomes
set srams {}
set cell_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName] $scan_exclude]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} { error "floorplan: expected four $sram_master instances, found [llength $srams]" }
set sram_master_db [[lindex $srams 0] getMaster]
set sram_long [expr {[$sram_master_db getHeight] / double($dbu)}]
set sram_short [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_area [expr {4 * $sram_long * $sram_short}]

# Take the core of the outline at RTL freeze, and check that the cells, one tap every 25 um of
# each row and the repair allowance still fit it within the placement check's band
# The DRAM stack fixes the die, so the outline that the target utilization gave at the freeze
# stands, and what the design has gained since raises the utilization instead.
set rows $frozen_rows
set sites $frozen_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set placed_area [expr {$cell_area * (1.0 + $buffer_allowance) * 1.01}]
set estimate [expr {$placed_area / ($core_width * $core_height - $sram_area)}]
stage_log [format "cells %.0f um2, placed estimate %.0f um2, SRAMs %.0f um2" $cell_area $placed_area $sram_area]
stage_log [format "core %.3f x %.3f um, %d rows of %d sites, estimated utilization %.1f%%" \
    $core_width $core_height $rows $sites [expr {100.0 * $estimate}]]
if {$estimate > $utilization_ceiling} {
    error "floorplan: the cells need [format %.1f%% [expr {100.0 * $estimate}]] of the frozen core, over [format %.0f%% [expr {100.0 * $utilization_ceiling}]]"
}

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site $site
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Place the SRAMs upright in two back-to-back pairs, one between channels 0 and 1 and one between
# channels 2 and 3, each with its pin edge toward its own channel's lanes. Every pin edge lies
# midway between two M5 straps, since a strap or its vias beside the edge block the M4 entries
# of the pins. The gap inside a pair sets its far pin edge on the same step. The y position keeps
# the pins on M4 tracks.
proc snap {value step {offset 0.0}} {
    format %.3f [expr {$offset + $step * round(($value - $offset) / $step)}]
}
if {$core_height < $sram_long + 2 * $row_height} {
    error "floorplan: a core of [format %.3f $core_height] um is too low for the upright $sram_master ($sram_long um)"
}
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set strap_step [expr {$strap_pitch / 2.0}]
set pair_steps [expr {int(ceil((2 * $sram_short + 1.0) / $strap_step))}]
set pair_span [expr {$pair_steps * $strap_step}]
set lane_width [expr {($core_width - 2 * $pair_span - 4 * $sram_escape) / 4.0}]
set pair_west [expr {$core_left + $strap_step * round(($lane_width + $sram_escape) / $strap_step)}]
set pair_east [expr {$core_left + $strap_step * round(($core_width - $lane_width - $sram_escape - $pair_span) / $strap_step)}]
set sram_y [snap [expr {$core_margin + ($core_height - $sram_long) / 2.0}] 0.048]
set sram_x [dict create \
    0 $pair_west 1 [expr {$pair_west + $pair_span - $sram_short}] \
    2 $pair_east 3 [expr {$pair_east + $pair_span - $sram_short}]]
foreach inst $srams {
    if {![regexp {u_channel_(\d+)\.} [$inst getName] -> channel]} { error "floorplan: [$inst getName] belongs to no channel" }
    set x [snap [dict get $sram_x $channel] 0.001]
    set orientation [dict get $sram_orientations $channel]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($sram_y * $dbu)}]
    $inst setPlacementStatus FIRM
    stage_log [format "%s at %.3f %.3f %s" [$inst getName] $x $sram_y $orientation]
}

# Lane span of each channel, from the core edge or the middle to the escape of its SRAM's pins
set middle [expr {($pair_west + $pair_span + $pair_east) / 2.0}]
set lane_spans [list \
    [list $core_left [expr {$pair_west - $sram_escape}]] \
    [list [expr {$pair_west + $pair_span + $sram_escape}] $middle] \
    [list $middle [expr {$pair_east - $sram_escape}]] \
    [list [expr {$pair_east + $pair_span + $sram_escape}] $core_right]]
foreach span $lane_spans channel {0 1 2 3} {
    stage_log [format "channel %d lanes from %.3f to %.3f um" $channel {*}$span]
}

# Cut the rows under the SRAMs and their halo, and put taps in the rest
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Power grid, ahead of the lane pins, which keep off its straps
source flow/lane_quad/pdn.tcl

# Lane pins
# Each channel's pins share the free M5 tracks of its lane span evenly: per lane the write
# direction (phy_rx to tsv_tx) and then the read direction (tsv_rx to phy_tx), each at the same x
# on both edges, so every pass-through runs straight across. The channel's two repair pins take
# the middle, between lanes 47 and 48. A track is free when an M5 wire on it keeps its spacing to
# every strap.
set m5 [[ord::get_db_tech] findLayer $lane_layer]
set strap_clearance [expr {round(0.084 * $dbu)}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$db_block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} { lappend straps [list [$box xMin] [$box xMax]] }
        }
    }
}
set tracks [[$db_block findTrackGrid $m5] getGridX]
set edge_margin [expr {round(0.3 * $dbu)}]
proc lane_pin {name x y} {
    global lane_layer die_height dbu
    # Each pin reaches in 84 nm from the die edge
    set y [format %.3f [expr {$y > 0 ? $die_height - 0.042 : 0.042}]]
    place_pin -pin_name $name -layer $lane_layer -location [list [format %.3f [expr {double($x) / $dbu}]] $y]
}
set lanes_per_channel [expr {$lane_count / 4}]
foreach span $lane_spans channel {0 1 2 3} {
    lassign $span west east
    set free {}
    foreach x $tracks {
        if {$x < round($west * $dbu) + $edge_margin || $x > round($east * $dbu) - $edge_margin} continue
        set clear 1
        foreach strap $straps {
            if {$x > [lindex $strap 0] - $strap_clearance && $x < [lindex $strap 1] + $strap_clearance} { set clear 0; break }
        }
        if {$clear} { lappend free $x }
    }
    set slots [expr {2 * $lanes_per_channel + 2}]
    if {[llength $free] < 2 * $slots} { error "floorplan: channel $channel has [llength $free] free M5 tracks for $slots pins" }
    set names {}
    for {set place 0} {$place < $lanes_per_channel} {incr place} {
        set lane [expr {$channel * $lanes_per_channel + $place}]
        if {$place == $lanes_per_channel / 2} {
            lappend names "tsv_rep_data\[$channel\]" "tsv_rep_valid\[$channel\]"
        }
        lappend names [list "tsv_tx\[$lane\]" "phy_rx\[$lane\]"] [list "tsv_rx\[$lane\]" "phy_tx\[$lane\]"]
    }
    set slot 0
    foreach pins $names {
        set x [lindex $free [expr {int(($slot + 0.5) * [llength $free] / $slots)}]]
        lassign $pins north south
        lane_pin $north $x $die_height
        if {$south ne ""} { lane_pin $south $x 0 }
        incr slot
    }
    stage_log [format "channel %d: %d pins on %d free M5 tracks" $channel $slots [llength $free]]
}

# Side pins
# The clocks and resets take the south-west corner, and the pairs of the west and east edges
# share the rest of the height evenly.
lassign [side_pins] pairs west_only
set y 0.6
foreach name $corner_pins {
    place_pin -pin_name $name -layer $side_layer -location [list 0.042 [snap $y 0.048 0.012]]
    set y [expr {$y + 0.96}]
}
set side_bottom [expr {$y + 1.0}]
set slots [expr {[llength $pairs] + [llength $west_only]}]
set side_pitch [expr {($core_margin + $core_height - 1.0 - $side_bottom) / $slots}]
set slot 0
foreach name $west_only {
    place_pin -pin_name $name -layer $side_layer -location [list 0.042 [snap [expr {$side_bottom + $slot * $side_pitch}] 0.048 0.012]]
    incr slot
}
foreach pair $pairs {
    lassign $pair west east
    if {[llength [get_ports -quiet $east]] != 1} { error "floorplan: $west has no twin $east" }
    set here [snap [expr {$side_bottom + $slot * $side_pitch}] 0.048 0.012]
    place_pin -pin_name $west -layer $side_layer -location [list 0.042 $here]
    place_pin -pin_name $east -layer $side_layer -location [list [format %.3f [expr {$die_width - 0.042}]] $here]
    incr slot
}

# Swap the flops for scan flops, now that the floorplan is fixed
scan_swap $scan_enable_port $scan_exclude

stage_save floorplan
