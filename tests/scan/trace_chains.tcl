# Scan chain tracer

proc usage {} {
    puts stderr "usage: tclsh trace_chains.tcl -netlist FILE -top NAME -chains N -out DIR \[-report FLOW_LOG \[-report-chains LIST\]\]\
        \[-require MASTER\] \[-module FILE \[-module-report FLOW_LOG\]\] ..."
    exit 2
}

# A -module-report belongs to the -module before it
set options [dict create -report "" -report-chains "" -require ""]
set module_files {}
foreach {name value} $argv {
    switch -- $name {
        -netlist - -top - -chains - -out - -report - -report-chains - -require {
            dict set options $name $value
        }
        -module {
            lappend module_files [list $value ""]
        }
        -module-report {
            if {![llength $module_files]} usage
            lset module_files end 1 $value
        }
        default usage
    }
}
foreach name {-netlist -top -chains -out} {
    if {![dict exists $options $name]} usage
}
set netlist_file [dict get $options -netlist]
set top [dict get $options -top]
set chains [dict get $options -chains]
set out_dir [dict get $options -out]
set report_file [dict get $options -report]
set report_chains [dict get $options -report-chains]
set required [dict get $options -require]

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "scan trace: FAULT $text"
}

# Keep the text of every module in the netlists
set bodies [dict create]
set reports [dict create]
proc read_netlist {file report} {
    global bodies reports
    puts "scan trace: reading $file"
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    foreach {match name} [regexp -all -inline -line -indices {^\s*module\s+(\S+?)\s*[(;]} $text] {
        set name [string range $text {*}$name]
        if {[dict exists $bodies $name]} {
            fault "module $name is defined in [lindex [dict get $bodies $name] 0] and again in $file"
            continue
        }
        set start [lindex $match 0]
        set end [string first "endmodule" $text $start]
        if {$end < 0} { set end [string length $text] }
        dict set bodies $name [list $file [string range $text $start [expr {$end - 1}]]]
        if {$report ne ""} { dict set reports $name [list $report ""] }
        lappend found $name
    }
    return $found
}

foreach entry $module_files {
    lassign $entry file report
    set names [read_netlist $file $report]
    if {![llength $names]} { fault "$file holds no module" }
}
read_netlist $netlist_file ""
if {![dict exists $bodies $top]} {
    puts "scan trace: FAIL no module $top in $netlist_file"
    exit 1
}

# Bits of a declared name, from the first index of its range to the last
proc range_bits {name first last} {
    set bits {}
    set step [expr {$first >= $last ? -1 : 1}]
    for {set index $first} {$index != $last + $step} {incr index $step} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

# Bit nets of a port connection, leftmost first, with constants as empty names
proc connection_bits {module expression} {
    global widths
    set expression [string trim $expression]
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set bits {}
        foreach item [split $inner ","] {
            lappend bits {*}[connection_bits $module $item]
        }
        return $bits
    }
    if {[regexp {^(\d+)'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+$} $expression -> size]} {
        return [lrepeat $size ""]
    }
    if {[regexp {^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$} $expression -> name first last]} {
        return [range_bits $name $first $last]
    }
    if {[regexp {^\\\S+$|^[A-Za-z_][\w$]*(\[\d+\])?$} $expression]} {
        if {[dict exists $widths($module) $expression]} { return [dict get $widths($module) $expression] }
        return [list $expression]
    }
    error "cannot read the connection $expression"
}

# Read one module's statements
# A chain passes scan flops, latches, buffers, inverters and instances of the modules read here.
proc read_module {module} {
    global bodies required loads flops latches drivers inverting sources ports widths required_counts hierarchy
    set body [lindex [dict get $bodies $module] 1]
    foreach table {loads flops latches drivers inverting sources ports widths hierarchy} {
        set ${table}($module) [dict create]
    }
    set statements {}
    set count 0
    set required_counts($module) 0
    set unparsed 0

    # Declarations first, so that a bus named whole in a connection can be split into bits
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {[regexp {^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> kind first last names]} {
            foreach name [split $names ","] {
                set name [string trim $name]
                if {$name eq ""} continue
                set bits [expr {$first eq "" ? [list $name] : [range_bits $name $first $last]}]
                if {$first ne ""} { dict set widths($module) $name $bits }
                if {$kind ne "wire"} { dict set ports($module) $name [list $kind $bits] }
            }
            continue
        }
        if {$statement ne "" && ![regexp {^module\M} $statement]} { lappend statements $statement }
    }

    foreach statement $statements {
        if {[regexp {^assign\s+(\\\S+|[\w\[\]\.$]+)\s*=\s*(\\\S+|[\w\[\]\.$]+)$} $statement -> target source]} {
            dict set drivers($module) assign:$target $target
            dict set inverting($module) assign:$target 0
            dict set sources($module) $target $source
            dict lappend loads($module) $source [list buffer assign:$target]
            continue
        }
        if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*)\)$} $statement -> master inst connections]} {
            if {[incr unparsed] <= 3} { puts "scan trace: cannot read [string range $statement 0 80]" }
            continue
        }
        incr count
        if {$master eq $required} { incr required_counts($module) }
        set pins [dict create]
        foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
            dict set pins $pin $net
        }

        # Instances of a traced module join their chains by the scan ports
        if {[dict exists $pins scan_in]} {
            if {![dict exists $bodies $master]} {
                fault "$inst in $module is a $master with chains of its own, and no netlist of $master was given"
                continue
            }
            if {![info exists ports($master)]} { read_module $master }
            set ends [dict create]
            foreach pin {scan_in scan_out} {
                if {![dict exists $ports($master) $pin]} {
                    fault "$master has no port $pin, so $inst in $module cannot be traced"
                    continue
                }
                set port_bits [lindex [dict get $ports($master) $pin] 1]
                set net_bits {}
                if {[dict exists $pins $pin] && [catch {connection_bits $module [dict get $pins $pin]} net_bits]} {
                    fault "$inst in $module: $net_bits at $pin"
                    continue
                }
                if {[llength $net_bits] != [llength $port_bits]} {
                    fault "$inst in $module connects [llength $net_bits] bits to $pin of $master, which has [llength $port_bits]"
                    continue
                }
                foreach port_bit $port_bits net $net_bits {
                    if {$net eq ""} continue
                    if {$pin eq "scan_in"} {
                        dict lappend loads($module) $net [list instance $inst $port_bit]
                    } else {
                        dict set ends $port_bit $net
                    }
                }
            }
            dict set hierarchy($module) $inst [list $master $ends]
            continue
        }

        foreach pin {SI QN D Q CLK} {
            if {![dict exists $pins $pin]} { dict set pins $pin "" }
        }
        if {[regexp {^SDF[HL]x} $master]} {
            dict set flops($module) $inst [list $master [dict get $pins QN] [dict get $pins CLK]]
            dict lappend loads($module) [dict get $pins SI] [list flop $inst]
        } elseif {[regexp {^D[HL]Lx} $master]} {
            dict set latches($module) $inst [list $master [dict get $pins Q] [dict get $pins CLK]]
            dict lappend loads($module) [dict get $pins D] [list latch $inst]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)\w*x} $master] && [dict exists $pins A] && [dict exists $pins Y]} {
            dict set drivers($module) $inst [dict get $pins Y]
            dict set inverting($module) $inst [regexp {^(CK)?INV} $master]
            dict set sources($module) [dict get $pins Y] [dict get $pins A]
            dict lappend loads($module) [dict get $pins A] [list buffer $inst]
        }
    }
    puts "scan trace: $module: $count instances, [dict size $flops($module)] scan flops,\
        [dict size $latches($module)] latches, [dict size $hierarchy($module)] instances of traced modules"
    if {$unparsed} { fault "$unparsed statements of $module could not be read" }
}

