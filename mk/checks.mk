# Checks of the targets that sign-off does not measure

CHECKS := $(BUILD)/checks
CHECK_VIEWS := $(CHECKS)/views
CHECK_FAULTS := $(CHECKS)/faults
SIGNOFF_OUT := $(BUILD)/signoff
PYTHON ?= python3

.PHONY: checks check-views check-skew check-slvt check-timing check-ir check-view-corners netlist-sims \
	check-faults check-skew-fault check-slvt-fault check-timing-fault check-ir-fault check-view-corners-fault \
	netlist-sims-fault

# Run a check's script in the layout tool and show its own lines as they come: $(call check_layout,SCRIPT,LOG)
check_layout = mkdir -p $(dir $(2)); rm -f $(2); ( $(call layout,$(1),$(2)) ) > /dev/null 2>&1 & run=$$!; \
	tail -n +1 -F --pid=$$run $(2) 2>/dev/null | grep -E --line-buffered "^checks: |^Error|$(UNMATCHED)"; \
	wait $$run

# Each level's netlist and parasitics
# Sign-off's are taken once it has run on the level's final layout. Until then they are written
# here from the level's latest database, extracted where it is routed and estimated from the
# placement before that, and every check that reads them says so.
latest_db = $(firstword $(wildcard $(addprefix $(1)/,final.odb route.odb cts.odb place.odb)))
signoff_fresh = $(shell test -f $(SIGNOFF_OUT)/$(1)/parasitics/FF.spef && test $(SIGNOFF_OUT)/$(1)/layout/final.v -nt $(2)/final.def && echo yes)

QUAD_CHECK_SIGNOFF := $(call signoff_fresh,lane_quad,$(QUAD))
QUAD_CHECK_DB := $(call latest_db,$(QUAD))
QUAD_CHECK_NETLIST := $(if $(QUAD_CHECK_SIGNOFF),$(SIGNOFF_OUT)/lane_quad/layout/final.v,$(CHECK_VIEWS)/lane_quad/lane_quad.v)
QUAD_CHECK_SPEF_SS := $(if $(QUAD_CHECK_SIGNOFF),$(SIGNOFF_OUT)/lane_quad/parasitics/SS.spef,$(CHECK_VIEWS)/lane_quad/lane_quad.spef)
QUAD_CHECK_SPEF_FF := $(if $(QUAD_CHECK_SIGNOFF),$(SIGNOFF_OUT)/lane_quad/parasitics/FF.spef,$(CHECK_VIEWS)/lane_quad/lane_quad.spef)

TOP_CHECK_SIGNOFF := $(call signoff_fresh,base_dft,$(TOP))
TOP_CHECK_DB := $(call latest_db,$(TOP))
TOP_CHECK_NETLIST := $(if $(TOP_CHECK_SIGNOFF),$(SIGNOFF_OUT)/base_dft/layout/final.v,$(CHECK_VIEWS)/base_dft/base_dft.v)
TOP_CHECK_SPEF_SS := $(if $(TOP_CHECK_SIGNOFF),$(SIGNOFF_OUT)/base_dft/parasitics/SS.spef,$(CHECK_VIEWS)/base_dft/base_dft.spef)
TOP_CHECK_SPEF_FF := $(if $(TOP_CHECK_SIGNOFF),$(SIGNOFF_OUT)/base_dft/parasitics/FF.spef,$(CHECK_VIEWS)/base_dft/base_dft.spef)

