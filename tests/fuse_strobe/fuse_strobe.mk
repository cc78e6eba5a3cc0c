# Fuse strobe timing check of base_dft

FUSE_STROBE := $(BUILD)/fuse_strobe
FUSE_STROBE_SEED ?= 1
FUSE_STROBE_BENCH := tests/fuse_strobe/fuse_strobe.f tests/fuse_strobe/fuse_strobe_tb.sv
FUSE_STROBE_RTL = $(filter-out rtl/top/rfuse_64x16.sv,$(wildcard rtl/common/*.sv rtl/quad/*.sv rtl/top/*.sv)) $(wildcard sim/*.sv)

# The planted fault gates the strobes with the core reset, which clears without a clock
FUSE_STROBE_FAULT_EDIT := s/^\( *assign fuse_\(rd\|pgm\)_en .*\)power_up_reset_n/\1reset_n/

# Show the checks of a run, or the end of its log where it stopped before its verdict
fuse_strobe_show = grep -h "fuse_strobe: \|^FUSE_STROBE\|^ERROR" $(1); grep -q "^FUSE_STROBE" $(1) || tail -20 $(1)

.PHONY: fuse-strobe fuse-strobe-fault

# Run the check on the RTL, where every check must pass
fuse-strobe: $(FUSE_STROBE_BENCH) $(FUSE_STROBE_RTL) $(BUILD)/scan/cells/cells.f
	@mkdir -p $(FUSE_STROBE)/rtl
	@echo "fuse_strobe: base_dft RTL, seed $(FUSE_STROBE_SEED), log $(FUSE_STROBE)/rtl.log"
	@start=$$(date +%s); \
	$(call simulate,tests/fuse_strobe/fuse_strobe.f,fuse_strobe_tb,$(FUSE_STROBE_SEED),$(FUSE_STROBE)/rtl.log,$(FUSE_STROBE)/rtl,-f $(BUILD)/scan/cells/cells.f); \
	status=$$?; $(call fuse_strobe_show,$(FUSE_STROBE)/rtl.log); \
	echo "fuse_strobe: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status = 0 && grep -q "^FUSE_STROBE PASS" $(FUSE_STROBE)/rtl.log

# Run it on a copy of the RTL with the planted fault, which the three core reset checks of the
# strobes' timing must catch
fuse-strobe-fault: $(FUSE_STROBE_BENCH) $(FUSE_STROBE_RTL) $(BUILD)/scan/cells/cells.f
	@mkdir -p $(FUSE_STROBE)/fault
	@echo "fuse_strobe: planted fault, strobes gated by the core reset, log $(FUSE_STROBE)/fault.log"
	@sed '$(FUSE_STROBE_FAULT_EDIT)' rtl/top/fuse_sequencer.sv > $(FUSE_STROBE)/fault/fuse_sequencer.sv
	@if [ $$(diff rtl/top/fuse_sequencer.sv $(FUSE_STROBE)/fault/fuse_sequencer.sv | grep -c '^>') != 2 ]; then \
		echo "fuse_strobe: FAIL the fault was not planted in both strobe gates"; exit 1; fi
	@diff rtl/top/fuse_sequencer.sv $(FUSE_STROBE)/fault/fuse_sequencer.sv || true
	@start=$$(date +%s); \
	$(call simulate,tests/fuse_strobe/fuse_strobe.f,fuse_strobe_tb,$(FUSE_STROBE_SEED),$(FUSE_STROBE)/fault.log,$(FUSE_STROBE)/fault,-f $(BUILD)/scan/cells/cells.f $(FUSE_STROBE)/fault/fuse_sequencer.sv); \
	status=$$?; $(call fuse_strobe_show,$(FUSE_STROBE)/fault.log); \
	echo "fuse_strobe: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	caught=$$(grep -c "FAIL core reset [0-9]* ps before the edge that takes .*: [1-9][0-9]* changes" $(FUSE_STROBE)/fault.log); \
	if [ $$status != 0 ] && [ $$caught = 3 ] && grep -q "^FUSE_STROBE FAIL" $(FUSE_STROBE)/fault.log; then \
		echo "fuse_strobe: the planted fault was caught in all three core resets"; \
	else \
		echo "fuse_strobe: FAIL the planted fault was caught in $$caught of 3 core resets"; exit 1; fi
