# Scan description of a routed level

set_thread_count 4
set db_file $::env(HANDOFF_DB)
set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_OUT)
set partition_file [expr {[info exists ::env(HANDOFF_PARTITION_SCAN)] ? $::env(HANDOFF_PARTITION_SCAN) : ""}]
file mkdir $out_dir

# Take the flow's own walk from a clock pin to its port, with the spine's clock multiplexer at the top
source flow/common/scan.tcl
if {$level eq "base_dft"} { source flow/base_dft/clock_mux.tcl }

puts "scan: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "scan: $db_file holds [$block getName], not $level" }

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "scan: FAULT $text"
}

# Read the partition's description: its chains with their segments, and each flop's shift position
set partition_chains [dict create]
set partition_order [dict create]
if {$partition_file ne ""} {
    set channel [open $partition_file]
    foreach line [split [read $channel] \n] {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            chain {
                dict set partition_chains [lindex $fields 1] [dict create out [lindex $fields 3] length [lindex $fields 5] \
                    lockups [lindex $fields 7] inverting [lindex $fields 9] parts {}]
            }
            segment - lockup {
                dict with partition_chains [lindex $fields 1] { lappend parts $fields }
            }
        }
    }
    close $channel
    set channel [open [file rootname $partition_file]_scan.order]
    foreach line [split [read $channel] \n] {
        set fields [split $line " "]
        if {[llength $fields] == 3} { dict lappend partition_order [lindex $fields 0] [lindex $fields 2] }
    }
    close $channel
    puts "scan: partition chains from $partition_file: [dict size $partition_chains]"
}

# Find the chain elements that a net reaches through buffers and inverters
proc next_elements {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[scan_is_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
                lappend found [list lockup $inst $inverted]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend found [list partition [list $inst $chain] $inverted]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)\w*x} $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                set flip [regexp {^(CK)?INV} $master]
                if {$next ne "NULL"} { lappend queue [list $next [expr {$inverted ^ $flip}]] }
            }
        }
    }
    return $found
}

# Trace each chain from its scan input, cutting it into segments by clock tree
set flops 0
foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} { incr flops }
}
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { lappend chains $chain }
}
set chains [lsort -integer $chains]
set records {}
set order {}
set on_chain 0
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parts {}
    set segment {}
    set length 0
    set lockups 0
    set inverting 0
    set out ""
    while {$out eq ""} {
        set found [next_elements $net]
        if {[llength $found] != 1} {
            fault "chain $chain reaches [llength $found] chain elements after $length flops"
            break
        }
        lassign [lindex $found 0] kind item inverted
        set inverting [expr {$inverting ^ $inverted}]
        if {$kind ne "flop" && [llength $segment]} {
            lappend parts $segment
            set segment {}
        }
        switch $kind {
            port {
                set out $item
            }
            lockup {
                set root [scan_clock_root [$item findITerm CLK]]
                lappend parts [list lockup $chain [$item getName] [[$item getMaster] getName] $root]
                incr lockups
                set net [[$item findITerm Q] getNet]
            }
            flop {
                set root [scan_clock_root [$item findITerm CLK]]
                if {[llength $segment] && [lindex $segment 3] ne $root} {
                    fault "chain $chain changes from the [lindex $segment 3] tree to the $root tree at [$item getName] without a lockup latch"
                    lappend parts $segment
                    set segment {}
                }
                if {![llength $segment]} { set segment [list segment $chain $level $root 0 [$item getName] ""] }
                lset segment 4 [expr {[lindex $segment 4] + 1}]
                lset segment 6 [$item getName]
                lappend order [list $chain $length [$item getName]]
                incr length
                incr on_chain
                set inverting [expr {!$inverting}]
                set net [[$item findITerm QN] getNet]
                if {$net eq "NULL"} {
                    fault "chain $chain ends at [$item getName], whose QN is open"
                    break
                }
            }
            partition {
                lassign $item inst sub
                set name [$inst getName]
                if {![dict exists $partition_chains $sub]} {
                    fault "chain $chain enters $name at scan_in\[$sub\], and no description of that chain was given"
                    break
                }
                set entry [dict get $partition_chains $sub]
                foreach part [dict get $entry parts] {
                    lset part 1 $chain
                    if {[lindex $part 0] eq "segment"} {
                        lset part 2 $name
                        lset part 5 $name/[lindex $part 5]
                        lset part 6 $name/[lindex $part 6]
                    } else {
                        lset part 2 $name/[lindex $part 2]
                    }
                    lappend parts $part
                }
                foreach flop [dict get $partition_order $sub] {
                    lappend order [list $chain $length $name/$flop]
                    incr length
                }
                incr lockups [dict get $entry lockups]
                set inverting [expr {$inverting ^ [dict get $entry inverting]}]
                set exit [$inst findITerm [dict get $entry out]]
                if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
                    fault "chain $chain leaves $name at [dict get $entry out], which is not connected"
                    break
                }
                set net [$exit getNet]
            }
        }
        if {$length > 1000000} {
            fault "chain $chain does not end"
            break
        }
    }
    if {$out ne "" && $out ne "scan_out\[$chain\]"} { fault "chain $chain ends at $out" }
    lappend records [list chain $chain "scan_in\[$chain\]" $out length $length lockups $lockups inverting $inverting] {*}$parts
    puts "scan: chain $chain: $length flops, $lockups lockup latches, [llength [lsearch -all -index 0 $parts segment]] segments, out at $out"
}
if {$on_chain != $flops} { fault "[expr {$flops - $on_chain}] of $level's own $flops scan flops are on no chain" }

# Write the description and the shift order, fields separated by single spaces
# A chain's record comes first, then its segments and lockup latches in shift order.
set channel [open $out_dir/$level.scan w]
puts $channel "design $level"
puts $channel "source [file normalize $db_file]"
puts $channel "shift_enable scan_en 1"
if {[$block findBTerm test_mode] ne "NULL"} { puts $channel "constant test_mode 1" }
puts $channel "chains [llength $chains]"
foreach record $records {
    puts $channel [join $record " "]
}
close $channel
set channel [open $out_dir/${level}_scan.order w]
foreach line $order {
    puts $channel [join $line " "]
}
close $channel
puts "scan: wrote $out_dir/$level.scan and $out_dir/${level}_scan.order"

if {[llength $faults]} {
    error "scan: [llength $faults] faults in the chains of $level"
}
puts "scan: PASS [llength $chains] chains of $level, $on_chain own scan flops, [llength $order] in all"
