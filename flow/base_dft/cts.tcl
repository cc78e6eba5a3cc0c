# base_dft clock tree

source flow/base_dft/setup.tcl
source flow/common/reports.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/common/figures.tcl
source flow/base_dft/clock_mux.tcl
source flow/base_dft/hierarchy.tcl
source tools/layout_hooks.tcl
set wrapper_sdc [file dirname $::env(FLOW_SDC)]/wrapper.sdc
stage_open place $wrapper_sdc
top_scenes
read_sdc $wrapper_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Take the SRAM and fuse array clock pins off the tree
set macro_clock_pins {}
foreach master [list $fail_log_master $remap_master $fuse_master] {
    lappend macro_clock_pins {*}[sram_clock_detach $master clk]
}

# Build the core_clk and wrck trees
# Each partition's clock pins are sinks whose insertion delay is the clock tree latency of its
# timing view, so the spine's registers are balanced against the partitions' registers and not
# against their pins. The core tree starts behind the clock multiplexer.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}[hook_tree_options 40 60]
report_cts -out_file $build_dir/cts.tree.rpt

# Hang the SRAM and fuse array clock pins on the register tree
sram_clock_attach $macro_clock_pins core_clk

# Buffer registers that lie far from their leaf buffer
# Such a register hangs at the end of a long leaf wire, and an SRAM pin hung on the same leaf
# above loads it further, which the tree builder did not see. A buffer of its own beside the
# register keeps the edge at its clock pin sharp.
set far_sink_um 30.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set far_sinks 0
foreach port {core_clk wrck} {
    foreach leaf [clock_leaf_nets $port] {
        lassign $leaf net driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
            if {!$found || $distance <= $far_sink_um} continue
            set register [$iterm getInst]
            insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins "[$register getName]/CLK"] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkbuf_far -net_name clknet_far
            [[$register findITerm CLK] getNet] setSigType CLOCK
            stage_log [format "%s/CLK on a buffer of its own, %.1f um from its leaf driver" [$register getName] $distance]
            incr far_sinks
        }
    }
}
stage_log "$far_sinks registers far from their leaf driver buffered"

# Hang each partition's clock pins one buffer nearer the root
# The tree balances a partition's pins against the least clock-tree latency of its view, and on
# the partition views before this change the partition's registers came about 30 ps after the
# spine's mean arrival at SS, which cost the registered lane outputs' setup in test runs
# (-11.6 ps) and the lane inputs' hold at the boundary captures in shift mode. At the tree's
# estimate this takes the partitions' registers about 14 ps earlier on core_clk and 4 ps on wrck.
# The partitions are listed first, since a buffer taken out below is gone from the block's list.
set quads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $quad_master} { lappend quads $inst }
}
if {[llength $quads] != 4} { error "cts: found [llength $quads] partitions, expected 4" }
set raised 0
foreach inst $quads {
    foreach pin {core_clk wrck} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [$inst getName]/$pin is not driven by a clock buffer"
        }
        set buffer [$driver getInst]
        $iterm disconnect
        $iterm connect [[$buffer findITerm A] getNet]
        # Take out a buffer that drove the pin alone
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        incr raised
    }
}
stage_log "$raised partition clock pins hung one buffer nearer the root"

# Repair setup in wrapper access first
# The layout constraints hold the boundary drive off, as in mission mode, so the path from each
# reset through the drive and the partitions to the lanes is timed in wrapper access alone. The
# tree is the same in both modes. The layout constraints then replace the wrapper mode's, read
# twice, because the port budgets of the first reading in a new mode count from a mean clock
# arrival taken before its clocks were propagated.
set ::clock_tree_built 1
read_sdc $wrapper_sdc
estimate_parasitics -placement
repair_timing -setup
set_mode layout
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/cts.skew.rpt
report_clock_latency -digits 1 >> $build_dir/cts.skew.rpt

# Repair setup, then hold at both scenes
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_stage cts
stage_add_figures cts [concat [scene_figures] [clock_figures] [hierarchy_figures]]
stage_save cts
