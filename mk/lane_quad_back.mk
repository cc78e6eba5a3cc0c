# lane_quad: clock tree, routing, GDS and the views for the top

QUAD_BACK_FLOW := $(COMMON_FLOW) flow/lane_quad/setup.tcl
QUAD_VIEW_DIR := $(QUAD)/views
QUAD_CORNERS := ss tt ff
QUAD_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

.PHONY: quad-cts quad-route quad-eco quad-final quad-gds quad-views quad-image quad-handoff

# lane_quad: clock trees, the SRAMs on the register tree, repair at SS and FF
quad-cts: $(QUAD)/cts.odb
$(QUAD)/cts.odb: $(QUAD)/place.odb $(QUAD_SDC) $(QUAD_BACK_FLOW) tools/layout_hooks.tcl flow/lane_quad/cts.tcl
	@echo "clock tree of lane_quad"
	@FLOW_BUILD=$(QUAD) FLOW_SDC=$(QUAD_SDC_DIR)/layout.sdc \
		$(call layout,flow/lane_quad/cts.tcl,$(QUAD)/cts.log)
	@grep "^flow: \(setup\|hold\|ss_\|ff_\|core_clk_\|wrck_\|cells\|logic_cells\|slvt\|clock_groups\)" $(QUAD)/cts.log

# lane_quad: global route with repair, judged before the detailed route and its repair
quad-route: $(QUAD)/route.odb
$(QUAD)/route.odb: $(QUAD)/cts.odb $(QUAD_SDC) $(QUAD_BACK_FLOW) tools/layout_hooks.tcl flow/lane_quad/lanes.tcl \
		flow/lane_quad/route.tcl
	@echo "routing of lane_quad"
	@FLOW_BUILD=$(QUAD) FLOW_SDC=$(QUAD_SDC_DIR)/layout.sdc \
		$(call layout,flow/lane_quad/route.tcl,$(QUAD)/route.log)
	@grep "^flow: \(global routes\|route:\|setup\|hold\|ss_\|ff_\|clock_groups\|check\)" $(QUAD)/route.log

# lane_quad: lane joins and cleared tracks beside the slow lanes, on the routed database
quad-eco: $(QUAD)/eco.odb
$(QUAD)/eco.odb: $(QUAD)/route.odb $(QUAD_SDC) $(QUAD_BACK_FLOW) tools/layout_hooks.tcl flow/lane_quad/lanes.tcl \
		flow/lane_quad/eco.tcl
	@echo "lane ECO of lane_quad"
	@FLOW_BUILD=$(QUAD) FLOW_SDC=$(QUAD_SDC_DIR)/layout.sdc \
		$(call layout,flow/lane_quad/eco.tcl,$(QUAD)/eco.log)
	@grep "^flow: \(lane\|cleared\|[0-9]\+ \|eco:\|routing\|setup\|hold\|ss_\|ff_\|check\)" $(QUAD)/eco.log

# lane_quad: fill, the final database and DEF that sign-off reads, netlist, abstract and SPEF
quad-final: $(QUAD)/final.def
$(QUAD)/final.def: $(QUAD)/eco.odb $(QUAD_SDC) $(QUAD_BACK_FLOW) tools/layout_hooks.tcl flow/lane_quad/finish.tcl
	@echo "fill of lane_quad"
	@FLOW_BUILD=$(QUAD) FLOW_SDC=$(QUAD_SDC_DIR)/layout.sdc \
		$(call layout,flow/lane_quad/finish.tcl,$(QUAD)/final.log)
	@grep "^flow: \(setup\|hold\|ss_\|ff_\|core_clk_\|wrck_\|cells\|logic_cells\|slvt\|check\)" $(QUAD)/final.log
$(QUAD_VIEW_DIR)/lane_quad.spef $(QUAD_VIEW_DIR)/lane_quad.lef $(QUAD_VIEW_DIR)/lane_quad.v: $(QUAD)/final.def ;

# lane_quad: GDS of the final DEF with the cells' layouts. The SRAMs have no layout in the kit and
# keep their LEF view.
QUAD_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
QUAD_CELL_GDS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
quad-gds: $(QUAD)/final.gds
$(QUAD)/final.gds: $(QUAD)/final.def flow/common/gds_merge.py
	@echo "GDS of lane_quad"
	@$(QUAD_GDS_PYTHON) flow/common/gds_merge.py --def $(QUAD)/final.def \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --lef ,$(QUAD_LEFS)) \
		$(addprefix --gds ,$(QUAD_CELL_GDS)) --allow-empty 'fakeram_.*' --out $@ > $(QUAD)/gds.log 2>&1 \
		|| { tail -20 $(QUAD)/gds.log; exit 1; }
	@cat $(QUAD)/gds.log

