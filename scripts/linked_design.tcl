# Netlists of one level or of the whole block, linked for timing at SS and FF, or at the one
# corner that CHECK_CORNERS names (ss or ff)

set_thread_count 4
source flow/common/corners.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set design $::env(CHECK_DESIGN)
set ::check_scenes [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {ss ff}}]
if {![llength $::check_scenes] || [llength [lsearch -all -inline -not -regexp $::check_scenes {^(ss|ff)$}]]} {
    error "checks: CHECK_CORNERS is {$::check_scenes}, where ss, ff or both are known"
}

# Read the corners' cells, the top's macros and the fuse array's views
# A session of one corner reads that corner's cells alone, as sign-off times each corner.
set top_macros [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram_256x64.lib]
set read_files {}
foreach scene $::check_scenes {
    set scene_libs($scene) [concat [corner_liberty_files [string toupper $scene]] $top_macros views/rfuse_64x16_$scene.lib]
    foreach file $scene_libs($scene) {
        if {$file ni $read_files} {
            read_liberty $file
            lappend read_files $file
        }
    }
}
foreach scene $::check_scenes {
    define_scene $scene -liberty $scene_libs($scene)
}
puts "checks: timing scenes $::check_scenes"

# Print where each level's views came from
foreach file [split [string trim $::env(CHECK_SOURCES)]] {
    set channel [open $file]
    puts "checks: [string trim [read $channel]]"
    close $channel
}

# Read the netlists and link the hierarchy
# The top's netlist instantiates lane_quad, whose netlist is read first, so each copy becomes
# a hierarchical instance with its own registers.
read_verilog $::env(CHECK_QUAD_NETLIST)
if {$design eq "base_dft"} {
    read_verilog $::env(CHECK_TOP_NETLIST)
}
link_design $design -hier
set quads [lsort [lmap cell [get_cells -quiet -filter "ref_name == lane_quad" *] { get_full_name $cell }]]
if {$design eq "base_dft" && [llength $quads] != 4} { error "checks: found partitions {$quads}, not four" }
puts "checks: linked $design with [sta::network_leaf_instance_count] cells[expr {[llength $quads] ? ", partitions $quads" : ""}]"

# Read the parasitics of each level at each corner, a partition's once for each copy
proc read_level_parasitics {ss_file ff_file path} {
    set where [expr {$path eq "" ? {} : [list -path $path]}]
    if {[llength $::check_scenes] == 1} {
        read_spef {*}$where [expr {$::check_scenes eq "ss" ? $ss_file : $ff_file}]
    } elseif {$ss_file eq $ff_file} {
        read_spef {*}$where $ss_file
    } else {
        read_spef {*}$where -corner ss $ss_file
        read_spef {*}$where -corner ff $ff_file
    }
}
if {$design eq "base_dft"} {
    read_level_parasitics $::env(CHECK_TOP_SPEF_SS) $::env(CHECK_TOP_SPEF_FF) ""
    foreach quad $quads {
        read_level_parasitics $::env(CHECK_QUAD_SPEF_SS) $::env(CHECK_QUAD_SPEF_FF) $quad
    }
} else {
    read_level_parasitics $::env(CHECK_QUAD_SPEF_SS) $::env(CHECK_QUAD_SPEF_FF) ""
}
report_parasitic_annotation

# Read the mode's constraints against the built trees, twice
# The port budgets take their reference register before the constraints hold test_mode, so on a
# first reading wrck can pick a core register behind the clock multiplexer, which it does not
# reach once test_mode is held, and the wrapper port loses its clock latency. The second reading
# finds the case analysis of the first in force.
set ::clock_tree_built 1
set ::reference_hold 1
source flow/common/reference.tcl