# Bring a level's views up to date with its database: $(call level_views,LEVEL,DIR,DATABASE,SIGNOFF)
# The database is never a prerequisite here, so that no check rebuilds a stage of the flow.
level_views = mkdir -p $(CHECK_VIEWS)/$(1); \
	if [ -n "$(4)" ]; then \
		echo "$(1): sign-off's netlist and parasitics of $(2)/final.def, in $(SIGNOFF_OUT)/$(1)" > $(CHECK_VIEWS)/$(1)/source.txt; \
	elif [ -z "$(3)" ]; then \
		echo "checks: FAIL no database of $(1) in $(2), so no check can time it"; exit 1; \
	elif [ $(CHECK_VIEWS)/$(1)/source.txt -nt $(3) ] && [ $(CHECK_VIEWS)/$(1)/source.txt -nt scripts/level_views.tcl ] \
		&& grep -q -F "/$(3) " $(CHECK_VIEWS)/$(1)/source.txt; then \
		:; \
	else \
		echo "checks: netlist and parasitics of $(1) from $(3)"; \
		export CHECK_DB=$(3) CHECK_OUT=$(CHECK_VIEWS)/$(1) CHECK_LEVEL=$(1); \
		$(call check_layout,scripts/level_views.tcl,$(CHECK_VIEWS)/$(1)/views.log) || exit 1; \
	fi; \
	echo "checks: $$(cat $(CHECK_VIEWS)/$(1)/source.txt)"

check-views:
	@$(call level_views,lane_quad,$(QUAD),$(QUAD_CHECK_DB),$(QUAD_CHECK_SIGNOFF))
	@$(call level_views,base_dft,$(TOP),$(TOP_CHECK_DB),$(TOP_CHECK_SIGNOFF))

CHECK_QUAD_VIEWS := $(CHECK_VIEWS)/lane_quad/source.txt
CHECK_BLOCK_VIEWS := $(CHECK_VIEWS)/base_dft/source.txt $(CHECK_VIEWS)/lane_quad/source.txt

# The environment of a timing check: $(call check_env,DESIGN,SDC,OUT,PARTITION_NETLIST)
check_env = export CHECK_DESIGN=$(1) CHECK_SDC=$(2) CHECK_OUT=$(3) \
	CHECK_SOURCES="$(if $(filter base_dft,$(1)),$(CHECK_BLOCK_VIEWS),$(CHECK_QUAD_VIEWS))" \
	CHECK_QUAD_NETLIST=$(4) CHECK_QUAD_SPEF_SS=$(QUAD_CHECK_SPEF_SS) CHECK_QUAD_SPEF_FF=$(QUAD_CHECK_SPEF_FF) \
	CHECK_TOP_NETLIST=$(TOP_CHECK_NETLIST) CHECK_TOP_SPEF_SS=$(TOP_CHECK_SPEF_SS) CHECK_TOP_SPEF_FF=$(TOP_CHECK_SPEF_FF)

# Skew inside the partition, alone, and through the hierarchy, flat, at SS and FF
SKEW := $(CHECKS)/skew
skew_run = $(call check_env,$(1),$(2),$(SKEW)/$(3),$(4)); $(call check_layout,scripts/skew.tcl,$(SKEW)/$(3).log)

check-skew: check-views
	@echo "checks: skew of every register of lane_quad on core_clk and wrck, alone, at SS and FF"
	@$(call skew_run,lane_quad,$(QUAD_SDC_DIR)/mission.sdc,lane_quad,$(QUAD_CHECK_NETLIST)); quad=$$?; \
	echo "checks: skew of every register of base_dft and its four partitions, flat, at SS and FF"; \
	$(call skew_run,base_dft,$(TOP_SDC_DIR)/mission.sdc,flat,$(QUAD_CHECK_NETLIST)); flat=$$?; \
	echo "checks: skew: partition alone exit $$quad, flat exit $$flat; tables in $(SKEW)"; \
	test $$quad = 0 && test $$flat = 0

