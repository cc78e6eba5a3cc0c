// base_dft RTL with the macro models and the kit cells that it instantiates
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
sim/sim_hooks_pkg.sv
rtl/common/dft_pkg.sv
sim/fakeram_256x128.sv
sim/fakeram_256x64.sv
sim/fakeram7_2048x39.sv
sim/rfuse_64x16.sv
rtl/top/base_dft.sv
-y rtl/common
-y rtl/quad
-y rtl/top
tests/fuse_strobe/fuse_strobe_tb.sv