# Port budgets and bounds of the whole block count from the arrivals that sign-off takes at the top
# Sign-off times the top with each partition as its view, so the constraints' mean clock arrivals
# are taken over the top's own registers and the partitions' clock pins, and the port budgets'
# reference is the top's register nearest that mean. Linked flat, the same constraints would take
# the mean over the partitions' registers too, which outnumber the top's twenty to one. In shift
# mode that picked a partition register behind the core tree 10 ps before sign-off's
# (u_spare_allocator.memory_wdata[35] at SS and [39] at FF), and the flat hold of the lane inputs
# read 12.6 ps below sign-off's on the same database. The constraints source sign-off's helper on
# each reading, so on the second reading its two procedures are replaced, once it is sourced, by
# ones that give the top's mean and reference measured after the first reading.
array set ::flat_reference {}
array set ::flat_mean {}
proc flat_helpers {} {
    rename ::at_mean_arrival ::flat_helper_at_mean_arrival
    rename ::mean_clock_arrival ::flat_helper_mean_clock_arrival
    proc ::at_mean_arrival {clock} {
        if {![info exists ::flat_reference($clock)]} { return [::flat_helper_at_mean_arrival $clock] }
        list -clock $clock -reference_pin $::flat_reference($clock)
    }
    proc ::mean_clock_arrival {clock {corner ""}} {
        # A session of one corner asks without naming it
        if {$corner eq "" && [llength $::check_scenes] == 1} {
            set corner $::check_scenes
        }
        if {$corner eq "" || ![info exists ::flat_mean($clock,$corner)]} {
            return [::flat_helper_mean_clock_arrival $clock $corner]
        }
        return $::flat_mean($clock,$corner)
    }
}

# Midway between the early and late arrival of a clock's rising edge at a pin, in a scene
proc flat_clock_arrival {clock pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# The top's register nearest, at each scene of the session, the mean over the top's registers
# and the partitions' pins of the clock
proc flat_top_reference {clock quads} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set name [get_full_name $pin]
        if {[lsearch -exact $quads [lindex [split $name /] 0]] >= 0} continue
        lappend sinks $pin 1
    }
    foreach quad $quads {
        lappend sinks [get_pins $quad/$clock] 0
    }
    set arrivals {}
    foreach scene $::check_scenes {
        set total 0.0
        set count 0
        foreach {pin register} $sinks {
            set time [flat_clock_arrival $clock $pin $scene]
            if {$time eq ""} continue
            dict set arrivals $pin $scene $time
            set total [expr {$total + $time}]
            incr count
        }
        if {!$count} { return "" }
        set mean($scene) [expr {$total / $count}]
        set ::flat_mean($clock,$scene) $mean($scene)
    }
    set best ""
    foreach {pin register} $sinks {
        if {!$register} continue
        set off 0.0
        foreach scene $::check_scenes {
            if {![dict exists $arrivals $pin $scene]} { set off "" ; break }
            set off [expr {max($off, abs([dict get $arrivals $pin $scene] - $mean($scene)))}]
        }
        if {$off eq ""} continue
        set name [get_full_name $pin]
        if {$best eq "" || $off < $best_off || ($off == $best_off && $name < $best_name)} {
            lassign [list $pin $off $name] best best_off best_name
        }
    }
    return $best
}

puts "checks: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
foreach clock {core_clk wrck} {
    if {![llength $quads]} break
    set reference [flat_top_reference $clock $quads]
    if {$reference ne ""} { set ::flat_reference($clock) $reference }
}
if {[llength $quads]} {
    rename ::source ::flat_source
    proc ::source {args} {
        set result [uplevel 1 [list ::flat_source {*}$args]]
        if {[file tail [lindex $args end]] eq "sdc.tcl" && [info procs ::at_mean_arrival] ne ""} { flat_helpers }
        return $result
    }
}
try {
    read_sdc $::env(CHECK_SDC)
} finally {
    if {[llength $quads]} {
        rename ::source {}
        rename ::flat_source ::source
    }
}
foreach clock {core_clk wrck} {
    if {[info exists ::flat_reference($clock)]} {
        foreach scene $::check_scenes {
            if {[info exists ::flat_mean($clock,$scene)]} {
                puts [format "checks: mean arrival of %s at %s over the top's registers and partition pins: %.1f ps" $clock $scene $::flat_mean($clock,$scene)]
            }
        }
        puts "checks: port budgets of $clock count from [get_full_name $::flat_reference($clock)], the top's register nearest the top's mean arrival"
    } else {
        set reference [lindex [at_mean_arrival $clock] 3]
        if {$reference ne ""} { puts "checks: port budgets of $clock count from [get_full_name $reference]" }
    }
}