# Skew with one register of the partition clocked late through twelve buffers, in a copy
SKEW_FAULT_REGISTER := ^u_channel_0\.phy_remap_q\[0\]
check-skew-fault: check-views
	@echo "checks: planted fault, the clock pin of $(SKEW_FAULT_REGISTER) delayed in a copy of $(QUAD_CHECK_NETLIST)"
	@$(PYTHON) scripts/plant_fault.py delay $(QUAD_CHECK_NETLIST) $(CHECK_FAULTS)/skew/lane_quad.v \
		--instance-regex '$(SKEW_FAULT_REGISTER)' --pin CLK --stages 12
	@$(call check_env,lane_quad,$(QUAD_SDC_DIR)/mission.sdc,$(CHECK_FAULTS)/skew/lane_quad,$(CHECK_FAULTS)/skew/lane_quad.v); \
	$(call check_layout,scripts/skew.tcl,$(CHECK_FAULTS)/skew/lane_quad.log); quad=$$?; \
	$(call check_env,base_dft,$(TOP_SDC_DIR)/mission.sdc,$(CHECK_FAULTS)/skew/flat,$(CHECK_FAULTS)/skew/lane_quad.v); \
	$(call check_layout,scripts/skew.tcl,$(CHECK_FAULTS)/skew/flat.log); flat=$$?; \
	named=$$(grep -c "worst pair.*phy_remap_q\[0\]" $(CHECK_FAULTS)/skew/lane_quad.log $(CHECK_FAULTS)/skew/flat.log | grep -c ":[1-9]"); \
	if [ $$quad != 0 ] && [ $$flat != 0 ] && [ $$named = 2 ]; then \
		echo "checks: the planted fault failed the skew check alone and flat, and was named as the worst pair"; \
	else \
		echo "checks: FAIL the planted fault was missed (partition exit $$quad, flat exit $$flat, named in $$named runs)"; exit 1; fi

# SLVT share of the block's cells, flat, from the final netlists or the placed ones until then
SLVT_LIMIT := 28
slvt_netlist = $(if $(call signoff_fresh,$(1),$(2)),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(firstword $(wildcard $(2)/final.v) $(2)/place.v))
SLVT_TOP_NETLIST ?= $(call slvt_netlist,base_dft,$(TOP))
SLVT_QUAD_NETLIST ?= $(call slvt_netlist,lane_quad,$(QUAD))

check-slvt:
	@echo "checks: SLVT share of base_dft with its four partitions, at most $(SLVT_LIMIT)%"
	@$(PYTHON) scripts/slvt_share.py --top base_dft --limit $(SLVT_LIMIT) $(SLVT_TOP_NETLIST) $(SLVT_QUAD_NETLIST)

# The same with 12,000 of the partition's cells turned SLVT in a copy
check-slvt-fault:
	@echo "checks: planted fault, 12000 cells of $(SLVT_QUAD_NETLIST) turned SLVT in a copy"
	@$(PYTHON) scripts/plant_fault.py slvt $(SLVT_QUAD_NETLIST) $(CHECK_FAULTS)/slvt/lane_quad.v --count 12000
	@if $(PYTHON) scripts/slvt_share.py --top base_dft --limit $(SLVT_LIMIT) $(SLVT_TOP_NETLIST) $(CHECK_FAULTS)/slvt/lane_quad.v; then \
		echo "checks: FAIL the planted SLVT cells passed"; exit 1; \
	else echo "checks: the planted SLVT cells failed the check"; fi
	@echo "checks: a partition netlist with a statement that is no declaration or instance, which must fail"
	@if $(PYTHON) scripts/slvt_share.py --top base_dft --limit $(SLVT_LIMIT) $(SLVT_TOP_NETLIST) tests/cases/netlists/unreadable_statement.v; then \
		echo "checks: FAIL the unreadable netlist passed"; exit 1; \
	else echo "checks: the unreadable netlist failed the check"; fi

# Flat timing of every mode at SS and at FF, with the mission lanes and the link hops
# Each corner is timed in a session of its own, with that corner's cells alone, as sign-off times
# them: with both loaded, the constraints' mean clock arrivals take the least offset over the two
# corners, and the port budgets differ from sign-off's. $(call timing_run,MODE,DIR,NETLIST,CORNER)
TIMING := $(CHECKS)/timing
CHECK_MODES := mission lanetest wrapper shift
CHECK_CORNERS := ss ff
timing_run = $(call check_env,base_dft,$(TOP_SDC_DIR)/$(1).sdc,$(2),$(3)) CHECK_MODE=$(1) CHECK_CORNERS=$(4); \
	$(call check_layout,scripts/flat_timing.tcl,$(2)/$(1).log)

