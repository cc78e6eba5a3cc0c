# base_dft early static IR

source flow/base_dft/setup.tcl
read_db $build_dir/floorplan.odb
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Give M8 and M9 the sheet resistance of M7
# The platform states none for them. Sign-off's IR check takes 0.401 ohm a square, as for M7, and
# so does this run, so that both solve the same grid. The extraction rules' 8.4e-3 ohm/um at the
# minimum width is a thousand times lower and hid most of the mesh's drop.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance 0.401
}

# Power at the power-virus workload, in watts
# A partition takes the power of its cells from its own sign-off run's report.json (QUAD_REPORT,
# by default sign-off's usual folder) where there is one, else the estimate of 26 mW. Its four
# 256x128 SRAMs are counted at 2.4 mW each, on top of the cells in the first case and taken to be
# inside them in the second.
set quad_power 26.0e-3
set bitmap_power 2.4e-3
set quad_report [expr {[info exists ::env(QUAD_REPORT)] ? $::env(QUAD_REPORT) : "build/signoff/lane_quad/report.json"}]
if {[file exists $quad_report]} {
    # Take the report's own figures, which are plain numbers, and not the checks' tables
    set channel [open $quad_report]
    set text [read $channel]
    close $channel
    foreach name {power_mw macro_power_mw} {
        if {![regexp "\"$name\": (\[-0-9.eE+\]+)\[,\}\]" $text -> figure($name)]} {
            error "ir: $quad_report gives no $name"
        }
    }
    set quad_power [expr {1e-3 * ($figure(power_mw) - $figure(macro_power_mw))}]
    set quad_run_power [expr {1e-3 * $figure(power_mw)}]
    stage_log [format "partition: %.2f mW of cells from %s" [expr {$quad_power * 1e3}] $quad_report]
}
set fail_log_power 2.0e-3
set remap_power 1.2e-3
# A lane port cell is an INVx4 into 4 fF that switches in half the cycles at 1.125 GHz: 0.81 uW
# at SS from the Liberty, taken as 1.0 uW with its wire.
set port_cell_power 1.0e-6
# The spine's logic is given the partition's mean power per instance, 26 mW over 25,000, for
# each cell of the synthesized netlist.
set spine_cell_power [expr {26.0e-3 / 25000}]

# Find the partitions and count the spine's cells
set quads {}
set spine_cells 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $quad_master} {
        lappend quads $inst
    } elseif {![$master isBlock] && [$master getType] eq "CORE"} {
        incr spine_cells
    }
}
set quads [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $quads]
set spine_west [[[lindex $quads 1] getBBox] xMax]
set spine_east [[[lindex $quads 2] getBBox] xMin]
set quad_top [[[lindex $quads 0] getBBox] yMax]
set quad_bottom [[[lindex $quads 0] getBBox] yMin]

# Load carriers
# The spine's cells are not placed yet, so their current is carried by decap cells spread
# evenly over the rows of the spine and its two channels. Each lane port cell is stood for by
# a decap cell at its port's x, in the middle row of its strip. The carriers exist only in this
# run.
set carrier [[ord::get_db] findMaster DECAPx1_ASAP7_75t_R]
set carrier_width [$carrier getWidth]
set carrier_step [expr {round(4.32 * $dbu)}]
set spine_carriers {}
proc add_carrier {name row x} {
    global db_block carrier
    set inst [odb::dbInst_create $db_block $carrier $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    return $inst
}
foreach row [$db_block getRows] {
    set box [$row getBBox]
    set west [expr {max([$box xMin], $spine_west)}]
    set east [expr {min([$box xMax], $spine_east) - $carrier_width}]
    for {set x $west} {$x <= $east} {incr x $carrier_step} {
        lappend spine_carriers [add_carrier "spine_load_[llength $spine_carriers]" $row $x]
    }
}

# Find the middle row of each strip
set die [$db_block getDieArea]
set strip_rows {}
foreach y [list [expr {($quad_top + [$die yMax]) / 2}] [expr {([$die yMin] + $quad_bottom) / 2}]] {
    foreach row [$db_block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]} {
            lappend strip_rows $row
            break
        }
    }
}
if {[llength $strip_rows] != 2} { error "ir: no rows found in the strips" }
lassign $strip_rows north_row south_row

