# Pin stubs of the turned fail log

# The kit's SRAM pins are 24 nm squares on M4 at the macro's edge, under an M4 obstruction of the
# whole macro. Turned 90 degrees, a pin faces the spine across the M4 tracks, and the router lands
# a library via on it whose M4 pad runs into the obstruction. A library via on an M4 stub would
# leave a shape that is no rectangle. Each landing via is therefore replaced by a via of the
# design's own at the same point: its M4 covers the pin and runs straight out of the edge as a
# stub, its cut stands outside the macro, and its M5 runs along the stub back over the pin. The
# router's M5 wire still ends on the pin centre, so the net stays one tree with the pin on it.

# Via that replaces the landing on a pin whose edge faces the given side. The cut's centre lies
# depth microns outside the edge, and each pad ends pad microns past it.
proc stub_via {side depth pad} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name stub_via45_$side
    set via [$block findVia $name]
    if {$via ne "NULL"} { return $via }
    set dbu [$tech getDbUnitsPerMicron]
    set half [expr {round(0.024 * $dbu) / 2}]
    set cut_centre [expr {-$half - round($depth * $dbu)}]
    set pad_end [expr {$cut_centre - round($pad * $dbu)}]

    # Span of each shape along the stub from the pin centre, outward negative, for a south edge
    set shapes [list M4 [list $pad_end $half] V4 [list [expr {$cut_centre - $half}] [expr {$cut_centre + $half}]] \
        M5 [list $pad_end $half]]
    set via [odb::dbVia_create $block $name]
    foreach {layer span} $shapes {
        lassign $span low high
        switch -- $side {
            south { set box [list -$half $low $half $high] }
            north { set box [list -$half [expr {-$high}] $half [expr {-$low}]] }
            west { set box [list $low -$half $high $half] }
            east { set box [list [expr {-$high}] -$half [expr {-$low}] $half] }
        }
        odb::dbBox_create $via [$tech findLayer $layer] {*}$box
    }
    return $via
}

# Paths of a wire, each a list of its layer, wire type, rule and items. An item is a point
# {point x y}, a point with extension {point_ext x y ext}, a via {via VIA} or {tech_via VIA}, a
# patch {rect dx1 dy1 dx2 dy2} or a terminal {iterm ITERM} or {bterm BTERM}.
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$path ne ""} { lappend paths $path }
            set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
            continue
        }
        switch -- $op \
            $odb::dbWireDecoder_RULE { lset path 2 [$decoder getRule]; continue } \
            $odb::dbWireDecoder_POINT { set item [concat point [$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { set item [concat point_ext [$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_VIA { set item [list via [$decoder getVia]] } \
            $odb::dbWireDecoder_TECH_VIA { set item [list tech_via [$decoder getTechVia]] } \
            $odb::dbWireDecoder_RECT { set item [concat rect [$decoder getRect]] } \
            $odb::dbWireDecoder_ITERM { set item [list iterm [$decoder getITerm]] } \
            $odb::dbWireDecoder_BTERM { set item [list bterm [$decoder getBTerm]] } \
            default { error "wire_paths: branch or short (opcode $op) in the wire of [[$wire getNet] getName]" }
        lset path 3 [concat [lindex $path 3] [list $item]]
    }
    if {$path ne ""} { lappend paths $path }
    return $paths
}

# Write paths back into a wire, replacing what it held
proc write_wire_paths {wire paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer type rule items
        if {$rule eq "NULL"} {
            $encoder newPath $layer $type
        } else {
            $encoder newPath $layer $type $rule
        }
        foreach item $items {
            set values [lrange $item 1 end]
            switch -- [lindex $item 0] {
                point - point_ext { $encoder addPoint {*}$values }
                via { $encoder addVia {*}$values }
                tech_via { $encoder addTechVia {*}$values }
                rect { $encoder addRect {*}$values }
                iterm { $encoder addITerm {*}$values }
                bterm { $encoder addBTerm {*}$values }
            }
        }
    }
    $encoder end
}

# Give the pin centred at x y one landing: an M4 path of that point alone with the given via item,
# {via VIA} for a stub via or {tech_via VIA} for a library via. Every other M4 path of that one
# point with vias and patches is dropped; M5 that ends there stays as it is. Return 1 if the wire
# changed.
proc set_pin_landing {net x y landing} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "set_pin_landing: [$net getName] is not routed" }
    set m4 [[ord::get_db_tech] findLayer M4]
    set point [list point $x $y]
    set paths [wire_paths $wire]
    set kept {}
    foreach path $paths {
        lassign $path layer type rule items
        if {$layer eq $m4 && [lindex $items 0] eq $point
            && [lsearch -not -regexp [lrange $items 1 end] {^(via|tech_via|rect) }] < 0} continue
        lappend kept $path
    }
    lappend kept [list $m4 ROUTED NULL [list $point $landing]]
    if {$kept eq $paths} { return 0 }
    write_wire_paths $wire $kept
    return 1
}

# Side of a macro's edge that a pin lies on
proc pin_side {inst iterm} {
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} { return south }
    if {[$pin yMax] == [$box yMax]} { return north }
    if {[$pin xMin] == [$box xMin]} { return west }
    if {[$pin xMax] == [$box xMax]} { return east }
    error "pin_side: [$inst getName]/[[$iterm getMTerm] getName] is not on the macro's edge"
}