check-timing: check-views
	@failed=""; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		echo "checks: flat timing of base_dft with its four partitions in $$mode mode at $$corner"; \
		start=$$(date +%s); \
		( $(call timing_run,$$mode,$(TIMING)/$$corner,$(QUAD_CHECK_NETLIST),$$corner) ) || failed="$$failed $$mode/$$corner"; \
		echo "checks: $$mode mode at $$corner took $$(( $$(date +%s) - start )) s"; \
	done; done; \
	echo "checks: reports in $(TIMING)"; \
	if [ -n "$$failed" ]; then echo "checks: FAIL negative slack in$$failed"; exit 1; fi

# Mission timing at SS with one lane of the partition slowed by six buffers at its input cell, in a copy,
# beside the same lane unchanged
TIMING_FAULT_LANE := phy_rx[0]
check-timing-fault: check-views
	@echo "checks: planted fault, lane $(TIMING_FAULT_LANE) slowed at its input cell in a copy of $(QUAD_CHECK_NETLIST)"
	@$(PYTHON) scripts/plant_fault.py delay $(QUAD_CHECK_NETLIST) $(CHECK_FAULTS)/timing/lane_quad.v \
		--connected-to '$(TIMING_FAULT_LANE)' --pin A --stages 6
	@( $(call timing_run,mission,$(CHECK_FAULTS)/timing/clean,$(QUAD_CHECK_NETLIST),ss) ); \
	( $(call timing_run,mission,$(CHECK_FAULTS)/timing/planted,$(CHECK_FAULTS)/timing/lane_quad.v,ss) ); planted=$$?; \
	clean_slack=$$(awk '$$2 == "$(TIMING_FAULT_LANE)" { print $$4 }' $(CHECK_FAULTS)/timing/clean/lanes.rpt); \
	planted_slack=$$(awk '$$2 == "$(TIMING_FAULT_LANE)" { print $$4 }' $(CHECK_FAULTS)/timing/planted/lanes.rpt); \
	echo "checks: lane from $(TIMING_FAULT_LANE), setup slack at SS: $$clean_slack ps unchanged, $$planted_slack ps planted"; \
	if [ $$planted != 0 ] && awk -v clean="$$clean_slack" -v planted="$$planted_slack" \
		'BEGIN { exit !(planted < 0 && planted < clean - 30) }'; then \
		echo "checks: the slowed lane failed the flat timing check"; \
	else \
		echo "checks: FAIL the slowed lane was missed"; exit 1; fi

# Flat static IR drop from each level's own analysis at the workload's power
IR_SCALE := 1.25
IR_LIMIT := 3.0
IR_TOP_SHARE := 2.25
IR_QUAD_SHARE := 0.75
IR_CASES := tests/cases/flat_ir
flat_ir = $(PYTHON) scripts/flat_ir.py --top $(1)/base_dft --partition $(2)/lane_quad --instances u_quad0,u_quad1,u_quad2,u_quad3 \
	--scale $(IR_SCALE) --limit $(IR_LIMIT) --top-share $(IR_TOP_SHARE) --partition-share $(IR_QUAD_SHARE)

check-ir:
	@echo "checks: static IR drop flat, the top's drop at each partition's pins plus the partition's own, at $(IR_SCALE) times the power"
	@$(call flat_ir,$(SIGNOFF_OUT),$(SIGNOFF_OUT))

