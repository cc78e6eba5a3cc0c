# base_dft routed picture

set build_dir $::env(FLOW_BUILD)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Read the views and the final layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_2048x39.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef views/rfuse_64x16.lef
read_lef $::env(QUAD_LEF)
read_def $build_dir/final.def

# Save the whole die with its signal wires, without the supply mesh, which hides them at this scale
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/base_dft_routed.png
puts "flow: saved $build_dir/base_dft_routed.png"
