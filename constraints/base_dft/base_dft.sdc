# base_dft constraints

# Take the mode from the mode's own file: mission, lanetest, wrapper, shift, or layout for the
# flow. Times are in ps and loads in fF; port budgets, drivers and loads are the specification's.
source /opt/signoff/sdc.tcl
if {![info exists sdc_mode]} { set sdc_mode layout }

# Static selects in the RTL
# The decoded boundary drive of the WIR (u_wrapper_port.boundary_drive, wrck). Every flop of the
# kit has only a QN output, so a select held at 0 is a QN pin held at 1. The lane-mode bits lie
# inside the partitions, so lanetest holds at this level what mission holds.
set drive_pins {*.boundary_drive*/QN}

# Static controls of the outer partitions, which arrive through the inner partitions' buffers
set outer_scan_en {u_quad0/scan_en u_quad3/scan_en}
set outer_test_mode {u_quad0/test_mode u_quad3/test_mode}

# Clocks
# The spine's clock multiplexer passes core_clk while test_mode is low. In shift mode it passes
# wrck to every register, and core_clk, still defined on its pin, stops there.
set core_period 889
if {$sdc_mode eq "shift"} { set core_period 10000 }
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name wrck -period 10000 [get_ports wrck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets by 5%, and the SRAMs by 10%, since their views are typical only
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set lane_inputs [get_ports {tsv_rx[*] phy_rx[*]}]
set other_inputs [get_ports {core_clk wrck core_rst_n wrstn wsp_* test_mode scan_en scan_in[*]} -filter "direction == input"]
if {$sdc_mode eq "shift"} {
    # Scan shift drives every port from the tester's BUFx4, lanes included
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
} else {
    set_driving_cell -lib_cell BUFx4f_ASAP7_75t_SL -pin Y $lane_inputs
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $other_inputs
set_load 4 [all_outputs]

# Case analysis by mode
# Hold the modes before the clock arrivals are measured, since test_mode steers the spine's clock
# multiplexer and decides which registers each clock reaches.
switch -- $sdc_mode {
    mission {
        # Mission: no test mode and no shift
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        # Mission: the outer partitions take scan_en and test_mode through the inner ones, whose views cannot pass the 0 on
        set_case_analysis 0 [get_pins [concat $outer_scan_en $outer_test_mode]]
        # Mission: the boundary drive is off, its register's QN at 1
        set_case_analysis 1 [get_pins $drive_pins]
    }
    lanetest {
        # Test run: no test mode and no shift
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        # Test run: the outer partitions take scan_en and test_mode through the inner ones, whose views cannot pass the 0 on
        set_case_analysis 0 [get_pins [concat $outer_scan_en $outer_test_mode]]
        # Test run: the boundary drive is off, its register's QN at 1
        set_case_analysis 1 [get_pins $drive_pins]
    }
    wrapper {
        # Wrapper access: no test mode and no shift
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        # Wrapper access: the outer partitions take scan_en and test_mode through the inner ones, whose views cannot pass the 0 on
        set_case_analysis 0 [get_pins [concat $outer_scan_en $outer_test_mode]]
        # Wrapper access: the boundary drive is on (EXTEST), its register's QN at 0
        set_case_analysis 0 [get_pins $drive_pins]
    }
    shift {
        # Scan: test mode puts wrck on every register; scan_en stays free for shift and capture
        set_case_analysis 1 [get_ports test_mode]
        # Scan: the outer partitions take test_mode through the inner ones, whose views cannot pass the 1 on
        set_case_analysis 1 [get_pins $outer_test_mode]
    }
    layout {
        # Layout: test mode is held off, as in mission mode; the shift mode times it
        set_case_analysis 0 [get_ports test_mode]
        # Layout: the outer partitions take scan_en through the inner ones, which pass it on at wrck's rate in shift mode alone
        set_case_analysis 0 [get_pins $outer_scan_en]
        # Layout: the outer partitions take test_mode through the inner ones, whose views cannot pass the 0 on
        set_case_analysis 0 [get_pins $outer_test_mode]
        # Layout: the boundary drive is off, its register's QN at 1, as in mission mode. Wrapper mode times the drive on wrck.
        set_case_analysis 1 [get_pins $drive_pins]
    }
}

set core [at_mean_arrival core_clk]
set wrapper [at_mean_arrival wrck]

# Lanes
# TSV lanes have 355 ps outside and PHY lanes 400 ps, in and out. In wrapper access the boundary
# cells drive and capture the lanes on wrck, as the next die's boundary cells do, so the budgets
# count from wrck; scan shift times them at 4 ns of wrck.
set tsv_outputs [get_ports {tsv_tx[*]}]
set phy_outputs [get_ports {phy_tx[*]}]
switch -- $sdc_mode {
    shift {
        set lane_clock $wrapper
        lassign {4000 4000} tsv_budget phy_budget
    }
    wrapper {
        set lane_clock $wrapper
        lassign {355 400} tsv_budget phy_budget
    }
    default {
        set lane_clock $core
        lassign {355 400} tsv_budget phy_budget
    }
}
set_input_delay {*}$lane_clock -max $tsv_budget [get_ports {tsv_rx[*]}]
set_input_delay {*}$lane_clock -max $phy_budget [get_ports {phy_rx[*]}]
set_input_delay {*}$lane_clock -min 0 $lane_inputs
set_output_delay {*}$lane_clock -max $tsv_budget $tsv_outputs
set_output_delay {*}$lane_clock -max $phy_budget $phy_outputs
set_output_delay {*}$lane_clock -min 0 [concat $tsv_outputs $phy_outputs]

# Repair pins
# The repair senders in the partitions are clocked by core_clk in every mode but shift, and the
# DRAM dies take the remap on the stack's core clock, so the pins keep the TSV budget on core_clk
# in wrapper access too. Scan shift times them on wrck at 4 ns.
set repair_outputs [get_ports {tsv_rep_data[*] tsv_rep_valid[*]}]
if {$sdc_mode eq "shift"} {
    set repair_clock $wrapper
} else {
    set repair_clock $core
}
set_output_delay {*}$repair_clock -max $tsv_budget $repair_outputs
set_output_delay {*}$repair_clock -min 0 $repair_outputs

# Wrapper port
set wrapper_inputs [get_ports {wsp_*} -filter "direction == input"]
set_input_delay {*}$wrapper -max 4000 $wrapper_inputs
set_input_delay {*}$wrapper -min 0 $wrapper_inputs
set_output_delay {*}$wrapper -max 4000 [get_ports wsp_wso]
set_output_delay {*}$wrapper -min 0 [get_ports wsp_wso]

# Scan and static test controls
# Chains shift on wrck at 4 ns in every mode, the layout run's included. A core-speed budget there
# would set the enable's setup against the hold that shift mode needs on the same paths, and no
# mode samples the enable at the core's speed.
set test_inputs [get_ports {scan_in[*] test_mode scan_en}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$wrapper -max 4000 $test_inputs
set_input_delay {*}$wrapper -min 0 $test_inputs
set_output_delay {*}$wrapper -max 4000 $test_outputs
set_output_delay {*}$wrapper -min 0 $test_outputs

# Resets
# Both resets assert without a clock and are synchronized in the spine and the partitions. Their
# bounds ignore clock latency, so outside shift mode each reset counts from its clock's source and
# not from the registers' mean arrival, which would add the built tree to the bound. In shift
# mode the synchronizers are bypassed and each reset is a plain input on the wrck tree.
set resets [get_ports {core_rst_n wrstn}]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$wrapper -max 4000 $resets
    set_input_delay {*}$wrapper -min 0 $resets
} else {
    set_input_delay -clock core_clk 0 [get_ports core_rst_n]
    set_input_delay -clock wrck 0 [get_ports wrstn]
}

# Exceptions
# Configuration and status cross the clocks as held words behind a synchronized request and
# acknowledge, and each reset asserts without a clock, so both keep a bound of one core period.
if {$sdc_mode ne "shift"} {
    # A held word settles within a core period, before its request can pass two synchronizer flops
    set_max_delay 889 -ignore_clock_latency -from [get_clocks wrck] -to [get_clocks core_clk]
    # A held word settles within a core period, before its acknowledge can pass two synchronizer flops
    set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks wrck]
    # Hold across the asynchronous clocks is left to the handshake
    set_false_path -hold -from [get_clocks wrck] -to [get_clocks core_clk]
    # Hold across the asynchronous clocks is left to the handshake
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks wrck]
    # A lane input on one clock reaches the other clock's registers in the partitions only as a
    # held word, which settles within a core period. Its delay counts from the launching tree's
    # mean arrival, so its bound keeps the latency at both ends. The clocks are asynchronous, and
    # the offset between the two trees' mean arrivals sets no time between a launch and a capture,
    # so the bound adds it back and counts the period from each tree's own mean arrival. With
    # several corners in one session the least offset is taken.
    if {[lindex $lane_clock 1] eq "wrck"} {
        lassign {wrck core_clk} launch capture
    } else {
        lassign {core_clk wrck} launch capture
    }
    set corners {""}
    if {[info commands sta::scenes] ne "" && [llength [sta::scenes]] > 1} {
        set corners [lmap scene [sta::scenes] { $scene name }]
    }
    set offsets {}
    foreach corner $corners {
        lappend offsets [expr {[mean_clock_arrival $launch $corner] - [mean_clock_arrival $capture $corner]}]
    }
    set held_word_bound [expr {889 + [tcl::mathfunc::min {*}$offsets]}]
    if {$launch eq "wrck"} {
        # In wrapper access the neighbouring dies' boundary cells launch the lanes on wrck and hold them for a wrck period or more, and the compare captures take them on core_clk only while a run is loaded or running: one core period from each tree's mean arrival
        set_max_delay $held_word_bound -from $lane_inputs -to [get_clocks core_clk]
    } else {
        # Mission and test traffic is launched on the stack's core clock, and the boundary cells sample it on wrck (SAMPLE): one core period from each tree's mean arrival
        set_max_delay $held_word_bound -from $lane_inputs -to [get_clocks wrck]
    }
    # A reset's assertion reaches every synchronizer and register of the die within two core
    # periods, each partition taking one of them from its own pin
    set_max_delay 1778 -ignore_clock_latency -from $resets
    # The bound reaches the fuse array's strobes only through the power-up synchronizer, which
    # clears with both resets asserted. A reset of one domain alone clears the strobe registers at
    # a clock edge, and their paths into the array are timed on core_clk.
    # The wrapper reset also holds wsp_wso low through logic, and the tester reads that port 4 ns before a wrck edge, so it keeps the wrck period
    set_max_delay 10000 -ignore_clock_latency -from [get_ports wrstn] -to [get_ports wsp_wso]
    # A reset turns the TSV lanes to pass-through and the repair pins low without a clock and nothing samples that edge, so its two core periods count at the die's pins, past the 355 ps outside
    set_max_delay 2133 -ignore_clock_latency -from $resets -to [concat $tsv_outputs $repair_outputs]
    # A reset turns the PHY lanes to pass-through without a clock and nothing samples that edge, so its two core periods count at the die's pins, past the 400 ps outside
    set_max_delay 2178 -ignore_clock_latency -from $resets -to $phy_outputs
    # A reset's release is retimed by its synchronizer, so the raw pin has no hold check
    set_false_path -hold -from $resets
}
# Lanes that a mode leaves unused
# The partitions' timing views hold the lane arcs of every mode, while the partitions' own
# constraints hold the lane selects mode by mode, so the launches that a mode never uses are cut here.
set lane_outputs [get_ports {tsv_tx[*] phy_tx[*]}]
if {$sdc_mode in {mission lanetest layout}} {
    # The boundary drive is off, so the partitions' boundary registers on wrck never reach the lanes
    set_false_path -from [get_pins {u_quad*/wrck}] -to $lane_outputs
}
if {$sdc_mode in {mission wrapper}} {
    # Lane mode is off, or EXTEST overrides it, so the partitions' generators on core_clk never reach the lanes
    set_false_path -from [get_pins {u_quad*/core_clk}] -to $lane_outputs
}
if {$sdc_mode in {mission lanetest wrapper layout}} {
    # Outside shift the chain inputs reach only SI pins, checked without the enable: bound them to 5 ns
    set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # Outside shift the chain outputs carry values that nothing samples: bound them to 5 ns
    set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}
if {$sdc_mode eq "layout"} {
    # The layout run leaves scan_en free, and it reaches the core flops across the clocks. Shift mode times it on wrck, so here it is bound to a wrck period.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
}
