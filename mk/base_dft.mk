# base_dft layout targets

TOP_RTL ?= $(if $(wildcard rtl/top/base_dft.f),rtl/top/base_dft.f,$(wildcard rtl/common/*.sv rtl/top/*.sv) rtl/quad/lane_quad.sv)
TOP_RTL_FILES = $(if $(filter %.f,$(TOP_RTL)),$(shell grep -v '^ *\(#\|//\|$$\)' $(TOP_RTL)) $(TOP_RTL),$(TOP_RTL))
TOP_SDC_DIR := constraints/base_dft
TOP_SDC := $(wildcard $(TOP_SDC_DIR)/*.sdc)
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib views/rfuse_64x16_ss.lib
TOP_FLOW := flow/base_dft/setup.tcl flow/base_dft/macro_pins.tcl views/rfuse_64x16.lef

# The partition's views: its own once its flow writes them, else stand-ins made here from its
# floorplan (abstract) and from its latest placed database (timing views)
QUAD_VIEWS ?= $(QUAD)/views
QUAD_FLOORPLAN ?= $(QUAD)/floorplan.odb
QUAD_STANDIN_DB ?= $(firstword $(wildcard $(addprefix $(QUAD)/,route.odb grt.odb cts.odb)) $(QUAD)/cts.odb)
QUAD_REAL = $(wildcard $(QUAD_VIEWS)/lane_quad.lef)
TOP_QUAD_LEF = $(if $(QUAD_REAL),$(QUAD_VIEWS)/lane_quad.lef,$(TOP)/lane_quad_standin.lef)
top_quad_lib = $(if $(QUAD_REAL),$(QUAD_VIEWS)/lane_quad_$(1).lib,$(TOP)/lane_quad_standin_$(1).lib)
TOP_QUAD_LIBS = $(call top_quad_lib,ss) $(call top_quad_lib,ff)
TOP_QUAD_ENV = QUAD_LEF=$(TOP_QUAD_LEF) QUAD_LIB_SS=$(call top_quad_lib,ss) QUAD_LIB_FF=$(call top_quad_lib,ff)

TOP_STAGE_FLOW := $(COMMON_FLOW) $(TOP_FLOW) $(TOP_SDC) tools/layout_hooks.tcl

OPENROAD ?= openroad
KLAYOUT ?= klayout

.PHONY: top-synth top-floorplan top-sources top-ir-early top-image top-views top-place top-cts \
	top-route top-final top-gds top-handoff-views top-handoff top-timing top-route-image clean-top

# base_dft: synthesis
top-synth: $(TOP)/synth.v
$(TOP)/synth.v: $(TOP_RTL_FILES) $(TOP_SDC) tools/synth.tcl
	@mkdir -p $(TOP)
	@echo "synthesis of base_dft"
	@$(call synthesize,base_dft,$(TOP),$(TOP_SDC_DIR)/layout.sdc,$(TOP_RTL),-blackbox lane_quad $(addprefix -lib ,$(TOP_MACRO_LIBS)))
	@grep -h "^cells\|^area\|^worst" $(TOP)/synth_results.txt

# base_dft: stand-in views of the partition
$(TOP)/lane_quad_standin.lef: $(QUAD_FLOORPLAN) flow/base_dft/quad_standin.tcl
	@mkdir -p $(TOP)
	@echo "stand-in abstract of lane_quad from $(QUAD_FLOORPLAN)"
	@QUAD_FLOORPLAN=$(QUAD_FLOORPLAN) FLOW_BUILD=$(TOP) \
		$(call layout,flow/base_dft/quad_standin.tcl,$(TOP)/quad_standin.log)

$(TOP)/lane_quad_standin_%.lib: $(QUAD_STANDIN_DB) flow/base_dft/quad_standin_lib.tcl $(QUAD_SDC) flow/common/corners.tcl
	@mkdir -p $(TOP)
	@echo "stand-in $* timing view of lane_quad from $(QUAD_STANDIN_DB)"
	@QUAD_DB=$(QUAD_STANDIN_DB) QUAD_CORNER=$(shell echo $* | tr a-z A-Z) QUAD_VIEW=$@ \
		$(call layout,flow/base_dft/quad_standin_lib.tcl,$(TOP)/quad_standin_$*.log)

top-views: $(TOP_QUAD_LEF) $(TOP_QUAD_LIBS)
	@echo "lane_quad views: $(TOP_QUAD_LEF) $(TOP_QUAD_LIBS)"

# base_dft: floorplan, partitions, macros, pins, taps and power grid
top-floorplan: $(TOP)/floorplan.odb
$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP_QUAD_LEF) $(COMMON_FLOW) $(TOP_FLOW) \
		flow/base_dft/floorplan.tcl flow/base_dft/pdn.tcl
	@echo "floorplan of base_dft"
	@FLOW_BUILD=$(TOP) FLOW_NETLIST=$(TOP)/synth.v QUAD_LEF=$(TOP_QUAD_LEF) \
		$(call layout,flow/base_dft/floorplan.tcl,$(TOP)/floorplan.log)
	@grep "^flow: \(die\|partition\|channels\|strips\)" $(TOP)/floorplan.log

# base_dft: source points under the bumps, for sign-off's power.sources and the IR analysis
top-sources: $(TOP)/power_sources.toml
$(TOP)/power_sources.toml: $(TOP)/floorplan.odb $(TOP_FLOW) flow/base_dft/bump_sources.tcl
	@echo "bump sources of base_dft"
	@FLOW_BUILD=$(TOP) QUAD_LEF=$(TOP_QUAD_LEF) \
		$(call layout,flow/base_dft/bump_sources.tcl,$(TOP)/bump_sources.log)

# base_dft: the committed copy of the sources that sign-off reads, and its check
TOP_SOURCES_COPY := signoff/base_dft_sources.toml
.PHONY: top-sources-update top-sources-check
top-sources-update: $(TOP)/power_sources.toml
	cp $< $(TOP_SOURCES_COPY)
top-sources-check: $(TOP)/power_sources.toml
	@cmp -s $< $(TOP_SOURCES_COPY) || { echo "$(TOP_SOURCES_COPY) differs from $<: run make top-sources-update"; exit 1; }
	@echo "$(TOP_SOURCES_COPY) matches the floorplan's bumps"

# base_dft: static IR drop of the floorplan's grid with estimated currents
top-ir-early: $(TOP)/ir_early.rpt
$(TOP)/ir_early.rpt: $(TOP)/floorplan.odb $(TOP)/power_sources.toml $(TOP_FLOW) flow/base_dft/ir_early.tcl
	@echo "early IR analysis of base_dft"
	@FLOW_BUILD=$(TOP) QUAD_LEF=$(TOP_QUAD_LEF) \
		$(call layout,flow/base_dft/ir_early.tcl,$(TOP)/ir_early.log)
	@cat $@

# base_dft: pictures of the floorplan and grid
top-image: $(TOP)/floorplan.png
$(TOP)/floorplan.png: $(TOP)/floorplan.odb flow/base_dft/image.tcl
	@echo "pictures of the base_dft floorplan"
	@QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TOP) QUAD_LEF=$(TOP_QUAD_LEF) \
		$(OPENROAD) -no_splash -exit flow/base_dft/image.tcl > $(TOP)/image.log 2>&1 \
		|| { tail -20 $(TOP)/image.log; exit 1; }

# base_dft: lane port cells, global placement, scan chains 16 and 17, repair and legal placement
top-place: $(TOP)/place.odb
$(TOP)/place.odb: $(TOP)/floorplan.odb $(TOP_QUAD_LIBS) $(TOP_STAGE_FLOW) flow/base_dft/ports.tcl \
		flow/base_dft/clock_mux.tcl flow/base_dft/place.tcl
	@echo "placement of base_dft"
	@FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC_DIR)/layout.sdc $(TOP_QUAD_ENV) \
		$(call layout,flow/base_dft/place.tcl,$(TOP)/place.log)

# base_dft: clock trees of core_clk and wrck, balanced to the partitions' registers, and repair
top-cts: $(TOP)/cts.odb
$(TOP)/cts.odb: $(TOP)/place.odb $(TOP_QUAD_LIBS) $(TOP_STAGE_FLOW) flow/base_dft/clock_mux.tcl \
		flow/base_dft/hierarchy.tcl flow/base_dft/cts.tcl
	@echo "clock tree of base_dft"
	@FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC_DIR)/layout.sdc $(TOP_QUAD_ENV) \
		$(call layout,flow/base_dft/cts.tcl,$(TOP)/cts.log)

# base_dft: global route with repair, then detailed route
top-route: $(TOP)/route.odb
$(TOP)/route.odb: $(TOP)/cts.odb $(TOP_QUAD_LIBS) $(TOP_STAGE_FLOW) flow/base_dft/hierarchy.tcl flow/base_dft/route.tcl
	@echo "routing of base_dft"
	@FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC_DIR)/layout.sdc $(TOP_QUAD_ENV) \
		$(call layout,flow/base_dft/route.tcl,$(TOP)/route.log)

# base_dft: fill and the final database and DEF that sign-off reads
top-final: $(TOP)/final.def
$(TOP)/final.def: $(TOP)/route.odb $(TOP_QUAD_LIBS) $(TOP_STAGE_FLOW) flow/base_dft/final.tcl
	@echo "fill of base_dft"
	@FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC_DIR)/layout.sdc $(TOP_QUAD_ENV) \
		$(call layout,flow/base_dft/final.tcl,$(TOP)/final.log)

# base_dft: GDS of the final DEF, merged with the cells', SRAMs' and partition's GDS. The partition
# has no stand-in GDS, so the merge waits for its own.
# The platform has no GDS of its SRAMs, which stay empty cells, as in the partition.
TOP_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	views/rfuse_64x16.lef
top-gds: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/final.def $(QUAD)/final.gds flow/base_dft/gds.py
	@echo "GDS of base_dft"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd in_def=$(abspath $(TOP)/final.def) -rd out=$(abspath $@) \
		-rd lefs="$(abspath $(TOP_GDS_LEFS) $(TOP_QUAD_LEF))" -rd gds="$(abspath $(TOP_GDS_CELLS) $(QUAD)/final.gds)" \
		-rd layer_map=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		-r flow/base_dft/gds.py > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	@grep "^gds:" $(TOP)/gds.log

# base_dft: timing of a saved stage in every mode, with the mission lanes (STAGE=place, cts, route or final)
TOP_MODES := mission lanetest wrapper shift
STAGE ?= final
top-timing: $(foreach mode,$(TOP_MODES),$(TOP)/$(STAGE).$(mode).figures)
$(TOP)/$(STAGE).%.figures: $(TOP)/$(STAGE).odb $(TOP_QUAD_LIBS) $(TOP_STAGE_FLOW) flow/base_dft/timing.tcl
	@echo "timing of base_dft at $(STAGE), $* mode"
	@FLOW_BUILD=$(TOP) FLOW_STAGE=$(STAGE) FLOW_MODE=$* FLOW_SDC=$(TOP_SDC_DIR)/$*.sdc $(TOP_QUAD_ENV) \
		$(call layout,flow/base_dft/timing.tcl,$(TOP)/$(STAGE).$*.log)

# base_dft: picture of the routed top
top-route-image: $(TOP)/base_dft_routed.png
$(TOP)/base_dft_routed.png: $(TOP)/final.def flow/base_dft/route_image.tcl
	@echo "picture of the routed base_dft"
	@QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TOP) QUAD_LEF=$(TOP_QUAD_LEF) \
		$(OPENROAD) -no_splash -exit flow/base_dft/route_image.tcl > $(TOP)/route_image.log 2>&1 \
		|| { tail -20 $(TOP)/route_image.log; exit 1; }

# Hand-off folders of both levels, one for each, with work files and logs apart
HANDOFF ?= $(BUILD)/handoff
QUAD_HANDOFF := $(HANDOFF)/lane_quad
TOP_HANDOFF := $(HANDOFF)/base_dft
HANDOFF_WORK := $(HANDOFF)/work

# base_dft: the views that chip integration reads, and the GDS, all from the final database
# They read the same partition views as the top's own stages.
TOP_CORNERS := ss tt ff
RFUSE_VIEWS := views/rfuse_64x16.lef $(foreach corner,$(TOP_CORNERS),views/rfuse_64x16_$(corner).lib)
TOP_HANDOFF_VIEWS := $(addprefix $(TOP_HANDOFF)/base_dft,.lef .v .pg.v .scan _scan.order) \
	$(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF)/base_dft_$(corner).lib $(TOP_HANDOFF)/base_dft_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),$(TOP_HANDOFF)/base_dft_$(mode).sdc) \
	$(addprefix $(TOP_HANDOFF)/,$(notdir $(RFUSE_VIEWS)))
top-handoff-views: $(TOP_HANDOFF_VIEWS)
top-handoff: $(TOP_HANDOFF)/base_dft.gds top-handoff-views
	@echo "handoff: base_dft in $(TOP_HANDOFF), $(words $(TOP_HANDOFF_VIEWS) .gds) files"

# base_dft: a copy of the GDS, which holds the kit's cells and the partition's layout
$(TOP_HANDOFF)/base_dft.gds: $(TOP)/final.gds
	@mkdir -p $(TOP_HANDOFF)
	cp $< $@

# base_dft: netlists without the physical cells, with and without supply pins, and the abstract
$(TOP_HANDOFF)/base_dft.v $(TOP_HANDOFF)/base_dft.pg.v $(TOP_HANDOFF)/base_dft.lef &: $(TOP)/final.def \
		scripts/handoff_netlist.tcl
	@echo "netlists and abstract of base_dft"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_DB=$(TOP)/final.odb HANDOFF_LEVEL=base_dft HANDOFF_OUT=$(TOP_HANDOFF) HANDOFF_ABSTRACT=1 \
		$(call layout,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/base_dft_netlist.log)

# base_dft: scan chains traced in the final database, through the partition's own description
$(TOP_HANDOFF)/base_dft.scan $(TOP_HANDOFF)/base_dft_scan.order &: $(TOP)/final.def $(QUAD_HANDOFF)/lane_quad.scan \
		flow/common/scan.tcl flow/base_dft/clock_mux.tcl scripts/scan_description.tcl
	@echo "scan description of base_dft"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_DB=$(TOP)/final.odb HANDOFF_LEVEL=base_dft HANDOFF_OUT=$(TOP_HANDOFF) \
		HANDOFF_PARTITION_SCAN=$(QUAD_HANDOFF)/lane_quad.scan \
		$(call layout,scripts/scan_description.tcl,$(HANDOFF_WORK)/base_dft_scan.log)
	@grep "^scan: PASS" $(HANDOFF_WORK)/base_dft_scan.log

# base_dft: parasitics and timing view of each corner, one session a corner, each with the
# partition's view of its corner
$(TOP_HANDOFF)/base_dft_%.spef $(TOP_HANDOFF)/base_dft_%.lib: $(TOP)/final.def $(call top_quad_lib,%) \
		views/rfuse_64x16_%.lib $(TOP_SDC) flow/common/corners.tcl scripts/handoff_corner.tcl
	@echo "parasitics and timing view of base_dft at $*"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_DB=$(TOP)/final.odb HANDOFF_LEVEL=base_dft HANDOFF_OUT=$(TOP_HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
		HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) HANDOFF_CONSTRAINTS=$(TOP_SDC_DIR)/base_dft.sdc \
		HANDOFF_LIBS="$(TOP_MACRO_LIBS:_ss.lib=_$*.lib) $(call top_quad_lib,$*)" \
		$(call layout,scripts/handoff_corner.tcl,$(HANDOFF_WORK)/base_dft_corner_$*.log)

# base_dft: each mode's constraints against the built tree, at the slow corner
$(TOP_HANDOFF)/base_dft_%.sdc: $(TOP)/final.def $(TOP_HANDOFF)/base_dft_ss.spef $(call top_quad_lib,ss) $(TOP_SDC) \
		flow/common/corners.tcl flow/base_dft/handoff.tcl
	@echo "constraints of base_dft in $* mode"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_DB=$(TOP)/final.odb HANDOFF_OUT=$(TOP_HANDOFF) HANDOFF_MODE=$* QUAD_LIB=$(call top_quad_lib,ss) \
		$(call layout,flow/base_dft/handoff.tcl,$(HANDOFF_WORK)/base_dft_mode_$*.log)

# base_dft: the fuse array's own views
$(addprefix $(TOP_HANDOFF)/,$(notdir $(RFUSE_VIEWS))): $(TOP_HANDOFF)/%: views/%
	@mkdir -p $(TOP_HANDOFF)
	cp $< $@

clean-top:
	rm -rf $(TOP)