set port_carriers {}
set site_step [expr {round($site_width * $dbu)}]
foreach bterm [$db_block getBTerms] {
    if {![regexp {^(tsv|phy)_} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax] - $carrier_width) / 2}]
    set x [expr {$site_step * ($x / $site_step)}]
    set row [expr {[string match tsv_* [$bterm getName]] ? $north_row : $south_row}]
    lappend port_carriers [add_carrier "port_load_[llength $port_carriers]" $row $x]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Set the estimated powers
set spine_power [expr {$spine_cells * $spine_cell_power}]
foreach inst $spine_carriers {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$spine_power / [llength $spine_carriers]}]
}
foreach inst $port_carriers {
    set_pdnsim_inst_power -inst [$inst getName] -power $port_cell_power
}
foreach {master power} [list $fail_log_master $fail_log_power $remap_master $remap_power] {
    foreach inst [$db_block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { set_pdnsim_inst_power -inst [$inst getName] -power $power }
    }
}
set top_power [expr {$spine_power + [llength $port_carriers] * $port_cell_power + $fail_log_power + $remap_power}]
stage_log [format "spine: %d cells, %.2f mW on %d carriers" $spine_cells [expr {$spine_power * 1e3}] [llength $spine_carriers]]
stage_log [format "lane port cells: %d, %.2f mW" [llength $port_carriers] [expr {[llength $port_carriers] * $port_cell_power * 1e3}]]

# Take the supply pins off the M9 straps, which stay as plain wires
# The solver feeds a net at every pin it has as well as at the bump sources, and the M9 straps
# are the design's supply pins over their whole length.
foreach net {VDD VSS} {
    foreach bterm [[$db_block findNet $net] getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Analyse both rails in each case
# The worst node is psm's own figure. The voltage file names the instance that sees the worst
# supply, and the partition whose supply pins see the worst.
set quad_names [lmap inst $quads { $inst getName }]
set report [open $build_dir/ir_early.rpt w]
puts $report "# base_dft early static IR from estimated currents, fed at the bump sources, supply $supply_volts V"
puts $report "# drop_pct is the worst node against the supply, at_1.25x the same at 1.25 times the power"
puts $report [format "%-15s %-4s %8s %7s %8s %9s  %-34s %s" case rail power_mW drop_mV drop_pct at_1.25x \
    "worst instance, x y um, mV" "worst partition, mV"]
# With the partition's own run, a third case takes its whole power as that run counts it, which
# is what sign-off's analysis of the top draws.
set cases [list bitmaps_added [expr {$quad_power + 4 * $bitmap_power}] bitmaps_inside $quad_power]
if {[info exists quad_run_power]} { lappend cases own_run $quad_run_power }
foreach {case partition_power} $cases {
    foreach inst $quads {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    }
    set total [expr {4 * $partition_power + $top_power}]
    stage_log [format "%s: partitions %.1f mW each, total %.1f mW" $case [expr {$partition_power * 1e3}] [expr {$total * 1e3}]]
    foreach net {VDD VSS} {
        set voltages $build_dir/ir_early_${case}_$net.csv
        with_output_to_variable text {
            analyze_power_grid -net $net -vsrc $build_dir/$net.vsrc -voltage_file $voltages
        }
        puts $text
        if {![regexp {Worstcase IR drop: *([-0-9.e+]+)} $text -> drop]} { error "ir: no worst drop for $net" }

        set channel [open $voltages]
        gets $channel
        set worst {"" 0 0 -1}
        set worst_quad {"" -1}
        while {[gets $channel line] >= 0} {
            lassign [split $line ,] name terminal layer x y volts
            set seen [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
            if {$seen > [lindex $worst 3]} { set worst [list $name $x $y $seen] }
            if {$name in $quad_names && $seen > [lindex $worst_quad 1]} { set worst_quad [list $name $seen] }
        }
        close $channel
        set percent [expr {100.0 * $drop / $supply_volts}]
        lassign $worst name x y seen
        puts $report [format "%-15s %-4s %8.1f %7.2f %8.2f %9.2f  %-34s %s %.2f" $case $net [expr {$total * 1e3}] \
            [expr {$drop * 1e3}] $percent [expr {1.25 * $percent}] [format "%s %.1f %.1f %.2f" $name $x $y [expr {$seen * 1e3}]] \
            [lindex $worst_quad 0] [expr {[lindex $worst_quad 1] * 1e3}]]
    }
}
close $report
