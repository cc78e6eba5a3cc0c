# base_dft netlist, abstract and parasitics

set_thread_count 4
source flow/common/stage.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the final database
read_db $build_dir/final.odb
set view_dir $build_dir/views
file mkdir $view_dir

# Write the netlist without the fill
set fillers [concat {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
write_verilog -remove_cells $fillers $view_dir/base_dft.v
stage_log "wrote $view_dir/base_dft.v"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $view_dir/base_dft.lef
stage_log "wrote $view_dir/base_dft.lef"

# Extract the wires, which serves every corner, since the kit has one set of rules
# The parasitics are written last, because make takes them as the mark of the whole step.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/base_dft.spef
stage_log "wrote $view_dir/base_dft.spef"
