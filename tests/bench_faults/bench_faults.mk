# Planted one-line RTL faults that the bench must catch

BENCH_FAULTS := $(BUILD)/bench_faults
BENCH_FAULT_LIST := tests/bench_faults/faults.txt
PYTHON ?= python3

.PHONY: bench-faults

# Each fault of the list in a scratch copy of the sources; every one must fail its test
bench-faults:
	@mkdir -p $(BENCH_FAULTS)
	@$(PYTHON) tests/bench_faults/plant_rtl_fault.py $(BENCH_FAULT_LIST) $(BENCH_FAULTS)
