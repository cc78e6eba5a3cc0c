# Yungas-DFT build

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
QUAD := $(BUILD)/lane_quad
TOP := $(BUILD)/base_dft

# RTL of each level: a file list where the RTL has one, else every source of the level
COMMON_RTL := $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv))
QUAD_RTL ?= $(if $(wildcard rtl/quad/lane_quad.f),rtl/quad/lane_quad.f,$(COMMON_RTL) $(wildcard rtl/quad/*.sv))
QUAD_RTL_FILES = $(if $(filter %.f,$(QUAD_RTL)),$(shell grep -v '^ *\(#\|//\|$$\)' $(QUAD_RTL)) $(QUAD_RTL),$(QUAD_RTL))
QUAD_SDC_DIR := constraints/lane_quad
QUAD_SDC := $(wildcard $(QUAD_SDC_DIR)/*.sdc)

COMMON_FLOW := $(wildcard flow/common/*.tcl)

.PHONY: quad-synth quad-floorplan quad-place quad-timing clean-quad

# lane_quad: synthesis
quad-synth: $(QUAD)/synth.v
$(QUAD)/synth.v: $(QUAD_RTL_FILES) $(QUAD_SDC) tools/synth.tcl
	@mkdir -p $(QUAD)
	@echo "synthesis of lane_quad"
	@$(call synthesize,lane_quad,$(QUAD),$(QUAD_SDC_DIR)/layout.sdc,$(QUAD_RTL))
	@grep -h "^cells\|^area\|^worst" $(QUAD)/synth_results.txt

# lane_quad: floorplan, SRAMs, pins, taps, power grid and scan flops
quad-floorplan: $(QUAD)/floorplan.odb
$(QUAD)/floorplan.odb: $(QUAD)/synth.v $(QUAD_SDC) $(COMMON_FLOW) \
		flow/lane_quad/setup.tcl flow/lane_quad/floorplan.tcl flow/lane_quad/pdn.tcl
	@echo "floorplan of lane_quad"
	@FLOW_BUILD=$(QUAD) FLOW_NETLIST=$(QUAD)/synth.v FLOW_SDC=$(QUAD_SDC_DIR)/layout.sdc \
		$(call layout,flow/lane_quad/floorplan.tcl,$(QUAD)/floorplan.log)

# lane_quad: global placement, scan chains, repair and legal placement
quad-place: $(QUAD)/place.odb
$(QUAD)/place.odb: $(QUAD)/floorplan.odb $(QUAD_SDC) $(COMMON_FLOW) flow/lane_quad/setup.tcl flow/lane_quad/lanes.tcl \
		flow/lane_quad/place.tcl tools/layout_hooks.tcl
	@echo "placement of lane_quad"
	@FLOW_BUILD=$(QUAD) FLOW_SDC=$(QUAD_SDC_DIR)/layout.sdc FLOW_SDC_DIR=$(QUAD_SDC_DIR) \
		$(call layout,flow/lane_quad/place.tcl,$(QUAD)/place.log)

# lane_quad: timing of the placed design in every mode, and the mission lanes
QUAD_MODES := mission lanetest wrapper shift
quad-timing: $(foreach mode,$(QUAD_MODES),$(QUAD)/place.$(mode).figures)
$(QUAD)/place.%.figures: $(QUAD)/place.odb $(QUAD_SDC) flow/lane_quad/timing.tcl
	@echo "timing of lane_quad, $* mode"
	@FLOW_BUILD=$(QUAD) FLOW_STAGE=place FLOW_MODE=$* FLOW_SDC=$(QUAD_SDC_DIR)/$*.sdc \
		$(call layout,flow/lane_quad/timing.tcl,$(QUAD)/place.$*.log)

clean-quad:
	rm -rf $(QUAD)
include mk/base_dft.mk
include mk/ci.mk
include tools/sim.mk tests/fourstate/fourstate.mk tests/fuse_strobe/fuse_strobe.mk tests/scan/scan.mk tests/bench_faults/bench_faults.mk
include mk/lane_quad_back.mk
include mk/checks.mk
include mk/signoff.mk
