# lane_quad constraints

# Take the mode from the mode's own file: mission, lanetest, wrapper, shift, or layout for the
# flow. Times are in ps and loads in fF; each budget is derived from the top's beside it.
source /opt/signoff/sdc.tcl
if {![info exists sdc_mode]} { set sdc_mode layout }

# Static selects in the RTL
# The lane-mode bit of each channel's CH_CONTROL register (core_clk, u_channel_N.lane_mode_q).
# Synthesis keeps every register under its source name, and every flop of the kit has only a QN
# output, so a select held at 0 is a QN pin held at 1.
set lane_mode_pins {*.lane_mode_q*/QN}
# The boundary drive arrives decoded from the spine's WIR on a pin of its own.
set drive_port wbr_drive_in

# Clocks
# In shift mode the spine's clock multiplexer feeds wrck into core_clk, so both pins carry the
# one clock wrck and every register of the partition is in its domain.
if {$sdc_mode eq "shift"} {
    create_clock -name wrck -period 10000 [get_ports {wrck core_clk}]
} else {
    create_clock -name core_clk -period 889 [get_ports core_clk]
    create_clock -name wrck -period 10000 [get_ports wrck]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets by 5%, and the SRAMs by 10%, since their view is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
# Lane pins are driven by the top's INVx4 port cells and load one. With up to 10 um of the top's
# edge strip, 2.3 fF of pin and 1.7 fF of wire make the same 4 fF as the top's own ports. Every
# other pin faces a buffer of the spine or of the next partition, driven as the top's ports are.
set lane_inputs [get_ports {tsv_rx[*] phy_rx[*]}]
set other_inputs [get_ports {core_clk wrck core_rst_n wrstn quad_id[*] lnk_* wbr_* test_mode scan_en scan_in[*]} -filter "direction == input"]
set_driving_cell -lib_cell INVx4_ASAP7_75t_SL -pin Y $lane_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $other_inputs
set_load 4 [all_outputs]

set wrapper [at_mean_arrival wrck]
if {$sdc_mode ne "shift"} {
    set core [at_mean_arrival core_clk]
}

# Lanes
# The top allows 355 ps outside its TSV ports and 400 ps outside its PHY ports, and puts an INVx4
# between each lane port and its partition pin. Its sign-off times the locked BUFx4f driver into
# a port at up to 3.8 ps and the INVx4 behind it at up to 11.6 ps with the wire to the pin, at SS
# and derated. This partition times that INVx4 itself as its driving cell, at about 5.1 ps from
# an ideal edge, so an input's budget holds the other 10.3 ps. On the way out the top's INVx4 and
# its port take up to 15.6 ps. Each budget keeps under a picosecond in hand.
#   tsv_rx 355 + 3.8 + 11.6 - 5.1 = 365.3, so 366    phy_rx 400 + 10.3, so 411
#   tsv_tx 355 + 15.6 = 370.6, so 371                 phy_tx 400 + 15.6, so 416
# The mission pass-through then has 889 - 25 - 411 - 371 = 82 ps from phy_rx to tsv_tx, and
# 889 - 25 - 366 - 416 = 82 ps from tsv_rx to phy_tx, the top's INVx4 input cell included.
set tsv_inputs [get_ports {tsv_rx[*]}]
set phy_inputs [get_ports {phy_rx[*]}]
set tsv_outputs [get_ports {tsv_tx[*]}]
set phy_outputs [get_ports {phy_tx[*]}]
if {$sdc_mode eq "shift"} {
    # Scan shift times every port on wrck at 4 ns, as the top does
    set lane_clock $wrapper
    lassign {4000 4000 4000 4000} tsv_in phy_in tsv_out phy_out
} elseif {$sdc_mode eq "wrapper"} {
    # In wrapper access the boundary cells drive and capture the lanes on wrck, as the next
    # die's boundary cells do, so the budgets count from wrck
    set lane_clock $wrapper
    lassign {366 411 371 416} tsv_in phy_in tsv_out phy_out
} else {
    set lane_clock $core
    lassign {366 411 371 416} tsv_in phy_in tsv_out phy_out
}
set_input_delay {*}$lane_clock -max $tsv_in $tsv_inputs
set_input_delay {*}$lane_clock -max $phy_in $phy_inputs
set_input_delay {*}$lane_clock -min 0 $lane_inputs
set_output_delay {*}$lane_clock -max $tsv_out $tsv_outputs
set_output_delay {*}$lane_clock -max $phy_out $phy_outputs
set_output_delay {*}$lane_clock -min 0 [concat $tsv_outputs $phy_outputs]

# Repair pins
# The repair sender is clocked by core_clk in every mode but shift, and the DRAM dies take the
# remap on the stack's core clock, so the pins keep the TSV budget on core_clk even in wrapper
# access. Each has a BUFx6f port cell at the top, which took about 22 ps at SS with its port.
# Scan shift times them on wrck at 4 ns, as every other port.
set repair_outputs [get_ports {tsv_rep_data[*] tsv_rep_valid[*]}]
if {$sdc_mode eq "shift"} {
    set repair_clock $wrapper
    set repair_out 4000
} else {
    set repair_clock $core
    set repair_out [expr {355 + 23}]
}
set_output_delay {*}$repair_clock -max $repair_out $repair_outputs
set_output_delay {*}$repair_clock -min 0 $repair_outputs

# Link toward the spine and away from it
# A hop is one period between registers on both sides of a 10 um channel. Each side keeps
# 889 - 25 - 440 = 424 ps, and the channel the 16 ps left. The position pins are tied at the
# top and read by the link's address match, so they take the link's budget.
set link_inputs [get_ports {lnk_* quad_id[*]} -filter "direction == input"]
set link_outputs [get_ports {lnk_*} -filter "direction == output"]
if {$sdc_mode eq "shift"} {
    # Scan shift times every port on wrck at 4 ns, as the top does
    set link_clock $wrapper
    set link_budget 4000
} else {
    set link_clock $core
    set link_budget 440
}
set_input_delay {*}$link_clock -max $link_budget $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max $link_budget $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# Boundary register and 1500 controls
# The top times its wrapper port at 4 ns of wrck, and each partition takes its pins the same
# way, which leaves a feed-through 2 ns of the 10 ns period.
set wrapper_inputs [get_ports {wbr_*} -filter "direction == input"]
set wrapper_outputs [get_ports {wbr_*} -filter "direction == output"]
if {$sdc_mode eq "layout"} {
    # The layout run times the boundary drive on core_clk from its pin instead, so that its tree
    # to the 768 lane gates is built as fast as wrapper mode needs for the reset and
    # synchronizer paths that share it; its feed-through keeps 889 - 25 - 300 = 564 ps
    set wrapper_inputs [lsearch -all -inline -not -exact $wrapper_inputs [get_ports wbr_drive_in]]
    set wrapper_outputs [lsearch -all -inline -not -exact $wrapper_outputs [get_ports wbr_drive_out]]
    set_input_delay {*}$core 0 [get_ports wbr_drive_in]
    set_output_delay {*}$core -max 300 [get_ports wbr_drive_out]
    set_output_delay {*}$core -min 0 [get_ports wbr_drive_out]
}
set_input_delay {*}$wrapper -max 4000 $wrapper_inputs
set_input_delay {*}$wrapper -min 0 $wrapper_inputs
set_output_delay {*}$wrapper -max 4000 $wrapper_outputs
set_output_delay {*}$wrapper -min 0 $wrapper_outputs

# Scan and static test controls
# In shift mode the chains and controls are timed on wrck at the top's 4 ns. In the other modes
# scan_en is 0 and every flop of the chains works on its own clock, so the chain pins carry values
# of the core's flops: they are timed on core_clk with 300 ps outside, and a feed-through keeps
# 889 - 25 - 600 = 264 ps to cross the partition. The scan flops' SI check has no condition on
# the enable in the cells' views, so the chain pins have to meet the core's clock there too.
set test_inputs [get_ports {scan_in[*] test_mode scan_en}]
set test_outputs [get_ports {scan_out[*] test_mode_out scan_en_out}]
if {$sdc_mode eq "shift"} {
    set test_clock $wrapper
    set test_budget 4000
} else {
    set test_clock $core
    set test_budget 300
}
set_input_delay {*}$test_clock -max $test_budget $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max $test_budget $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs

# Resets
# Both resets assert without a clock and are synchronized in the partition. In shift mode the
# synchronizers are bypassed and each reset is a plain input on the wrck-rate trees.
set resets [get_ports {core_rst_n wrstn}]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$wrapper -max 4000 $resets
    set_input_delay {*}$wrapper -min 0 $resets
} else {
    # Count each reset from its clock's own edge, with no reference pin. The pin's tree latency
    # would stand in the delay of a path whose bound below ignores the latency at both ends.
    set_input_delay -clock core_clk 0 [get_ports core_rst_n]
    set_input_delay -clock wrck 0 [get_ports wrstn]
}

