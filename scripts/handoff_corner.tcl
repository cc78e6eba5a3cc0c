# Parasitics and timing view of a routed level at one corner

set_thread_count 4
set db_file $::env(HANDOFF_DB)
set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set suffix [string tolower $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir $work_dir
source flow/common/corners.tcl

puts "handoff: reading $db_file for the $corner corner"
read_db $db_file
if {[[ord::get_db_block] getName] ne $level} { error "handoff: $db_file holds [[ord::get_db_block] getName], not $level" }

# Extract the wires under this corner's name
# The kit has one set of extraction rules, so every corner's file holds the same wires.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $out_dir/${level}_$suffix.spef
write_spef $spef
puts "handoff: wrote $spef"

# Stop here unless this level's timing view is written from this session
if {![info exists ::env(HANDOFF_CONSTRAINTS)]} { exit }

# Read this corner's cells and the views of the macros alone, since a view written with several
# corners loaded takes the slow clock-to-output at every corner
foreach file [concat [corner_liberty_files $corner] $::env(HANDOFF_LIBS)] {
    read_liberty $file
}
read_spef $spef

# Time every mode's arcs from the constraints less their driving cells, without the case
# analysis of any one mode. A driving cell on a clock port would count its delay into every arc
# of the view, and the chip adds its own drivers.
set channel [open $::env(HANDOFF_CONSTRAINTS)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set sdc $work_dir/${level}_views_$suffix.sdc
set channel [open $sdc w]
puts $channel "set sdc_mode views"
puts $channel [join $kept \n]
close $channel
puts "handoff: dropped [expr {[llength $lines] - [llength $kept]}] driving-cell lines into $sdc"
set ::clock_tree_built 1
read_sdc $sdc

# Write the view
set name ${level}_$suffix
write_timing_model -library_name $name -cell_name $level $out_dir/$name.lib
puts "handoff: wrote $out_dir/$name.lib"
