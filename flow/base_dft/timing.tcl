# base_dft timing of a saved stage in one mode

source flow/base_dft/setup.tcl
source flow/common/reports.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/common/checks.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
if {$stage ne "place"} { set ::clock_tree_built 1 }
stage_open $stage $::env(FLOW_SDC)
top_scenes
read_sdc $::env(FLOW_SDC)
if {$stage in {route final}} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set figures [concat [list stage $stage mode $mode] [scene_figures] [list \
    setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]]
foreach {key value} $figures { stage_log "$key $value" }
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/$stage.$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/$stage.$mode.hold.rpt
report_checks -path_delay max -group_path_count 50 -format end > $build_dir/$stage.$mode.setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end > $build_dir/$stage.$mode.hold_ends.rpt

# Split a mission lane at the partition's pins: the top's input cell and wires, the partition's
# arc, and the top's output cell and wires, in ps at SS with the derates
proc lane_shares {from to} {
    with_output_to_variable text {
        report_checks -scene ss -from [get_ports $from] -to [get_ports $to] -path_delay max -digits 2 -fields input_pins
    }
    set times {}
    foreach line [split $text \n] {
        if {[regexp {^\s+[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> time pin]} { lappend times $pin $time }
        regexp {([-0-9.]+)\s+slack} $line -> slack
    }
    set port_in [lindex $times 1]
    set quad_in ""
    set quad_out ""
    foreach {pin time} $times {
        if {[string match u_quad*/* $pin]} {
            if {$quad_in eq ""} { set quad_in $time } else { set quad_out $time }
        }
    }
    set port_out [lindex $times end]
    list $slack [expr {$quad_in - $port_in}] [expr {$quad_out - $quad_in}] [expr {$port_out - $quad_out}]
}

# Mission pass-through of one lane of each kind in channel 0, group 0, of u_quad0 and of u_quad2,
# in both directions. Place 0 is never shifted, place 5 can take its neighbour, and place 11 is
# the spare.
if {$mode eq "mission"} {
    set lanes {
        plain phy_rx 0 tsv_tx 0    plain tsv_rx 0 phy_tx 0
        shifted phy_rx 4 tsv_tx 5  shifted tsv_rx 6 phy_tx 5
        spare phy_rx 10 tsv_tx 11  spare tsv_rx 11 phy_tx 11
    }
    set channel [open $build_dir/$stage.lanes.rpt w]
    puts $channel [format "%-8s %-14s %-14s %8s %8s %10s %8s %8s" kind from to slack top_in partition top_out top]
    foreach base {0 768} {
        foreach {kind from_bus from_bit to_bus to_bit} $lanes {
            set from "$from_bus\[[expr {$base + $from_bit}]\]"
            set to "$to_bus\[[expr {$base + $to_bit}]\]"
            lassign [lane_shares $from $to] slack top_in partition top_out
            set line [format "%-8s %-14s %-14s %8.1f %8.1f %10.1f %8.1f %8.1f" $kind $from $to $slack $top_in $partition \
                $top_out [expr {$top_in + $top_out}]]
            puts $channel $line
            stage_log "lane $line"
        }
    }
    close $channel
    report_checks -scene ss -from [get_ports {tsv_rx[*] phy_rx[*]}] -to [get_ports {tsv_tx[*] phy_tx[*]}] \
        -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/$stage.lanes_worst.rpt
}

# Report the paths into the fuse array's strobes: the registers that launch them on core_clk, and
# the reset pins' paths, which reach them through the power-up synchronizer alone
if {$mode eq "mission"} {
    set strobes [get_pins {u_fuse_array/pgm_en u_fuse_array/rd_en}]
    set channel [open $build_dir/$stage.fuse_strobes.rpt w]
    foreach delay {max min} {
        with_output_to_variable text {
            report_checks -to $strobes -path_delay $delay -group_path_count 4 -endpoint_path_count 2 -digits 1
        }
        puts $channel $text
    }
    # Follow the synchronizers' clear arcs, which the timer leaves out by default, for this report alone
    set clear_arcs $sta_preset_clear_arcs_enabled
    set sta_preset_clear_arcs_enabled 1
    with_output_to_variable text {
        report_checks -from [get_ports {core_rst_n wrstn}] -to $strobes -path_delay max -group_path_count 4 \
            -endpoint_path_count 2 -digits 1
    }
    set sta_preset_clear_arcs_enabled $clear_arcs
    puts $channel $text
    close $channel
}

check_endpoints $build_dir/$stage.$mode.unconstrained.rpt
check_finish

# Keep the figures only when the checks pass, so that make runs a failed mode again
set channel [open $build_dir/$stage.$mode.figures w]
foreach {key value} $figures { puts $channel "$key $value" }
close $channel
