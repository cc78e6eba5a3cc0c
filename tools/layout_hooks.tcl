# Layout hooks

# The layout tool's own commands and options, under plain names, for the stages from placement on.
# Each hook takes the flow's settings as arguments.

# Settings of the repairs of every later stage, kept in the design: the price of the period in
# cell area (percent of area for 1% of the period), and a buffer kept at every port
proc hook_repair_settings {percent} {
    set_opt_config -area_per_period $percent -keep_port_buffers 1
}

# Keep a net on a range of layers and within a length in um, routed ahead of the others. The
# placement's estimate takes the layers too.
proc hook_net_route {net layers length} {
    set_net_routing -layers $layers -max_length $length $net
}

# Options that bound the clock tree's skew and its slew at the registers (ps), built of buffers alone
proc hook_tree_options {skew slew} {
    list -max_skew $skew -max_sink_slew $slew -no_inverters
}

# Options that have the detailed route take these nets first and let them give way last
proc hook_route_first {nets} {
    list -first_nets $nets
}

# Write the markers that the detailed route leaves to a report
proc hook_route_check {report} {
    detailed_route -check_only -output_drc $report
}

# Mend what markers are left on a routed design
proc hook_route_mend {} {
    finish_route
}

# Repair setup, hold and limits on extracted wires, routing each round again, the first nets first
proc hook_routed_repair {hold_margin rules_file {first_nets {}} {setup_margin 0}} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules_file] \
        -route_args [hook_route_first $first_nets]
}

# Count the opens, dead ends and rings of the wiring
proc hook_wiring_faults {} {
    check_wiring
}