# The same on the hand-made reports: one that passes, one with a larger drop in the partition, and
# one with a voltage that is not a number
check-ir-fault:
	@echo "checks: flat IR on $(IR_CASES)/pass, which must pass"
	@$(call flat_ir,$(IR_CASES)/pass,$(IR_CASES)/pass) || { echo "checks: FAIL the passing case failed"; exit 1; }
	@echo "checks: flat IR on $(IR_CASES)/over, whose partition drops 9 mV, which must fail"
	@if $(call flat_ir,$(IR_CASES)/over,$(IR_CASES)/over); then echo "checks: FAIL the larger drop passed"; exit 1; fi
	@echo "checks: flat IR on $(IR_CASES)/unreadable, which must fail as unable to run"
	@mkdir -p $(CHECKS); $(call flat_ir,$(IR_CASES)/unreadable,$(IR_CASES)/unreadable) | tee $(CHECKS)/ir_unreadable.log; \
	grep -q "FAIL cannot run" $(CHECKS)/ir_unreadable.log || { echo "checks: FAIL the unreadable report was taken"; exit 1; }
	@echo "checks: flat IR on $(IR_CASES)/no_quad_power, whose top counted the partitions at their views' power, which must fail as unable to run"
	@$(call flat_ir,$(IR_CASES)/no_quad_power,$(IR_CASES)/no_quad_power) | tee $(CHECKS)/ir_no_quad_power.log; \
	grep -q "FAIL cannot run" $(CHECKS)/ir_no_quad_power.log || { echo "checks: FAIL the top without the partitions' power was taken"; exit 1; }
	@echo "checks: the larger drop, the unreadable report and the top without the partitions' power all failed"

# Netlist simulations of memory BIST and wrapper access, on the placed netlists of both levels
NETLIST_SIMS := $(CHECKS)/sims
NETLIST_SIM_TESTS := bist wrapper
NETLIST_SIM_TOP ?= $(TOP)/place.v
NETLIST_SIM_QUAD ?= $(QUAD)/place.v
NETLIST_SIM_MODELS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_2048x39.sv sim/rfuse_64x16.sv
KIT_RVT_MODELS := $(foreach model,$(KIT_MODELS),$(KIT_VERILOG)/asap7sc7p5t_$(model).v) $(KIT_VERILOG)/empty.v

# Run the tests on a pair of netlists: $(call netlist_sims,DIR,TOP_NETLIST,PARTITION_NETLIST)
# The file list holds the kit's models, the macro models, the netlists, then the bench's own files.
netlist_sims = mkdir -p $(1); \
	for netlist in $(2) $(3); do test -f $$netlist || { echo "checks: FAIL no netlist at $$netlist"; exit 1; }; done; \
	{ for model in $(KIT_RVT_MODELS); do echo "-v $$model"; done; cat $(SCAN)/cells/cells.f; \
		echo sim/sim_hooks_pkg.sv; for file in $(NETLIST_SIM_MODELS) $(3) $(2); do echo $$file; done; \
		$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
			| grep -v -x sim/sim_hooks_pkg.sv; } > $(1)/netlist.f; \
	failed=0; for test in $(NETLIST_SIM_TESTS); do \
		echo "checks: netlist test=$$test"; start=$$(date +%s); log=$(1)/$$test.log; \
		$(call simulate_gates,$(1)/netlist.f,base_dft_tb,1,$$log,$(1),-Itb +test=$$test +period_ns=0.889); status=$$?; \
		if [ $$status = 0 ] && grep -q -x "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		echo "checks: $$verdict netlist test=$$test, $$(grep -c "^ERROR" $$log) error lines, exit $$status, $$(( $$(date +%s) - start )) s, log $$log"; \
		grep "^ERROR\|error:" $$log | head -5 | cut -c1-160; \
	done

netlist-sims: $(SCAN)/cells/cells.f
	@echo "checks: bench tests $(NETLIST_SIM_TESTS) on $(NETLIST_SIM_TOP) with $(NETLIST_SIM_QUAD) and the kit's cell models"
	@$(call netlist_sims,$(NETLIST_SIMS)/clean,$(NETLIST_SIM_TOP),$(NETLIST_SIM_QUAD)); test $$failed = 0

