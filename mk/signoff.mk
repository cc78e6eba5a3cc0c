# Hand-off views of both levels, and the whole sign-off

.PHONY: handoff signoff signoff-lane_quad signoff-base_dft signoff-netlist-sims

# The top is built and timed on the partition's own views here, never on the stand-ins, also when
# make starts before the partition has any
ON_QUAD_VIEWS := QUAD_REAL=$(QUAD_VIEWS)/lane_quad.lef

# Both levels to GDS, with the views that chip integration reads in $(HANDOFF)
handoff:
	@$(MAKE) --no-print-directory $(ON_QUAD_VIEWS) quad-handoff top-handoff
	@ls -l $(QUAD_HANDOFF) $(TOP_HANDOFF)

# Threads of each sign-off run. The layout's stages keep THREADS, at which they repeat exactly, and
# the sign-off runs may take more, since their verdicts do not depend on it.
SIGNOFF_THREADS ?= $(THREADS)

# Run the sign-off command whole on one level, keeping its output beside its folder, and record
# its figures in runs/signoff.csv
# The command exits 0 on OPEN and PARTIAL as well, so the step passes on SIGNOFF PASS alone.
signoff_verdict = grep "^SIGNOFF " $(SIGNOFF_OUT)/$(1).log 2>/dev/null | tail -n 1
signoff_level = mkdir -p $(SIGNOFF_OUT); \
	{ $(SIGNOFF) run -j $(SIGNOFF_THREADS) --record signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1); echo "signoff: $(1) exit $$?"; } 2>&1 \
		| tee $(SIGNOFF_OUT)/$(1).log; \
	verdict=$$($(call signoff_verdict,$(1))); \
	case "$$verdict" in "SIGNOFF PASS "*|"SIGNOFF PASS") ;; *) exit 1 ;; esac

# The partition runs first, since the top's levels check reads its report
signoff-lane_quad:
	@$(call signoff_level,lane_quad)

signoff-base_dft:
	@$(call signoff_level,base_dft)

# Netlist simulations of memory BIST and wrapper access on the netlists that sign-off wrote from
# each level's final DEF. A netlist older than that DEF is from an earlier layout, so the step fails.
SIGNOFF_NETLIST_QUAD := $(SIGNOFF_OUT)/lane_quad/layout/final.v
SIGNOFF_NETLIST_TOP := $(SIGNOFF_OUT)/base_dft/layout/final.v
signoff-netlist-sims:
	@for pair in "$(SIGNOFF_NETLIST_QUAD) $(QUAD)/final.def" "$(SIGNOFF_NETLIST_TOP) $(TOP)/final.def"; do \
		set -- $$pair; \
		test $$1 -nt $$2 || { echo "checks: FAIL no netlist from sign-off at $$1 newer than $$2"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory NETLIST_SIM_TOP=$(SIGNOFF_NETLIST_TOP) NETLIST_SIM_QUAD=$(SIGNOFF_NETLIST_QUAD) netlist-sims

# Every level from its sources to GDS, the sign-off command on each, then the project's own checks
# Each step runs to its end even when an earlier one failed, and the summary gives every step's
# verdict, a level's as its sign-off line. The checks take what the layout left, so none of them
# starts a stage of the flow again.
SIGNOFF_CHECKS := $(filter-out netlist-sims,$(CHECK_TARGETS)) signoff-netlist-sims
SIGNOFF_STEPS := handoff top-sources-check signoff-lane_quad signoff-base_dft $(SIGNOFF_CHECKS) quad-scan-sim top-scan-sim \
	fourstate fuse-strobe
SIGNOFF_HOLD := $(addprefix -o ,$(QUAD)/place.odb)

signoff:
	@failed=""; summary=""; start=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: step $$step"; \
		if [ $$step = handoff ]; then hold=""; else hold="$(SIGNOFF_HOLD)"; fi; \
		if $(MAKE) --no-print-directory $$hold $$step; then verdict=passed; else verdict=FAILED; fi; \
		case $$step in signoff-lane_quad|signoff-base_dft) \
			level=$${step#signoff-}; line=$$($(call signoff_verdict,$$level)); \
			case "$$line" in "SIGNOFF PASS "*|"SIGNOFF PASS") ;; *) verdict=FAILED ;; esac; \
			verdict="$$verdict, $${line:-no verdict in $(SIGNOFF_OUT)/$$level.log}" ;; \
		esac; \
		case $$verdict in FAILED*) failed="$$failed $$step" ;; esac; \
		echo "signoff: step $$step: $$verdict"; \
		summary="$$summary$$step: $$verdict\n"; \
	done; \
	echo "signoff: summary after $$(( $$(date +%s) - start )) s"; \
	printf '%b' "$$summary" | sed "s/^/signoff:   /"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every level gave SIGNOFF PASS and every check passed"
