# Continuous integration and flow checks

CI := $(BUILD)/ci
EQUIV := $(BUILD)/equiv
SIGNOFF ?= signoff

.PHONY: ci quad-equiv quad-fault check-floorplan-faults

# CI: each step is timed, and the first that fails stops the run
# Mutants need a passing bench, so the function step fails until the bench passes. Coverage runs
# from the RTL freeze on.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
ci_step = start=$$(date +%s); echo "ci: $(1)"; \
	if $(2); then status=passed; else status=FAILED; fi; \
	echo "ci: $(1): $$status in $$(( $$(date +%s) - start )) s" | tee -a $(CI)/steps.txt; \
	test $$status = passed

ci:
	@rm -rf $(CI)/steps.txt
	@mkdir -p $(CI)
	@date +%s > $(CI)/start
	@$(call ci_step,function checks of base_dft ($(CI_FUNCTION_CHECKS)),$(SIGNOFF) run -j $(THREADS) signoff/base_dft.toml --only $(CI_FUNCTION_CHECKS) --out $(CI)/function)
	@$(call ci_step,lane_quad through placement,$(MAKE) --no-print-directory quad-place)
	@$(call ci_step,lane_quad placement checks on planted faults,$(MAKE) --no-print-directory check-floorplan-faults > $(CI)/faults.log 2>&1 || { cat $(CI)/faults.log; false; })
	@$(call ci_step,lane_quad equivalence after placement,$(MAKE) --no-print-directory quad-equiv)
	@$(call ci_step,lane_quad early sign-off,$(SIGNOFF) run -j $(THREADS) signoff/lane_quad.toml --early $(QUAD)/place.def --out $(CI)/early_lane_quad)
	@$(call ci_step,base_dft synthesis,$(MAKE) --no-print-directory top-synth)
	@$(call ci_step,base_dft early sign-off,$(SIGNOFF) run -j $(THREADS) signoff/base_dft.toml --early $(TOP)/synth.v --out $(CI)/early_base_dft)
	@echo "ci: passed in $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"

# lane_quad: equivalence of the placed netlist to the RTL
# Scan is compared in functional mode, so scan_en is held at 0 and the scan outputs, which the
# RTL ties to 0, are left out on both sides.
QUAD_CLOCKS := core_clk wrck
QUAD_HELD := scan_en=0
QUAD_SCAN_OUTPUTS := scan_out
QUAD_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

quad-equiv: $(QUAD)/place.odb
	@echo "equivalence of lane_quad after placement"
	@$(call equivalence,lane_quad,$(EQUIV)/lane_quad,$(QUAD)/place.v,$(QUAD)/synth_stages,$(QUAD_CLOCKS),$(QUAD_HELD),$(QUAD_SCAN_OUTPUTS),$(QUAD_MACRO_LIBS),$(filter-out %.f,$(QUAD_RTL_FILES)))

# lane_quad: the placement checks on a scratch copy with one planted fault (FAULT=name, or none)
FAULT ?= none
FAULTS := $(CI)/faults
quad-fault: $(QUAD)/place.odb
	@rm -rf $(FAULTS)/$(FAULT)
	@mkdir -p $(FAULTS)/$(FAULT)
	@FLOW_BUILD=$(FAULTS)/$(FAULT) FLOW_PLACED=$(QUAD)/place.odb FLOW_FAULT=$(FAULT) FLOW_SDC=$(QUAD_SDC_DIR)/layout.sdc \
		$(call layout,tests/flow/floorplan_faults.tcl,$(FAULTS)/$(FAULT)/check.log)

# lane_quad: every planted fault must fail its check, and the clean copy pass
check-floorplan-faults: $(QUAD)/place.odb
	@MAKE="$(MAKE)" sh tests/flow/floorplan_faults.sh $(FAULTS)