# The same with the wrapper's serial output driven through an inverter, in a copy of the top's netlist
netlist-sims-fault: $(SCAN)/cells/cells.f
	@echo "checks: planted fault, the cell that drives wsp_wso turned into an inverter in a copy of $(NETLIST_SIM_TOP)"
	@$(PYTHON) scripts/plant_fault.py swap $(NETLIST_SIM_TOP) $(NETLIST_SIMS)/fault/base_dft.v \
		--connected-to wsp_wso --pin Y --master INVx2_ASAP7_75t_R
	@$(call netlist_sims,$(NETLIST_SIMS)/fault,$(NETLIST_SIMS)/fault/base_dft.v,$(NETLIST_SIM_QUAD)); \
	if [ $$(grep -l -x "BENCH PASS" $(addprefix $(NETLIST_SIMS)/fault/,$(addsuffix .log,$(NETLIST_SIM_TESTS))) | wc -l) = 0 ]; then \
		echo "checks: the planted inverter failed every netlist test"; \
	else echo "checks: FAIL a netlist test passed with the planted inverter"; exit 1; fi

# Each level's hand-off timing views at SS, TT and FF hold their own corner's delays and conditions
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_KIT_LIBS := $(foreach corner,SS TT FF,--kit-$(shell echo $(corner) | tr A-Z a-z) \
	$(KIT_NLDM)/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_220122.lib.gz)
view_corners = $(PYTHON) scripts/view_corners.py $(VIEW_KIT_LIBS) --ss $(1)_ss.lib --tt $(1)_tt.lib --ff $(2)
check-view-corners:
	@failed=""; for view in $(QUAD_HANDOFF)/lane_quad $(TOP_HANDOFF)/base_dft; do \
		echo "checks: timing views $${view}_{ss,tt,ff}.lib, each at its own corner"; \
		$(call view_corners,$${view},$${view}_ff.lib) || failed="$$failed $$(basename $$view)"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL views of$$failed"; exit 1; fi

# The same with lane_quad's FF view written from a session that has the SS and FF cells loaded
check-view-corners-fault:
	@echo "checks: planted fault, lane_quad's FF view written with the SS and FF cells loaded"
	@mkdir -p $(CHECK_FAULTS)/views; \
	export CHECK_QUAD_DB=$(QUAD)/final.odb CHECK_QUAD_SPEF=$(QUAD_VIEW_DIR)/lane_quad.spef CHECK_OUT=$(CHECK_FAULTS)/views; \
	$(call check_layout,tests/flow/mixed_corner_view.tcl,$(CHECK_FAULTS)/views/mixed.log) || exit 1; \
	if $(call view_corners,$(QUAD_HANDOFF)/lane_quad,$(CHECK_FAULTS)/views/lane_quad_ff_mixed.lib); then \
		echo "checks: FAIL the view written with two corners loaded passed"; exit 1; \
	else echo "checks: the view written with two corners loaded failed the check"; fi
	@echo "checks: lane_quad's FF view cut off after 1,000 lines, which must fail as unable to run"
	@head -n 1000 $(QUAD_HANDOFF)/lane_quad_ff.lib > $(CHECK_FAULTS)/views/lane_quad_ff_cut.lib; \
	$(call view_corners,$(QUAD_HANDOFF)/lane_quad,$(CHECK_FAULTS)/views/lane_quad_ff_cut.lib) | tee $(CHECK_FAULTS)/views/cut.log; \
	grep -q "FAIL cannot run" $(CHECK_FAULTS)/views/cut.log || { echo "checks: FAIL the cut view was taken"; exit 1; }

# Every check, or every planted fault, each run to its end
CHECK_TARGETS := check-slvt check-skew check-timing check-ir check-view-corners netlist-sims
FAULT_TARGETS := check-slvt-fault check-skew-fault check-timing-fault check-ir-fault check-view-corners-fault \
	netlist-sims-fault bench-faults
run_all = passed=0; failed=""; for target in $(1); do \
		if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed="$$failed $$target"; fi; \
	done; \
	echo "checks: $$passed passed, $$(echo $$failed | wc -w) failed$${failed:+ (}$$(echo $$failed)$${failed:+)}"; \
	test -z "$$failed"

checks:
	@$(call run_all,$(CHECK_TARGETS))

check-faults:
	@$(call run_all,$(FAULT_TARGETS))
