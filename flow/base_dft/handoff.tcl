# base_dft constraints of one mode for the chip

set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_OUT)
set_thread_count 4
source flow/common/corners.tcl

# Read the final database and its wires with the slow corner's views, at which the modes are timed
puts "handoff: reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cells [lrange [corner_liberty_files SS] 0 end-1]
set macros [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram_256x64.lib views/rfuse_64x16_ss.lib]
foreach file [concat $cells $macros $::env(QUAD_LIB)] {
    read_liberty $file
}
read_spef $out_dir/base_dft_ss.spef

# Write the mode's constraints with the port budgets resolved against the built tree
set ::clock_tree_built 1
read_sdc constraints/base_dft/$mode.sdc
write_sdc $out_dir/base_dft_$mode.sdc
puts "handoff: wrote $out_dir/base_dft_$mode.sdc"
