# lane_quad clock tree

source flow/lane_quad/setup.tcl
source flow/common/reports.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/common/figures.tcl
source tools/layout_hooks.tcl
# Open the stage under a named mode, so that the repair modes can stand beside it
set_mode layout
stage_open place $::env(FLOW_SDC)
flow_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
set sram_clock_pins [sram_clock_detach $sram_master clk]

# Build the core_clk and wrck trees
# Strong buffers on M5 keep the insertion delay short. The skew bound leaves room inside the
# port check of 5% of the period, and a slew limit of 60 ps at SS keeps the register clock pins
# well under sign-off's 60 ps at TT.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}[hook_tree_options 40 60]
report_cts -out_file $build_dir/cts.tree.rpt

# Hang the SRAM clock pins on the register tree
sram_clock_attach $sram_clock_pins core_clk

# Read the constraints again, so that the port budgets count from the built tree, and those of
# the repair modes
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_modes $repair_modes
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/cts.skew.rpt
report_clock_latency -digits 1 >> $build_dir/cts.skew.rpt

# Repair setup, then hold in every scene
# The hold margin covers the 4 to 6 ps that a block loses when it is timed flat in the top. The
# setup margin keeps 3 ps in hand for the few picoseconds by which the layout's timer and sign-off
# differ on extracted wires.
set hold_margin 6
set setup_margin 3
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_stage cts
stage_add_figures cts [concat [scene_figures] [clock_group_figures] [clock_figures] [cell_figures]]
stage_save cts