# The net at the root of a clock tree, above every buffer and inverter
# Clock tree synthesis splits a net into leaves, so a lockup latch and the flop before it are
# compared by their roots.
proc clock_root {module net} {
    global sources
    set seen [dict create]
    while {[dict exists $sources($module) $net] && ![dict exists $seen $net]} {
        dict set seen $net 1
        set net [dict get $sources($module) $net]
    }
    return $net
}

# The chain elements that a net reaches through buffers and inverters, each with its inversions
proc next_elements {module net} {
    global loads drivers inverting
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[regexp {^scan_out\[\d+\]$} $net]} { lappend found [list port $net $inverted] }
        if {![dict exists $loads($module) $net]} continue
        foreach load [dict get $loads($module) $net] {
            lassign $load kind inst bit
            if {$kind eq "buffer"} {
                lappend queue [list [dict get $drivers($module) $inst] [expr {$inverted ^ [dict get $inverting($module) $inst]}]]
            } elseif {$kind eq "instance"} {
                lappend found [list $kind [list $inst $bit] $inverted]
            } else {
                lappend found [list $kind $inst $inverted]
            }
        }
    }
    return $found
}

# Chain index of a scan port bit
proc chain_index {bit} {
    if {[regexp {\[(\d+)\]$} $bit -> index]} { return $index }
    return 0
}

