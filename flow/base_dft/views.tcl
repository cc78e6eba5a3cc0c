# base_dft timing view of one corner

set corner $::env(FLOW_CORNER)
set suffix [string tolower $corner]
set_thread_count 4
source flow/common/stage.tcl
source flow/common/corners.tcl

# Read the final database with this corner's cells, macros and partition view alone, since a
# view written with several corners loaded takes the slow clock-to-output at every corner.
# The SRAMs have a typical view only, which serves every corner.
read_db $build_dir/final.odb
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cells [lrange [corner_liberty_files $corner] 0 end-1]
set macros [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram_256x64.lib views/rfuse_64x16_$suffix.lib]
foreach file [concat $cells $macros $::env(QUAD_LIB)] {
    read_liberty $file
}
stage_log "partition view $::env(QUAD_LIB)"

# Time every mode's arcs, without the case analysis of any one mode, from the constraints less
# their driving cells. A driving cell on the clock ports would count its delay into every arc
# of the view, and the chip adds its own drivers.
set view_dir $build_dir/views
set name base_dft_$suffix
set sdc $build_dir/views_$suffix.sdc
set channel [open constraints/base_dft/base_dft.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set channel [open $sdc w]
puts $channel "set sdc_mode views"
puts $channel [join $kept \n]
close $channel
stage_log "dropped [expr {[llength $lines] - [llength $kept]}] driving-cell lines into $sdc"
read_spef $view_dir/base_dft.spef
set ::clock_tree_built 1
read_sdc $sdc

# Write the view
write_timing_model -library_name $name -cell_name base_dft $view_dir/$name.lib
stage_log "wrote $view_dir/$name.lib"
