# Continuous integration and flow checks

CI := $(BUILD)/ci
EQUIV := $(BUILD)/equiv
SIGNOFF ?= signoff

.PHONY: ci quad-equiv quad-fault check-floorplan-faults

# CI: each step is timed and logged, and CI fails if any step fails
# Mutants need a passing bench, so the function step fails until the bench passes. Coverage runs
# from the RTL freeze on.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# Thread shares
# The function checks run on 4 threads beside the layout branch: the partition through placement
# and its checks, then the top's synthesis and early sign-off. The partition's early sign-off
# takes 8, because it audits the exceptions of each mode at SS before that mode's other corners,
# and on 4 only two of its four audits run at a time. On 8 the top's early sign-off audits three
# modes at once.
CI_SHARE := 4
CI_EARLY_SHARE := 8
CI_TOP_SHARE := 8

# Step: $(call ci_step,NAME,COMMAND,LOG)
ci_step = start=$$(date +%s); echo "ci: $(1)"; \
	if { $(2); } > $(3) 2>&1; then status=passed; tail -1 $(3); else status=FAILED; tail -40 $(3); fi; \
	echo "ci: $(1): $$status in $$(( $$(date +%s) - start )) s" | tee -a $(CI)/steps.txt; \
	test $$status = passed

.PHONY: ci-function ci-layout ci-quad-place ci-quad-faults ci-quad-equiv ci-quad-early ci-top

# Run the two branches side by side, each to its end
# Make with -k waits for both branches and fails if either failed. The partition's checks are
# skipped when its placement fails, and make lists them as not remade; the top's steps run in any
# case.
ci:
	@rm -rf $(CI)/steps.txt
	@mkdir -p $(CI)
	@date +%s > $(CI)/start
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 ci-function ci-layout || status=1; \
	seconds=$$(( $$(date +%s) - $$(cat $(CI)/start) )); \
	if [ $$status = 0 ]; then verdict=passed; else verdict=FAILED; fi; \
	echo "ci: $$verdict in $$seconds s" | tee -a $(CI)/steps.txt; \
	exit $$status

# Function checks of base_dft
# They read the RTL, the benches and the models alone. The build folders named to them are empty
# ones of their own, so that the layout branch, which writes the top's and the partition's
# folders meanwhile, cannot reach them, and a check that came to need a layout file would fail.
# Then each planted one-line RTL fault of tests/bench_faults must fail its bench test.
ci-function:
	@mkdir -p $(CI)
	@$(call ci_step,function checks of base_dft ($(CI_FUNCTION_CHECKS)),$(SIGNOFF) run -j $(CI_SHARE) signoff/base_dft.toml --only $(CI_FUNCTION_CHECKS) -D top=$(CI)/function_top -D quad=$(CI)/function_quad --out $(CI)/function,$(CI)/function.log)
	@$(call ci_step,planted RTL faults against the bench,$(MAKE) --no-print-directory bench-faults BENCH_FAULTS=$(CI)/bench_faults,$(CI)/bench_faults.log)

# The layout branch: the partition through placement and its checks, the longest first, then the
# top, which runs whatever the partition's steps gave
ci-layout:
	@status=0; \
	$(MAKE) --no-print-directory -k ci-quad-early ci-quad-faults ci-quad-equiv || status=1; \
	$(MAKE) --no-print-directory ci-top || status=1; \
	exit $$status

# lane_quad through placement, then its checks
ci-quad-place:
	@mkdir -p $(CI)
	@$(call ci_step,lane_quad through placement,$(MAKE) --no-print-directory quad-place THREADS=$(CI_SHARE),$(CI)/quad_place.log)

ci-quad-faults: ci-quad-place
	@$(call ci_step,lane_quad placement checks on planted faults,$(MAKE) --no-print-directory check-floorplan-faults THREADS=$(CI_SHARE),$(CI)/faults.log)

ci-quad-equiv: ci-quad-place
	@$(call ci_step,lane_quad equivalence after placement,$(MAKE) --no-print-directory quad-equiv THREADS=$(CI_SHARE),$(CI)/quad_equiv.log)

ci-quad-early: ci-quad-place
	@$(call ci_step,lane_quad early sign-off,$(SIGNOFF) run -j $(CI_EARLY_SHARE) signoff/lane_quad.toml --early $(QUAD)/place.def --out $(CI)/early_lane_quad,$(CI)/early_lane_quad.log)

# base_dft synthesis and early sign-off
ci-top:
	@mkdir -p $(CI)
	@$(call ci_step,base_dft synthesis,$(MAKE) --no-print-directory top-synth THREADS=$(CI_TOP_SHARE),$(CI)/top_synth.log)
	@$(call ci_step,base_dft early sign-off,$(SIGNOFF) run -j $(CI_TOP_SHARE) signoff/base_dft.toml --early $(TOP)/synth.v --out $(CI)/early_base_dft,$(CI)/early_base_dft.log)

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