# Trace every chain of a module from its scan_in bits
# Each chain is a dict: flops and lockups of the module itself, inverters, the end port, the
# instances passed with their chains, and the flops in shift order with hierarchical names.
proc trace_module {module count label} {
    global flops latches hierarchy used_segments
    set on_chain [dict create]
    set traced [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        set in "scan_in\[$chain\]"
        set out "scan_out\[$chain\]"
        set net $in
        set own 0
        set lockups 0
        set inverters 0
        set order {}
        set passed {}
        set end ""
        set previous_clock ""
        set after_instance ""
        while {$end eq ""} {
            set found [next_elements $module $net]
            if {[llength $found] != 1} {
                fault "${label}chain $chain ends after [llength $order] flops at net $net, which reaches [llength $found] chain elements"
                break
            }
            lassign [lindex $found 0] kind inst inverted
            incr inverters $inverted
            switch $kind {
                port {
                    if {$label eq "" && $inst ne $out} { fault "chain $chain ends at $inst instead of $out" }
                    set end $inst
                }
                latch {
                    lassign [dict get $latches($module) $inst] master q clock
                    if {![string match DLL* $master]} {
                        fault "${label}chain $chain passes $inst, a $master, which is open while its clock is high"
                    }
                    if {$after_instance ne ""} {
                        puts "scan trace: ${label}chain $chain: lockup $inst follows $after_instance, whose clock is not compared"
                    } elseif {[clock_root $module $clock] ne $previous_clock} {
                        fault "${label}chain $chain: lockup $inst is not clocked from the tree of the flop before it"
                    }
                    incr lockups
                    set net $q
                }
                flop {
                    lassign [dict get $flops($module) $inst] master qn clock
                    if {[dict exists $on_chain $inst]} {
                        fault "${label}chain $chain reaches $inst again, which is on chain [dict get $on_chain $inst]"
                        break
                    }
                    if {[string match SDFL* $master]} { fault "${label}chain $chain holds $inst, a falling-edge flop" }
                    dict set on_chain $inst $chain
                    lappend order $inst
                    incr own
                    set previous_clock [clock_root $module $clock]
                    set after_instance ""
                    set net $qn
                    if {$net eq ""} {
                        fault "${label}chain $chain ends at $inst, whose QN is open"
                        break
                    }
                }
                instance {
                    lassign $inst inst bit
                    lassign [dict get $hierarchy($module) $inst] master ends
                    if {[dict exists $used_segments $module/$inst/$bit]} {
                        fault "${label}chain $chain reaches $bit of $inst again"
                        break
                    }
                    dict set used_segments $module/$inst/$bit $chain
                    set segment [dict get [module_chains $master] [chain_index $bit]]
                    lappend passed [list $inst $master [chain_index $bit] [llength $order]]
                    incr inverters [dict get $segment inverters]
                    foreach flop [dict get $segment order] { lappend order $inst/$flop }
                    set previous_clock ""
                    set after_instance $inst
                    set exit [dict get $segment end]
                    if {$exit eq "" || ![dict exists $ends $exit]} {
                        fault "${label}chain $chain ends inside $inst, whose chain [chain_index $bit] reaches no connected scan_out"
                        break
                    }
                    set net [dict get $ends $exit]
                }
            }
        }
        dict set traced $chain [dict create own $own lockups $lockups inverters $inverters end $end \
            passed $passed order $order]
    }
    if {[dict size $on_chain] != [dict size $flops($module)]} {
        fault "${label}[expr {[dict size $flops($module)] - [dict size $on_chain]}] of [dict size $flops($module)] scan flops are on no chain"
    }
    return $traced
}

