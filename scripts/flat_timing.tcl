# Flat timing of the block in one mode at SS and FF, or at the one corner of the session

source scripts/linked_design.tcl
set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set failures {}

# Hold the lane-mode registers inside the partitions as the partition's own constraints hold them
# in this mode. The top's constraints cannot name them, and without this the mission and
# lanetest runs would time the same paths.
if {$mode in {mission lanetest}} {
    set lane_mode_pins [get_pins -quiet u_quad*/*.lane_mode_q*/QN]
    if {![llength $lane_mode_pins]} { error "checks: no lane-mode register found in the partitions" }
    set_case_analysis [expr {$mode eq "mission" ? 1 : 0}] $lane_mode_pins
    puts "checks: [llength $lane_mode_pins] lane-mode registers held [expr {$mode eq "mission" ? "off" : "on"}] in the partitions"
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

# Report the worst and total negative slack of each scene
set figures [list mode $mode]
foreach scene $::check_scenes {
    set handle [sta::find_scene $scene]
    foreach {side check} {max setup min hold} {
        set worst [ps [sta::worst_slack_scene $handle $side]]
        set total [ps [sta::total_negative_slack_scene_cmd $handle $side]]
        lappend figures ${scene}_${check}_wns_ps $worst ${scene}_${check}_tns_ps $total
        set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
        if {$worst < 0} { lappend failures "$check at $scene" }
        puts [format "checks: timing %-8s %-2s %-5s WNS %9.1f ps  TNS %12.1f ps  %s" $mode $scene $check $worst $total $verdict]
    }
}
foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/$mode.$check.rpt
    report_checks -path_delay $side -group_path_count 100 -format end > $out_dir/$mode.${check}_ends.rpt
}

# Slack of the worst path that matches, setup at SS and hold at FF, with its ends, each empty
# where the session lacks its corner
proc path_slacks {args} {
    set found {}
    foreach {scene side} {ss max ff min} {
        if {$scene ni $::check_scenes} {
            lappend found - - -
            continue
        }
        set path [lindex [find_timing_paths {*}$args -path_delay $side -scenes $scene -sort_by_slack] 0]
        if {$path eq ""} {
            lappend found "" "" ""
        } else {
            lappend found [format %.1f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
        }
    }
    return $found
}

# Time one mission lane of each kind, port to port, in channel 0 group 0 of u_quad0 (mirrored)
# and of u_quad2. Place 0 is never shifted, place 5 takes its neighbour, and place 11 is the spare.
if {$mode eq "mission"} {
    set lanes {
        plain phy_rx 0 tsv_tx 0    plain tsv_rx 0 phy_tx 0
        shifted phy_rx 4 tsv_tx 5  shifted tsv_rx 6 phy_tx 5
        spare phy_rx 10 tsv_tx 11  spare tsv_rx 11 phy_tx 11
    }
    set channel [open $out_dir/lanes.rpt w]
    puts $channel [format "%-8s %-13s %-13s %9s %9s" kind from to setup_ss hold_ff]
    foreach base {0 768} {
        foreach {kind from_bus from_bit to_bus to_bit} $lanes {
            set from "$from_bus\[[expr {$base + $from_bit}]\]"
            set to "$to_bus\[[expr {$base + $to_bit}]\]"
            lassign [path_slacks -from [get_ports $from] -to [get_ports $to]] setup - - hold
            if {$setup eq "" || $hold eq ""} {
                lappend failures "lane $from to $to has no path"
                puts "checks: timing lane $kind $from to $to: FAIL no path"
                continue
            }
            set line [format "%-8s %-13s %-13s %9s %9s" $kind $from $to $setup $hold]
            puts $channel $line
            set missed [expr {($setup ne "-" && $setup < 0) || ($hold ne "-" && $hold < 0)}]
            puts "checks: timing lane $line[expr {$missed ? "  FAIL" : ""}]"
            if {$missed} { lappend failures "lane $from to $to" }
        }
    }
    close $channel
}

# Time the link hops between the spine and the partitions, and between the partitions, through
# the spine-side pins of each partition in both directions
if {$mode ne "shift"} {
    set channel [open $out_dir/$mode.link.rpt w]
    foreach quad $quads {
        foreach direction {input output} {
            set pins [get_pins -filter "direction == $direction" $quad/lnk_up_*]
            if {![llength $pins]} { error "checks: $quad has no lnk_up_ $direction pins" }
            lassign [path_slacks -through $pins] setup setup_from setup_to hold hold_from hold_to
            set hop [expr {$direction eq "input" ? "into $quad" : "out of $quad"}]
            if {$setup eq "" || $hold eq ""} {
                lappend failures "link $hop has no path"
                puts "checks: timing link $hop: FAIL no path"
                continue
            }
            foreach {check scene slack from to} [list setup ss $setup $setup_from $setup_to hold ff $hold $hold_from $hold_to] {
                if {$scene ni $::check_scenes} continue
                set line [format "%-14s %-5s at %s %8.1f ps  %s to %s" $hop $check $scene $slack $from $to]
                puts $channel $line
                puts "checks: timing link $line[expr {$slack < 0 ? "  FAIL" : ""}]"
                if {$slack < 0} { lappend failures "link $hop $check" }
            }
        }
    }
    close $channel
}

# Keep the figures, and fail on any negative slack
set channel [open $out_dir/$mode.figures w]
foreach {key value} $figures { puts $channel "$key $value" }
close $channel
if {[llength $failures]} { error "checks: negative slack in $mode mode: [join [lrange $failures 0 9] {, }]" }
puts "checks: timing of $mode mode met at [join [string toupper $::check_scenes] { and }]"
