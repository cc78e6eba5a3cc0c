# Port budgets against a reference register

# Sign-off times a setup check at an output from the late arrival at the budget's reference pin, as
# the launch at an input is timed, and a hold check from the early arrival, as the launch at an
# input is timed for hold. The layout tool takes the other arrival there, so a lane from pin to pin
# lost the spread between the two (34 ps at SS on the lanes) twice over. Move each output's setup
# budget by that spread, measured in the scene that times setup at SS, so that the repairs and
# reports of every stage see sign-off's slack. The spread follows the clock tree's wires, so it is
# measured again whenever the wires' parasitics are. So are the budgets of the further modes that
# the repairs read beside the session's own.

# Late less early arrival of a clock's rising edge at a pin, in the session's time unit
proc reference_spread {clock pin {side max}} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set timed [expr {$side eq "max" ? "ss" : "ff"}]
    set scene [expr {$timed in $scenes ? $timed : [lindex $scenes 0]}]
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "reference: no arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    return [expr {$late - $early}]
}

# Set one recorded output budget again, moved by the spread that its reference pin has now: less
# it for setup, and more by it for hold
proc reference_apply {words index clock pin {side max}} {
    set spread [reference_spread $clock $pin $side]
    set delay [expr {$side eq "max" ? [lindex $words $index] - $spread : [lindex $words $index] + $spread}]
    ::reference_set_output_delay {*}[lreplace $words $index $index $delay]
    return $spread
}

# Measure every recorded budget's spread again, after new parasitics
proc reference_update {} {
    if {![llength $::reference_budgets]} return
    set spreads {}
    foreach budget $::reference_budgets {
        lappend spreads [format %.1f [reference_apply {*}$budget]]
    }
    puts "flow: reference: [llength $::reference_budgets] output budgets moved by spreads of [lsort -unique -real $spreads] ps"
}

# The flat check sets reference_hold to move the hold budgets too, as sign-off counts them. The
# flow leaves them as written, which keeps its hold repair at the outputs the more pessimistic.
if {![info exists ::reference_hold]} { set ::reference_hold 0 }
if {[info procs ::reference_set_output_delay] eq ""} {
    set ::reference_budgets {}
    rename ::set_output_delay ::reference_set_output_delay

    proc ::set_output_delay {args} {
        set at [lsearch -exact $args -reference_pin]
        set side [expr {"-max" in $args ? "max" : ("-min" in $args && $::reference_hold ? "min" : "")}]
        if {$at < 0 || $side eq "" || $::reference_other_mode || !([info exists ::clock_tree_built] && $::clock_tree_built)} {
            return [uplevel 1 [list ::reference_set_output_delay {*}$args]]
        }

        # The delay is the first word that is neither a flag nor a flag's value
        set index 0
        while {$index < [llength $args]} {
            set word [lindex $args $index]
            if {$word in {-clock -reference_pin}} {
                incr index 2
            } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                incr index
            } else {
                break
            }
        }
        set words $args
        set clock [get_name [get_clocks [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]]]
        set pin [lindex [get_pins [lindex $words [expr {$at + 1}]]] 0]
        lappend ::reference_budgets [list $words $index $clock $pin $side]
        reference_apply $words $index $clock $pin $side
    }

    # Leave the constraints of further modes, read for their own repair scenes, as written, since a
    # budget set again later would land in the session's own mode
    set ::reference_other_mode 0
    rename ::read_sdc ::reference_read_sdc
    proc ::read_sdc {args} {
        set ::reference_other_mode [expr {"-mode" in $args}]
        if {!$::reference_other_mode} { set ::reference_budgets {} }
        try {
            uplevel 1 [list ::reference_read_sdc {*}$args]
        } finally {
            set ::reference_other_mode 0
        }
    }

    # Measure the spreads again after each new set of parasitics
    foreach command {estimate_parasitics extract_parasitics read_spef} {
        rename ::$command ::reference_$command
        proc ::$command {args} [format {
            set result [uplevel 1 [list ::reference_%s {*}$args]]
            reference_update
            return $result
        } $command]
    }
}