# Flow report lines per chain: flops and lockup latches
proc read_report {file} {
    set lengths [dict create]
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^flow: chain (\d+): (\d+) flops, (\d+) lockup latches} $line -> chain length lockups]} {
            dict set lengths $chain [list $length $lockups]
        }
    }
    close $handle
    return $lengths
}

# Compare a module's own flops and lockups on each chain with its flow report
# The report lists the chains of -report-chains in that order, or else every chain. The expected
# length of a chain is its own flops as reported, or as traced on a chain that the report does not
# list, plus the expected length of every chain of an instance that it passes.
set report_lines {}
proc check_lengths {module traced label} {
    global reports report_lines
    set listed [dict create]
    if {[dict exists $reports $module]} {
        lassign [dict get $reports $module] file mapping
        if {$mapping eq ""} { set mapping [dict keys $traced] }
        set flow_lengths [read_report $file]
        set index 0
        foreach chain $mapping {
            if {[dict exists $flow_lengths $index]} {
                dict set listed $chain [dict get $flow_lengths $index]
            } else {
                fault "${label}the flow's report $file gives no length for chain $chain"
            }
            incr index
        }
    }
    dict for {chain entry} $traced {
        dict with entry {}
        set expected $own
        if {[dict exists $listed $chain]} {
            lassign [dict get $listed $chain] expected flow_lockups
            if {$expected != $own || $flow_lockups != $lockups} {
                fault "${label}chain $chain: the flow reported $expected flops and $flow_lockups lockup latches,\
                    the netlist has $own and $lockups"
            }
        }
        set through {}
        foreach item $passed {
            lassign $item inst master sub_chain
            set segment [dict get [module_chains $master] $sub_chain]
            incr lockups [dict get $segment lockups]
            incr expected [dict get $segment expected]
            lappend through "$inst chain $sub_chain"
        }
        dict set traced $chain lockups $lockups
        dict set traced $chain expected $expected
        set line "${label}chain $chain: [llength $order] flops, $lockups lockup latches, $inverters inverters between them"
        if {[llength $through]} { append line ", through [join $through {, }]" }
        if {$end ni [list "" "scan_out\[$chain\]"]} { append line ", out at $end" }
        lappend report_lines $line
        puts "scan trace: $line"
    }
    if {![dict exists $reports $module]} {
        puts "scan trace: ${label}lengths expected as traced, with no flow report to compare"
    } elseif {[dict size $listed] == [dict size $traced]} {
        puts "scan trace: ${label}lengths expected from $file"
    } else {
        set unlisted [lmap chain [dict keys $traced] { if {[dict exists $listed $chain]} continue; set chain }]
        puts "scan trace: ${label}own flops expected from $file on chains [join [dict keys $listed] {, }],\
            and as traced on chains [join $unlisted {, }]"
    }
    return $traced
}