# Stub vias of the fail log: cut centre 48 nm outside the edge, which keeps the cut clear of the
# macro, and pads 23 nm past the cut as in the library's own via
set stub_depth 0.048
set stub_pad 0.023

# Instances of the fail-log SRAM
proc fail_log_insts {} {
    global fail_log_master
    lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $fail_log_master} continue
        set inst
    }
}

# Signal pins of the fail log, each {iterm x y side} with the pin's centre in database units
proc fail_log_pins {} {
    set pins {}
    foreach inst [fail_log_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins [list $iterm $x $y [pin_side $inst $iterm]]
        }
    }
    return $pins
}

# Give every signal pin of the fail log a stub via (kind stub) or the library's via (kind library)
# as its landing. The library's via goes back in before the router works on a routed design,
# which would otherwise route anew to pins whose landing it does not know.
proc set_fail_log_landings {step kind} {
    global stub_depth stub_pad
    set library [list tech_via [[ord::get_db_tech] findVia VIA45]]
    set changed 0
    set pins [fail_log_pins]
    foreach pin $pins {
        lassign $pin iterm x y side
        if {$kind eq "stub"} {
            set landing [list via [stub_via $side $stub_depth $stub_pad]]
        } else {
            set landing $library
        }
        incr changed [set_pin_landing [$iterm getNet] $x $y $landing]
    }
    stage_log "$step: $changed of [llength $pins] fail-log pins given the $kind landing"
}

# Keep other M4 off each fail-log pin's stub while the router works, because the stubs are drawn
# only after each routing step: add or remove an M4 obstruction as wide as the stub, from 50 nm
# outside the edge to one spacing past the stub's end. The router holds an obstruction this
# narrow to the rules of a wire end, whose 48 nm end-of-line keepout must clear its own landing
# on the pin, and one wider would ask the wide-metal spacing there. The spacing around the
# obstruction still keeps other wires off the stub's part nearer the edge. The obstructions must
# be removed before the rules are checked or the design is saved.
set fail_log_keepouts {}
proc fail_log_keepout {action} {
    global fail_log_keepouts stub_depth stub_pad
    foreach obstruction $fail_log_keepouts {
        odb::dbObstruction_destroy $obstruction
    }
    set fail_log_keepouts {}
    if {$action eq "remove"} return
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set m4 [[ord::get_db_tech] findLayer M4]
    set near [expr {round(0.050 * $dbu)}]
    set far [expr {round(($stub_depth + $stub_pad) * $dbu) + [$m4 getSpacing]}]
    set half [expr {[$m4 getWidth] / 2}]
    foreach pin [fail_log_pins] {
        lassign $pin iterm x y side
        set box [[$iterm getInst] getBBox]
        switch -- $side {
            south { set area [list [expr {$x - $half}] [expr {[$box yMin] - $far}] [expr {$x + $half}] [expr {[$box yMin] - $near}]] }
            north { set area [list [expr {$x - $half}] [expr {[$box yMax] + $near}] [expr {$x + $half}] [expr {[$box yMax] + $far}]] }
            west { set area [list [expr {[$box xMin] - $far}] [expr {$y - $half}] [expr {[$box xMin] - $near}] [expr {$y + $half}]] }
            east { set area [list [expr {[$box xMax] + $near}] [expr {$y - $half}] [expr {[$box xMax] + $far}] [expr {$y + $half}]] }
        }
        lappend fail_log_keepouts [odb::dbObstruction_create $block $m4 {*}$area]
    }
}

# Markers of the router's checker that lie exactly on a stub via's M4. The checker counts the
# stub's wrong-way M4 against RIGHTWAYONGRIDONLY, a rule that binds right-way wires alone, and the
# sign-off checker passes it. Only these markers are taken off the count.
proc stub_marker_count {report} {
    global stub_depth stub_pad
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set m4 [[ord::get_db_tech] findLayer M4]
    set boxes {}
    foreach pin [fail_log_pins] {
        lassign $pin iterm x y side
        foreach box [[stub_via $side $stub_depth $stub_pad] getBoxes] {
            if {[$box getTechLayer] ne $m4} continue
            set corners [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            lappend boxes [lmap value $corners { format %.4f [expr {$value / double($dbu)}] }]
        }
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count 0
    foreach {match x0 y0 x1 y1} [regexp -all -inline \
            {violation type: RightWayOnGridOnly\s+srcs:[^\n]*\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer M4} $text] {
        if {[list $x0 $y0 $x1 $y1] in $boxes} { incr count }
    }
    return $count
}