# lane_quad: timing views, one session a corner, and each mode's constraints against the built tree
quad-views: $(foreach corner,$(QUAD_CORNERS),$(QUAD_VIEW_DIR)/lane_quad_$(corner).lib) \
	$(foreach mode,$(QUAD_MODES),$(QUAD_VIEW_DIR)/lane_quad_$(mode).sdc)
$(QUAD_VIEW_DIR)/lane_quad_%.lib: $(QUAD)/final.def $(QUAD_SDC) flow/common/corners.tcl flow/lane_quad/views.tcl
	@echo "timing view of lane_quad at $*"
	@FLOW_BUILD=$(QUAD) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) \
		$(call layout,flow/lane_quad/views.tcl,$(QUAD)/views_$*.log)
$(QUAD_VIEW_DIR)/lane_quad_%.sdc: $(QUAD)/final.def $(QUAD_SDC) flow/lane_quad/modes.tcl
	@echo "constraints of lane_quad in $* mode"
	@FLOW_BUILD=$(QUAD) FLOW_MODE=$* $(call layout,flow/lane_quad/modes.tcl,$(QUAD)/modes_$*.log)

# lane_quad: picture of the routed partition
quad-image: $(QUAD)/lane_quad_routed.png
$(QUAD)/lane_quad_routed.png: $(QUAD)/final.def flow/lane_quad/image.tcl
	@echo "picture of the routed lane_quad"
	@QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(QUAD) \
		$(OPENROAD) -no_splash -exit flow/lane_quad/image.tcl > $(QUAD)/image.log 2>&1 \
		|| { tail -20 $(QUAD)/image.log; exit 1; }

# lane_quad: the hand-off folder, from the final database and the views that the top was built with
QUAD_HANDOFF_COPIES := $(addprefix $(QUAD_HANDOFF)/,lane_quad.lef \
	$(foreach corner,$(QUAD_CORNERS),lane_quad_$(corner).lib) $(foreach mode,$(QUAD_MODES),lane_quad_$(mode).sdc))
QUAD_HANDOFF_VIEWS := $(QUAD_HANDOFF_COPIES) $(addprefix $(QUAD_HANDOFF)/lane_quad,.v .pg.v .scan _scan.order) \
	$(foreach corner,$(QUAD_CORNERS),$(QUAD_HANDOFF)/lane_quad_$(corner).spef)
quad-handoff: $(QUAD_HANDOFF)/lane_quad.gds $(QUAD_HANDOFF_VIEWS)
	@echo "handoff: lane_quad in $(QUAD_HANDOFF), $(words $(QUAD_HANDOFF_VIEWS) .gds) files"

# lane_quad: copies of the GDS, the abstract, the timing views and each mode's constraints
$(QUAD_HANDOFF)/lane_quad.gds: $(QUAD)/final.gds
	@mkdir -p $(QUAD_HANDOFF)
	cp $< $@
$(QUAD_HANDOFF_COPIES): $(QUAD_HANDOFF)/%: $(QUAD_VIEW_DIR)/%
	@mkdir -p $(QUAD_HANDOFF)
	cp $< $@

# lane_quad: netlists without the physical cells, with and without supply pins
$(QUAD_HANDOFF)/lane_quad.v $(QUAD_HANDOFF)/lane_quad.pg.v &: $(QUAD)/final.def scripts/handoff_netlist.tcl
	@echo "netlists of lane_quad"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_DB=$(QUAD)/final.odb HANDOFF_LEVEL=lane_quad HANDOFF_OUT=$(QUAD_HANDOFF) \
		$(call layout,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/lane_quad_netlist.log)

# lane_quad: scan chains traced in the final database
$(QUAD_HANDOFF)/lane_quad.scan $(QUAD_HANDOFF)/lane_quad_scan.order &: $(QUAD)/final.def flow/common/scan.tcl \
		scripts/scan_description.tcl
	@echo "scan description of lane_quad"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_DB=$(QUAD)/final.odb HANDOFF_LEVEL=lane_quad HANDOFF_OUT=$(QUAD_HANDOFF) \
		$(call layout,scripts/scan_description.tcl,$(HANDOFF_WORK)/lane_quad_scan.log)
	@grep "^scan: PASS" $(HANDOFF_WORK)/lane_quad_scan.log

# lane_quad: parasitics of each corner, one session a corner
$(QUAD_HANDOFF)/lane_quad_%.spef: $(QUAD)/final.def scripts/handoff_corner.tcl
	@echo "parasitics of lane_quad at $*"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_DB=$(QUAD)/final.odb HANDOFF_LEVEL=lane_quad HANDOFF_OUT=$(QUAD_HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
		HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) \
		$(call layout,scripts/handoff_corner.tcl,$(HANDOFF_WORK)/lane_quad_corner_$*.log)