# Chains of a sub-module, traced and checked once
set module_cache [dict create]
set used_segments [dict create]
proc module_chains {module} {
    global module_cache ports
    if {![dict exists $module_cache $module]} {
        set count [llength [lindex [dict get $ports($module) scan_in] 1]]
        set traced [trace_module $module $count "$module: "]
        dict set module_cache $module [check_lengths $module $traced "$module: "]
    }
    return [dict get $module_cache $module]
}

# Scan flops of a module with those of every instance in it
proc flop_count {module} {
    global flops hierarchy
    set count [dict size $flops($module)]
    dict for {inst entry} $hierarchy($module) {
        incr count [flop_count [lindex $entry 0]]
    }
    return $count
}

# Trace the top's chains, through the sub-modules
if {$report_file ne ""} { dict set reports $top [list $report_file $report_chains] }
read_module $top
if {$required ne "" && $required_counts($top) == 0} { fault "the netlist holds no $required" }
set traced [check_lengths $top [trace_module $top $chains ""] ""]

# Every chain of every instance must be on a chain of the level above
foreach module [concat [list $top] [dict keys $module_cache]] {
    dict for {inst entry} $hierarchy($module) {
        set master [lindex $entry 0]
        if {![dict exists $module_cache $master]} continue
        foreach chain [dict keys [dict get $module_cache $master]] {
            if {![dict exists $used_segments "$module/$inst/scan_in\[$chain\]"]} {
                fault "chain $chain of $inst ($master) is on no chain of $module"
            }
        }
    }
}

# Write the report and the bench's settings
# Each flop inverts at QN, and each inverter on the path once more.
file mkdir $out_dir
set lengths {}
set inverted {}
dict for {chain entry} $traced {
    set expected [dict get $entry expected]
    lappend lengths $expected
    lappend inverted "1'b[expr {($expected + [dict get $entry inverters]) % 2}]"
}
set netlist_files [concat [list $netlist_file] [lmap entry $module_files { lindex $entry 0 }]]
set handle [open $out_dir/scan_config.svh w]
puts $handle "// Scan chains of $top as traced in [join $netlist_files {, }]"
puts $handle "`define SCAN_TOP $top"
puts $handle "`define SCAN_CHAINS $chains"
puts $handle "`define SCAN_LENGTHS '{[join $lengths {, }]}"
puts $handle "`define SCAN_INVERTED '{[join $inverted {, }]}"
close $handle

# Write the shift order of the top, and of each sub-module alone
proc write_order {file traced} {
    set handle [open $file w]
    dict for {chain entry} $traced {
        set position 0
        foreach inst [dict get $entry order] {
            puts $handle [list $chain $position $inst]
            incr position
        }
    }
    close $handle
}
write_order $out_dir/chains.order $traced
dict for {module module_traced} $module_cache {
    write_order $out_dir/chains.$module.order $module_traced
}

# Write where each chain of an instance sits on the top's chains
set handle [open $out_dir/chains.instances w]
dict for {chain entry} $traced {
    foreach item [dict get $entry passed] {
        lassign $item inst master sub_chain position
        puts $handle [list $chain $inst $sub_chain $master $position]
    }
}
close $handle

set handle [open $out_dir/chains.rpt w]
puts $handle [join $report_lines "\n"]
foreach text $faults { puts $handle "FAULT $text" }
close $handle

if {[llength $faults]} {
    puts "scan trace: FAIL [llength $faults] faults, see $out_dir/chains.rpt"
    exit 1
}
set line "scan trace: PASS $chains chains hold all [flop_count $top] scan flops"
if {[dict size $hierarchy($top)]} {
    set masters [lmap {inst entry} $hierarchy($top) { lindex $entry 0 }]
    set parts [list "[dict size $flops($top)] in $top"]
    foreach master [lsort -unique $masters] {
        lappend parts "[flop_count $master] in each of [llength [lsearch -all -exact $masters $master]] $master"
    }
    append line " ([join $parts {, }])"
}
puts $line
