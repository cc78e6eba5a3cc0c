# Netlists of one level or of the whole block, linked for timing at SS and FF

set_thread_count 4
source flow/common/corners.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set design $::env(CHECK_DESIGN)

# Read both corners' cells, the top's macros and the fuse array's views
foreach file [concat [corner_liberty_files SS] [lrange [corner_liberty_files FF] 0 end-1]] {
    read_liberty $file
}
set top_macros [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram_256x64.lib]
foreach file [concat $top_macros views/rfuse_64x16_ss.lib views/rfuse_64x16_ff.lib] {
    read_liberty $file
}
define_scene ss -liberty [concat [corner_liberty_files SS] $top_macros views/rfuse_64x16_ss.lib]
define_scene ff -liberty [concat [corner_liberty_files FF] $top_macros views/rfuse_64x16_ff.lib]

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
    if {$ss_file eq $ff_file} {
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
puts "checks: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
read_sdc $::env(CHECK_SDC)
foreach clock {core_clk wrck} {
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference ne ""} { puts "checks: port budgets of $clock count from [get_full_name $reference]" }
}
