# Netlists and abstract of a routed level

set_thread_count 4
set db_file $::env(HANDOFF_DB)
set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

puts "handoff: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "handoff: $db_file holds [$block getName], not $level" }

# Find the cells without signal pins (fill, decaps, taps), which neither netlist lists
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
set left_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr left_out }
}
puts "handoff: [llength [$block getInsts]] instances, $left_out of them physical cells left out of the netlists"

# Write the netlist without and with supply pins
write_verilog -remove_cells $physical $out_dir/$level.v
puts "handoff: wrote $out_dir/$level.v"
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/$level.pg.v
puts "handoff: wrote $out_dir/$level.pg.v"

# Write the abstract, where this level writes its own
if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    puts "handoff: wrote $out_dir/$level.lef"
}
