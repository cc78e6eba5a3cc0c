# Hand-off views of both levels, and the whole sign-off

.PHONY: handoff signoff signoff-lane_quad signoff-base_dft

# The top is built and timed on the partition's own views here, never on the stand-ins, also when
# make starts before the partition has any
ON_QUAD_VIEWS := QUAD_REAL=$(QUAD_VIEWS)/lane_quad.lef

# Both levels to GDS, with the views that chip integration reads
handoff:
	@$(MAKE) --no-print-directory $(ON_QUAD_VIEWS) quad-handoff top-handoff
	@echo "handoff: lane_quad in $(QUAD)/final.gds and $(QUAD_VIEW_DIR)"
	@echo "handoff: base_dft in $(TOP)/final.gds and $(TOP_VIEW_DIR)"

# Run the sign-off command whole on one level, keeping its output beside its folder
# The command exits 0 on OPEN and PARTIAL as well, so the step passes on SIGNOFF PASS alone.
signoff_verdict = grep "^SIGNOFF " $(SIGNOFF_OUT)/$(1).log 2>/dev/null | tail -n 1
signoff_level = mkdir -p $(SIGNOFF_OUT); \
	{ $(SIGNOFF) run -j $(THREADS) signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1); echo "signoff: $(1) exit $$?"; } 2>&1 \
		| tee $(SIGNOFF_OUT)/$(1).log; \
	verdict=$$($(call signoff_verdict,$(1))); \
	case "$$verdict" in "SIGNOFF PASS "*|"SIGNOFF PASS") ;; *) exit 1 ;; esac

# The partition runs first, since the top's levels check reads its report
signoff-lane_quad:
	@$(call signoff_level,lane_quad)

signoff-base_dft:
	@$(call signoff_level,base_dft)

# Every level from its sources to GDS, the sign-off command on each, then the project's own checks
# Each step runs to its end even when an earlier one failed, and the summary gives every step's
# verdict, a level's as its sign-off line. The checks take what the layout left, so none of them
# starts a stage of the flow again.
SIGNOFF_STEPS := handoff top-sources-check signoff-lane_quad signoff-base_dft checks quad-scan-sim top-scan-sim fourstate
SIGNOFF_HOLD := $(addprefix -o ,$(QUAD)/place.odb)

signoff:
	@failed=""; summary=""; start=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: step $$step"; \
		if [ $$step = handoff ]; then hold=""; else hold="$(SIGNOFF_HOLD)"; fi; \
		if $(MAKE) --no-print-directory $$hold $$step; then verdict=passed; else verdict=FAILED; fi; \
		case $$step in signoff-*) \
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
