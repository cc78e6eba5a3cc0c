# Lane port cells

# Find the port cell that the RTL puts between each lane port and its partition pin, and return
# {inst north x} for each, x being the pin's centre in database units
proc find_lane_port_cells {} {
    set db_block [ord::get_db_block]
    set cells {}
    foreach bterm [$db_block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(tsv_rx|tsv_tx|phy_rx|phy_tx)\[(\d+)\]$} $name -> bus bit]} continue
        set pins [[$bterm getNet] getITerms]
        if {[llength $pins] != 1} { error "ports: $name reaches [llength $pins] pins, not one port cell" }
        set cell [[lindex $pins 0] getInst]
        if {[[$cell getMaster] isBlock]} { error "ports: $name reaches the partition pin [[lindex $pins 0] getName] without a port cell" }
        set inner [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
        set pin ""
        foreach iterm [[[$cell findITerm $inner] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
        }
        if {$pin eq ""} { error "ports: the port cell [$cell getName] of $name reaches no partition pin" }
        set box [$pin getBBox]
        lappend cells [list $cell [string match tsv_* $bus] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    stage_log "found [llength $cells] lane port cells"
    return $cells
}

# Put a cell of the given master between each repair port and its partition pin, and return
# {inst north x} for each, x being the pin's centre in database units
proc insert_lane_port_cells {master_name} {
    set db_block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "ports: no master $master_name" }
    set cells {}
    foreach bterm [$db_block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(tsv_rep_data|tsv_rep_valid)\[(\d+)\]$} $name -> bus bit]} continue
        set port_net [$bterm getNet]
        set pins [$port_net getITerms]
        if {[llength $pins] != 1} { error "ports: $name reaches [llength $pins] pins, not one partition pin" }
        set pin [lindex $pins 0]
        set cell [odb::dbInst_create $db_block $master "lane_port_${bus}_$bit"]
        set inner_net [odb::dbNet_create $db_block "lane_pin_${bus}_$bit"]
        $pin disconnect
        $pin connect $inner_net
        if {[$bterm getIoType] eq "INPUT"} {
            [$cell findITerm A] connect $port_net
            [$cell findITerm Y] connect $inner_net
        } else {
            [$cell findITerm A] connect $inner_net
            [$cell findITerm Y] connect $port_net
        }
        set box [$pin getBBox]
        lappend cells [list $cell [string match tsv_* $bus] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    stage_log "inserted [llength $cells] repair port cells ($master_name)"
    return $cells
}

# Place each cell in the strip on its side, at its pin's x or as near as the rows allow, and fix
# it there. The strip's rows are tried from the partition's edge outwards, at each offset from
# the pin's x in turn, so that a cell moves off its x only where every row is taken there.
proc place_lane_port_cells {cells north_edge south_edge window_um} {
    set db_block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Rows of each strip, nearest the partitions first
    set strip_rows {1 {} 0 {}}
    foreach row [$db_block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $north_edge} {
            dict lappend strip_rows 1 [list $row [$box yMin]]
        } elseif {[$box yMax] <= $south_edge} {
            dict lappend strip_rows 0 [list $row [expr {-[$box yMin]}]]
        }
    }
    foreach side {0 1} {
        dict set strip_rows $side [lmap item [lsort -integer -index 1 [dict get $strip_rows $side]] { lindex $item 0 }]
    }

    # Mark the sites that taps and other fixed cells hold in those rows
    set site [[lindex [dict get $strip_rows 1] 0] getSpacing]
    array set taken {}
    foreach inst [$db_block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
        set box [$inst getBBox]
        if {[$box yMin] < $north_edge && [$box yMax] > $south_edge} continue
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
            set taken([$box yMin],[expr {$x / $site}]) 1
        }
    }

    set window [expr {int($window_um * $dbu / $site)}]
    set farthest 0
    foreach item [lsort -integer -index 2 $cells] {
        lassign $item inst north x
        set width [[$inst getMaster] getWidth]
        set sites [expr {$width / $site}]
        set spot ""
        for {set step 0} {$step <= 2 * $window && $spot eq ""} {incr step} {
            set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
            foreach row [dict get $strip_rows $north] {
                set box [$row getBBox]
                set first [expr {([$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site) / $site + $offset}]
                if {$first * $site < [$box xMin] || ($first + $sites) * $site > [$box xMax]} continue
                set free 1
                for {set index $first} {$index < $first + $sites} {incr index} {
                    if {[info exists taken([$box yMin],$index)]} { set free 0; break }
                }
                if {!$free} continue
                set spot [list $row $first]
                break
            }
        }
        if {$spot eq ""} { error "ports: no site within $window_um um of the pin for [$inst getName]" }
        lassign $spot row first
        set y [[$row getBBox] yMin]
        for {set index $first} {$index < $first + $sites} {incr index} {
            set taken($y,$index) 1
        }
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$first * $site}] $y
        $inst setPlacementStatus FIRM
        set farthest [expr {max($farthest, abs($first * $site + $width / 2 - $x))}]
    }
    stage_log [format "placed %d lane port cells in the strips, the farthest %.3f um off its pin's x" \
        [llength $cells] [expr {double($farthest) / $dbu}]]
}
