# base_dft floorplan

source flow/base_dft/setup.tcl
stage_log "reading $::env(FLOW_NETLIST)"
read_verilog $::env(FLOW_NETLIST)
link_design $block

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# The instances of a master, sorted by name
proc instances_of {master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    if {[llength $found] != $count} { error "floorplan: expected $count $master, found [llength $found]" }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Centre of an instance's pin in microns
proc pin_centre {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "floorplan: [$inst getName] has no pin $pin" }
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Distance from a coordinate to the nearest M4 or M5 track, both at 0.012 + k * 0.048 um, or to
# the nearest one above (toward 1) or below (toward -1) it
proc track_shift {value {toward 0}} {
    set steps [expr {($value - 0.012) / 0.048}]
    if {$toward > 0} {
        set steps [expr {ceil($steps - 1e-6)}]
    } elseif {$toward < 0} {
        set steps [expr {floor($steps + 1e-6)}]
    } else {
        set steps [expr {round($steps)}]
    }
    expr {0.012 + 0.048 * $steps - $value}
}

# Place a block at x y, then move it by less than a track so that its reference pin lies on the
# top's tracks: in x, toward east or west as given, for a pin on a vertical layer, and in y for
# one on a horizontal layer
proc place_block {inst x y orientation toward x_pin {y_pin ""}} {
    global dbu
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {$x_pin ne ""} {
        set x [expr {$x + [track_shift [lindex [pin_centre $inst $x_pin] 0] $toward]}]
    }
    if {$y_pin ne ""} {
        set y [expr {$y + [track_shift [lindex [pin_centre $inst $y_pin] 1]]}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    stage_log [format "%s (%s) at %.3f %.3f %s, %.3f x %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] $orientation [microns [$box getDX]] [microns [$box getDY]]]
}

# Rows by which a turned macro must move, up (1) or down (-1), until its pin edge clears the M6
# straps. Where an M6 strap pair runs along the pin edge, the via stacks that join the macro's M4
# supply to it stand beside the pins and leave some of them no room for a via.
proc m6_clear_rows {edge direction} {
    global core_margin m6_width m6_spacing m6_pitch m6_offset row_height
    set pair [expr {2 * $m6_width + $m6_spacing}]
    set margin 0.3
    for {set rows 0} {$rows < 20} {incr rows} {
        set phase [expr {fmod($edge + $direction * $rows * $row_height - $core_margin - $m6_offset, $m6_pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $m6_pitch}] }
        if {$phase > $pair + $margin && $phase < $m6_pitch - $margin} { return $rows }
    }
    error "floorplan: no row clears the M6 straps from the pin edge at $edge"
}

# Find the partitions and the spine's macros
set quads [instances_of $quad_master 4]
set fail_log [instances_of $fail_log_master 1]
set remap [instances_of $remap_master 1]
set fuse [instances_of $fuse_master 1]

# Size the die
# The spine is as wide as the fail-log SRAM turned 90 degrees, with its halo. The die is four
# partitions, four channels, the spine and the two end channels wide, and a partition and two
# strips high.
set quad_db [[lindex $quads 0] getMaster]
set quad_width [microns [$quad_db getWidth]]
set quad_height [microns [$quad_db getHeight]]
set fail_log_long [microns [[$fail_log getMaster] getHeight]]
set fail_log_short [microns [[$fail_log getMaster] getWidth]]
set sites [expr {int(ceil((4 * ($quad_width + $channel_width) + $fail_log_long + 2 * $macro_halo + 2 * $end_channel_width) / $site_width))}]
set rows [expr {int(round((2 * $strip_height + $quad_height - 2 * $core_margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set spine_width [expr {$core_width - 4 * ($quad_width + $channel_width) - 2 * $end_channel_width}]
stage_log [format "partition %.3f x %.3f um, spine %.3f um wide" $quad_width $quad_height $spine_width]
stage_log [format "die %.3f x %.3f um, %d rows of %d sites" $die_width $die_height $rows $sites]

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place the partitions
# West to east: u_quad0 and u_quad1 mirrored, the spine, u_quad2 and u_quad3, so that every
# partition's link edge faces the spine. A lane pin puts each one on the M5 tracks, moving it
# toward the spine, and a clock pin on the M4 tracks.
set quad_step [expr {$quad_width + $channel_width}]
set west_x [expr {$core_margin + $end_channel_width}]
set spine_x [expr {$west_x + 2 * $quad_step}]
set east_x [expr {$spine_x + $spine_width + $channel_width}]
set quad_places [list \
    [list [lindex $quads 0] $west_x MY 1] \
    [list [lindex $quads 1] [expr {$west_x + $quad_step}] MY 1] \
    [list [lindex $quads 2] $east_x R0 -1] \
    [list [lindex $quads 3] [expr {$east_x + $quad_step}] R0 -1]]
foreach place $quad_places {
    lassign $place inst x orientation toward
    place_block $inst $x $strip_height $orientation $toward {tsv_tx[0]} core_clk
}

# Place the spine's macros
# The fail log, turned 90 degrees, lies along the north edge with its pins facing south into
# the spine's logic. Its clock pin puts it on the M5 tracks and, by less than a track off the rows,
# on the M4 tracks too, where the router looks for the entries of a block's pins.
set spine_middle [expr {$spine_x + $spine_width / 2.0}]
set fail_log_y [expr {$die_height - $core_margin - $fail_log_short}]
set fail_log_y [expr {$fail_log_y - [m6_clear_rows $fail_log_y -1] * $row_height}]
place_block $fail_log [expr {$spine_middle - $fail_log_long / 2.0}] $fail_log_y R90 0 clk clk

# The fuse array (R0, pins west) and the remap SRAM (MY, pins east) stand upright back to back on
# the spine's south edge, each pin edge facing the spine's logic. Each pin edge lies midway
# between two M5 straps, because a strap or its vias beside the edge would block the M4 entries
# of the pins, and the gap between the two backs puts the far pin edge on the same step. The gap
# stays under two halos, so that no row is left in it. The bottom edge is on the M4 pitch, which
# puts every pin on a track.
set fuse_width [microns [[$fuse getMaster] getWidth]]
set remap_width [microns [[$remap getMaster] getWidth]]
set strap_step [expr {$m5_pitch / 2.0}]
set midway [expr {$core_margin + $m5_offset + $m5_pitch / 4.0}]
set south_group [expr {$strap_step * ceil(($fuse_width + $remap_width) / $strap_step)}]
if {$south_group - $fuse_width - $remap_width >= 2 * $macro_halo} {
    error "floorplan: the gap between the fuse array and the remap SRAM would hold rows"
}
set south_west [expr {$midway + $strap_step * round(($spine_middle - $south_group / 2.0 - $midway) / $strap_step)}]
set south_east [expr {$south_west + $south_group}]
set south_y [expr {0.048 * ceil($core_margin / 0.048)}]
place_block $fuse $south_west $south_y R0 0 "" clk
place_block $remap [expr {$south_east - $remap_width}] $south_y MY 0 "" clk

# Report the channels and strips
set boxes [lmap inst $quads { $inst getBBox }]
set channels [list \
    [microns [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]] \
    [microns [expr {[[lindex $boxes 3] xMin] - [[lindex $boxes 2] xMax]}]]]
set spine_span [microns [expr {[[lindex $boxes 2] xMin] - [[lindex $boxes 1] xMax]}]]
stage_log [format "channels %.3f and %.3f um, spine with its channels %.3f um" {*}$channels $spine_span]
stage_log [format "strips %.3f um south, %.3f um north" [microns [[lindex $boxes 0] yMin]] \
    [expr {$die_height - [microns [[lindex $boxes 0] yMax]]}]]

# Cut the rows under the blocks and their halo, and put taps in the rest
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Lane pins
# Each lane port lies on the die edge straight across from its partition pin: TSV lanes and
# repair north, PHY lanes south. Quad q carries bits 384q to 384q+383 of a lane bus and bits
# 4q to 4q+3 of a repair bus.
set lane_ports 0
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(tsv_rx|tsv_tx|phy_rx|phy_tx|tsv_rep_data|tsv_rep_valid)\[(\d+)\]$} $name -> bus bit]} continue
    set per_quad [expr {[string match tsv_rep_* $bus] ? 4 : 384}]
    set quad [lindex $quads [expr {$bit / $per_quad}]]
    set x [lindex [pin_centre $quad "$bus\[[expr {$bit % $per_quad}]\]"] 0]
    set y [expr {[string match tsv_* $bus] ? $die_height : 0}]
    place_pin -pin_name $name -layer $lane_layer -location [list $x $y] -force_to_die_boundary
    incr lane_ports
}
stage_log "placed $lane_ports lane pins"

# Scan outputs
# Chains 0 to 7 leave through u_quad0 at the west end of the die and chains 8 to 15 through
# u_quad3 at the east end, each at the height of the partition's own pin. The spine's two chains
# leave in the south strip, 16 at the west end and 17 at the east end.
set strip_y [expr {$strip_height / 2.0 + [track_shift [expr {$strip_height / 2.0}]]}]
foreach bterm [$db_block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    if {$chain < 8} {
        set x 0
        set y [lindex [pin_centre [lindex $quads 0] "scan_out\[$chain\]"] 1]
    } elseif {$chain < 16} {
        set x $die_width
        set y [lindex [pin_centre [lindex $quads 3] "scan_out\[[expr {$chain - 8}]\]"] 1]
    } else {
        set x [expr {$chain == 16 ? 0 : $die_width}]
        set y $strip_y
    }
    place_pin -pin_name [$bterm getName] -layer $side_layer -location [list $x $y] -force_to_die_boundary
}

# Spine pins
# The wrapper and test ports lie on the spine's south edge on both sides of the fuse array and
# the remap SRAM: clocks, resets, test controls and the west chains' inputs to the west, the
# 1500 serial port and the east chains' inputs to the east.
set west_pins {}
set east_pins {}
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(tsv_|phy_|scan_out)} $name] || $name in {VDD VSS}} continue
    if {[regexp {^scan_in\[(\d+)\]$} $name -> chain]} {
        if {$chain < 8 || $chain == 16} { lappend west_pins $name } else { lappend east_pins $name }
    } elseif {[string match wsp_* $name]} {
        lappend east_pins $name
    } elseif {$name in {core_clk wrck core_rst_n wrstn test_mode scan_en}} {
        lappend west_pins $name
    } else {
        error "floorplan: port $name has no place in this floorplan"
    }
}
set x [expr {$south_west - 2 * $macro_halo}]
foreach name [lsort -dictionary $west_pins] {
    place_pin -pin_name $name -layer $lane_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x - $pin_pitch}]
}
set x [expr {$south_east + 2 * $macro_halo}]
foreach name [lsort -dictionary $east_pins] {
    place_pin -pin_name $name -layer $lane_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
stage_log "placed [llength $west_pins] spine pins west and [llength $east_pins] east of the south macros"

# Power grid
source flow/base_dft/pdn.tcl

# Check the blocks, supplies, pin edges and layers
source flow/common/checks.tcl
check_macros $quad_master $macro_orientations
check_supplies
check_pin_sides {
    {tsv_* north M5}
    {phy_* south M5}
    {scan_out?[0-7]? west M4}
    {scan_out?16? west M4}
    {scan_out* east M4}
    {* south M5}
}
check_layers [lindex [split $signal_layers -] 1]
check_finish

stage_save floorplan
