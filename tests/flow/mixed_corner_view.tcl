# A bad input for the views' corner check: lane_quad's FF view written from a session that has
# the SS and the FF cells loaded, one scene each, as a flow with several corners would write it.
# The check must fail on it. Reads CHECK_QUAD_DB, CHECK_QUAD_SPEF, CHECK_OUT.

set_thread_count 4
source flow/common/corners.tcl

read_db $::env(CHECK_QUAD_DB)
foreach file [corner_liberty_files SS] {
    read_liberty $file
}
foreach file [lrange [corner_liberty_files FF] 0 end-1] {
    read_liberty $file
}
define_scene ss -liberty [corner_liberty_files SS]
define_scene ff -liberty [corner_liberty_files FF]

# The same constraints as the views, less the driving cells
set channel [open constraints/lane_quad/lane_quad.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
close $channel
file mkdir $::env(CHECK_OUT)
set sdc $::env(CHECK_OUT)/views_mixed.sdc
set channel [open $sdc w]
puts $channel "set sdc_mode views"
puts $channel [join $lines \n]
close $channel
read_spef $::env(CHECK_QUAD_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

write_timing_model -scene ff -library_name lane_quad_ff -cell_name lane_quad $::env(CHECK_OUT)/lane_quad_ff_mixed.lib
puts "checks: wrote $::env(CHECK_OUT)/lane_quad_ff_mixed.lib from a session with the SS and FF cells"
