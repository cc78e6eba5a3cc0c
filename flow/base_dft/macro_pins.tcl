# Pin stubs of the turned fail log

# The kit's SRAM pins are 24 nm squares on M4 under an M4 obstruction of the whole macro. On a
# turned macro the M4 pad of a library via runs off the pin into the obstruction, and on a stub
# of M4 it leaves a shape that is no rectangle. Each pin therefore gets a stub as wide as the pin
# and a via of the design's own whose M4 and M5 pads lie along the stub.

# Write a run-time copy of a macro's LEF in which each signal pin reaches out of the macro's west
# edge by the stub length on M4 and carries the via's M5 pad, centred at the given depth outside
# the edge
proc stubbed_pin_lef {kit_lef out_lef stub depth} {
    global stub_via_pad
    set channel [open $kit_lef]
    set lines [split [read $channel] \n]
    close $channel
    set pin ""
    set stubbed 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
        if {$pin ni {"" VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            if {$x0 != 0} { error "stubbed_pin_lef: pin $pin of $kit_lef is not on the west edge" }
            lappend out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {-$stub}] $y0 $x1 $y1]
            lappend out "[string range $indent 2 end]LAYER M5 ;"
            lappend out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {-$depth - $stub_via_pad / 2.0}] $y0 \
                [expr {-$depth + $stub_via_pad / 2.0}] $y1]
            incr stubbed
            continue
        }
        lappend out $line
    }
    file mkdir [file dirname $out_lef]
    set channel [open $out_lef w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts "flow: wrote $out_lef with $stubbed signal pins reaching $stub um out of the macro"
}

# Via from the stub to its M5 pad, both pads along the stub
proc stub_via {direction} {
    global stub_via_pad
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name stub_via45_$direction
    set via [$block findVia $name]
    if {$via ne "NULL"} { return $via }
    set dbu [$tech getDbUnitsPerMicron]
    set cut [expr {round(0.024 * $dbu) / 2}]
    set long [expr {round($stub_via_pad * $dbu) / 2}]
    lassign [expr {$direction eq "vertical" ? [list $cut $long] : [list $long $cut]}] half_x half_y
    set via [odb::dbVia_create $block $name]
    foreach layer {M4 M5} {
        odb::dbBox_create $via [$tech findLayer $layer] -$half_x -$half_y $half_x $half_y
    }
    odb::dbBox_create $via [$tech findLayer V4] -$cut -$cut $cut $cut
    return $via
}

# Draw each signal pin's stub and via as wire of the pin's net, and return their count. The pin of
# the run-time copy gives the stub, and the via stands at the depth of its M5 pad.
proc draw_pin_stubs {inst stub depth} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set m4 [$tech findLayer M4]
    set box [$inst getBBox]
    set inward [expr {round(($stub - $depth) * $dbu)}]
    set drawn 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set middle_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set middle_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin yMin] < [$box yMin]} {
            lassign [list [stub_via vertical] $middle_x [expr {[$pin yMin] + $inward}]] via x y
        } elseif {[$pin yMax] > [$box yMax]} {
            lassign [list [stub_via vertical] $middle_x [expr {[$pin yMax] - $inward}]] via x y
        } elseif {[$pin xMin] < [$box xMin]} {
            lassign [list [stub_via horizontal] [expr {[$pin xMin] + $inward}] $middle_y] via x y
        } elseif {[$pin xMax] > [$box xMax]} {
            lassign [list [stub_via horizontal] [expr {[$pin xMax] - $inward}] $middle_y] via x y
        } else {
            error "draw_pin_stubs: [$inst getName]/[[$iterm getMTerm] getName] does not reach out of the macro"
        }
        set encoder [odb::dbWireEncoder]
        if {[$net getWire] eq "NULL"} {
            $encoder begin [odb::dbWire_create $net]
        } else {
            $encoder append [$net getWire]
        }
        $encoder newPath $m4 ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr {[$pin xMin] - $x}] [expr {[$pin yMin] - $y}] [expr {[$pin xMax] - $x}] [expr {[$pin yMax] - $y}]
        $encoder newPath $m4 ROUTED
        $encoder addPoint $x $y
        $encoder addVia $via
        $encoder end
        incr drawn
    }
    return $drawn
}
