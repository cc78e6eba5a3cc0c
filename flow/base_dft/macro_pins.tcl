# Macro pins for turned placement

# Write a run-time copy of a macro's LEF in which each signal pin reaches the given distance further
# both ways along the pin edge, in microns. On a macro turned 90 degrees the router lands an M4
# patch of 84 nm on each pin. Where the patch leaves a 24 nm pin it shorts to an SRAM's M4
# obstruction, and where it crosses the fuse array's long pin the shape is no rectangle, so the
# pins are widened to 96 nm with their centre, edge and layer unchanged.
proc widened_pin_lef {kit_lef out_lef reach} {
    set channel [open $kit_lef]
    set lines [split [read $channel] \n]
    close $channel
    set pin ""
    set widened 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
        if {$pin ni {"" VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 [expr {$y0 - $reach}] $x1 [expr {$y1 + $reach}]]
            incr widened
        }
        lappend out $line
    }
    file mkdir [file dirname $out_lef]
    set channel [open $out_lef w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts "flow: wrote $out_lef with $widened signal pins widened by $reach um each way"
}