# Case analysis by mode
switch -- $sdc_mode {
    mission {
        # Mission: no test mode and no shift
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        # Mission: the boundary drive is off
        set_case_analysis 0 [get_ports $drive_port]
        # Mission: lane mode is off in every channel, its registers' QN at 1
        set_case_analysis 1 [get_pins $lane_mode_pins]
    }
    lanetest {
        # Test run: no test mode and no shift
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        # Test run: the boundary drive is off
        set_case_analysis 0 [get_ports $drive_port]
        # Test run: lane mode is on in every channel, its registers' QN at 0
        set_case_analysis 0 [get_pins $lane_mode_pins]
    }
    wrapper {
        # Wrapper access: no test mode and no shift
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        # Wrapper access: the boundary drive is on (EXTEST), which wins over lane mode
        set_case_analysis 1 [get_ports $drive_port]
    }
    shift {
        # Scan: test mode on; scan_en stays free, so shift and capture are both timed on wrck
        set_case_analysis 1 [get_ports test_mode]
    }
    layout {
        # Layout: test mode is held off, as in mission mode; shift mode times its bypass paths
        set_case_analysis 0 [get_ports test_mode]
    }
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
    # An input on one clock reaches the other clock's registers only as a held word. Its delay
    # counts from the tree's mean arrival, so its bound keeps the latency at both ends.
    set core_inputs [concat $link_inputs $test_inputs]
    if {[lindex $lane_clock 1] eq "wrck"} {
        # A lane input on wrck reaches the core's compare captures as a held word in wrapper access
        set_max_delay 889 -from $lane_inputs -to [get_clocks core_clk]
    } else {
        lappend core_inputs {*}$lane_inputs
    }
    # An input on core_clk reaches the boundary and wrapper registers on wrck as a held word
    set_max_delay 889 -from $core_inputs -to [get_clocks wrck]
    # A reset reaches its synchronizers, and forces the lanes to pass through, within a core period
    set_max_delay 889 -ignore_clock_latency -from $resets
    # A reset's release is retimed by its synchronizer, so the raw pin has no hold check
    set_false_path -hold -from $resets
}
