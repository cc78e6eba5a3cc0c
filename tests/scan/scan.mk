# Scan shift simulation through every chain of a stitched netlist

SCAN := $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_BENCH := tests/scan/scan.f tests/scan/scan_tb.sv tests/scan/trace_chains.tcl

# lane_quad: the placed netlist and the flow's chain report from the same run
QUAD_SCAN_NETLIST ?= $(QUAD)/place.v
QUAD_SCAN_REPORT ?= $(QUAD)/place.log

# base_dft: the routed top and the routed partition that its four instances share, each with the
# chain report of its own flow
TOP_SCAN_NETLIST ?= $(TOP)/route.v
TOP_SCAN_QUAD_NETLIST ?= $(QUAD)/route.v
TOP_SCAN_REPORT ?= $(TOP)/place.log
TOP_SCAN_QUAD_REPORT ?= $(QUAD)/place.log

# The top's flow stitches the spine's chains alone and reports them as chains 0 and 1, so the trace
# is told which top chains those are.
TOP_SCAN_SPINE_CHAINS := $(shell sed -n 's/^set spine_chains {\(.*\)}/\1/p' flow/base_dft/setup.tcl)

# Planted fault: two flops of one chain swap their scan inputs, which cuts the flops between them out.
# At the top the cut goes into a renamed copy of the partition that one instance alone is given.
SCAN_FAULT_CHAIN := 3
SCAN_FAULT_POSITIONS := 200 700
TOP_SCAN_FAULT_INSTANCE := u_quad2

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same functions,
# so their models are copies renamed at run time.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
$(SCAN)/cells/cells.f:
	@mkdir -p $(SCAN)/cells
	@echo "scan: renamed copies of the kit's cell models for LVT and SLVT in $(SCAN)/cells"
	@for model in $(KIT_MODELS); do \
		test -f $(KIT_VERILOG)/asap7sc7p5t_$$model.v || { echo "scan: FAIL no kit model $$model"; exit 1; }; \
		for vt in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_VERILOG)/asap7sc7p5t_$$model.v > $(SCAN)/cells/$${model}_$$vt.v; \
			echo "-v $(SCAN)/cells/$${model}_$$vt.v"; \
		done; \
	done > $@.tmp && mv $@.tmp $@

# Trace the chains, then shift through them: $(call scan_check,DIR,NETLIST,TOP,CHAINS,FLOW_REPORT,EXTRA_FILES,TRACE_WORDS)
# Both steps always run, and the check passes only when both pass.
define scan_check
	start=$$(date +%s); \
	tclsh tests/scan/trace_chains.tcl -netlist $(2) -top $(3) -chains $(4) -out $(1) $(if $(5),-report $(5)) $(7) \
		> $(1)/trace.log 2>&1; traced=$$?; cat $(1)/trace.log; \
	if [ ! -f $(1)/scan_config.svh ]; then echo "scan: FAIL the trace wrote no settings for the bench"; exit 1; fi; \
	$(call simulate_gates,tests/scan/scan.f,scan_tb,$(SCAN_SEED),$(1)/sim.log,$(1),-f $(SCAN)/cells/cells.f $(1)/scan_config.svh $(6) $(2)); \
	simulated=$$?; grep -h "scan: \|^SCAN\|^ERROR" $(1)/sim.log; grep -q "^SCAN" $(1)/sim.log || tail -20 $(1)/sim.log; \
	echo "scan: trace exit $$traced, simulator exit $$simulated, $$(( $$(date +%s) - start )) s"
endef

.PHONY: quad-scan-sim quad-scan-sim-fault top-scan-sim top-scan-sim-fault

# lane_quad: every chain of the placed netlist
quad-scan-sim: $(QUAD)/place.odb $(SCAN_BENCH) $(SCAN)/cells/cells.f
	@rm -rf $(SCAN)/lane_quad
	@mkdir -p $(SCAN)/lane_quad
	@cp $(QUAD_SCAN_NETLIST) $(SCAN)/lane_quad/place.v
	@cp $(QUAD_SCAN_REPORT) $(SCAN)/lane_quad/place.log
	@echo "scan: lane_quad, $(QUAD_SCAN_NETLIST), logs in $(SCAN)/lane_quad"
	@$(call scan_check,$(SCAN)/lane_quad,$(SCAN)/lane_quad/place.v,lane_quad,8,$(SCAN)/lane_quad/place.log); \
	test $$traced = 0 && test $$simulated = 0 && grep -q "^SCAN PASS" $(SCAN)/lane_quad/sim.log

# lane_quad: a copy of the netlist with one chain cut, which both the trace and the simulation must catch
quad-scan-sim-fault: $(QUAD)/place.odb $(SCAN_BENCH) tests/scan/plant_fault.tcl $(SCAN)/cells/cells.f
	@rm -rf $(SCAN)/fault
	@mkdir -p $(SCAN)/fault/clean
	@cp $(QUAD_SCAN_NETLIST) $(SCAN)/fault/clean/place.v
	@cp $(QUAD_SCAN_REPORT) $(SCAN)/fault/place.log
	@echo "scan: planted fault in chain $(SCAN_FAULT_CHAIN), flops $(SCAN_FAULT_POSITIONS) swap their scan inputs"
	@tclsh tests/scan/trace_chains.tcl -netlist $(SCAN)/fault/clean/place.v -top lane_quad -chains 8 \
		-out $(SCAN)/fault/clean > $(SCAN)/fault/clean/trace.log 2>&1 || { cat $(SCAN)/fault/clean/trace.log; exit 1; }
	@tclsh tests/scan/plant_fault.tcl -netlist $(SCAN)/fault/clean/place.v -order $(SCAN)/fault/clean/chains.order \
		-chain $(SCAN_FAULT_CHAIN) -positions "$(SCAN_FAULT_POSITIONS)" -out $(SCAN)/fault/place.v
	@$(call scan_check,$(SCAN)/fault,$(SCAN)/fault/place.v,lane_quad,8,$(SCAN)/fault/place.log); \
	failed=$$(grep -c "scan: FAIL chain" $(SCAN)/fault/sim.log); \
	if [ $$traced != 0 ] && [ $$simulated != 0 ] && [ $$failed = 1 ] \
		&& grep -q "scan: FAIL chain $(SCAN_FAULT_CHAIN):" $(SCAN)/fault/sim.log; then \
		echo "scan: the planted fault was caught by the trace and in chain $(SCAN_FAULT_CHAIN) alone by the simulation"; \
	else \
		echo "scan: FAIL the planted fault was missed (trace exit $$traced, $$failed chains failed in simulation)"; exit 1; fi

# base_dft: every chain through the spine and the partitions, and no fuse strobe in test mode
# The netlists are copied first, so that a layout run may rewrite them meanwhile. Neither is a
# prerequisite, so no stage of the flow is started from here.
TOP_SCAN_FILES := $(TOP_SCAN_NETLIST) $(TOP_SCAN_QUAD_NETLIST) $(TOP_SCAN_REPORT) $(TOP_SCAN_QUAD_REPORT)
top_scan_copy = for file in $(TOP_SCAN_FILES); do \
		test -f $$file || { echo "scan: FAIL no $$file"; exit 1; }; \
	done; \
	rm -rf $(1); mkdir -p $(1); \
	cp $(TOP_SCAN_NETLIST) $(1)/base_dft.v; cp $(TOP_SCAN_QUAD_NETLIST) $(1)/lane_quad.v; \
	cp $(TOP_SCAN_REPORT) $(1)/base_dft.log; cp $(TOP_SCAN_QUAD_REPORT) $(1)/lane_quad.log
top_scan_words = -require rfuse_64x16 -report-chains "$(TOP_SCAN_SPINE_CHAINS)" \
	-module $(1)/lane_quad.v -module-report $(1)/lane_quad.log

top-scan-sim: $(SCAN_BENCH) tests/scan/fuse_check.svh $(SCAN)/cells/cells.f
	@$(call top_scan_copy,$(SCAN)/base_dft)
	@echo "scan: base_dft, $(TOP_SCAN_NETLIST) with lane_quad from $(TOP_SCAN_QUAD_NETLIST), logs in $(SCAN)/base_dft"
	@$(call scan_check,$(SCAN)/base_dft,$(SCAN)/base_dft/base_dft.v,base_dft,18,$(SCAN)/base_dft/base_dft.log,\
		tests/scan/fuse_check.svh $(SCAN)/base_dft/lane_quad.v,$(call top_scan_words,$(SCAN)/base_dft)); \
	test $$traced = 0 && test $$simulated = 0 && grep -q "^SCAN PASS" $(SCAN)/base_dft/sim.log

# base_dft: one chain cut inside one partition instance, which the trace and the simulation must
# both catch, on that top chain alone
TOP_FAULT := $(SCAN)/top_fault
top-scan-sim-fault: $(SCAN_BENCH) tests/scan/fuse_check.svh tests/scan/plant_fault.tcl $(SCAN)/cells/cells.f
	@$(call top_scan_copy,$(TOP_FAULT))
	@echo "scan: planted fault in chain $(SCAN_FAULT_CHAIN) of $(TOP_SCAN_FAULT_INSTANCE) alone, flops $(SCAN_FAULT_POSITIONS) swap their scan inputs"
	@echo "scan: tracing the clean netlists for the partition's shift order, log in $(TOP_FAULT)/clean.log"
	@tclsh tests/scan/trace_chains.tcl -netlist $(TOP_FAULT)/base_dft.v -top base_dft -chains 18 -out $(TOP_FAULT)/clean \
		$(call top_scan_words,$(TOP_FAULT)) > $(TOP_FAULT)/clean.log 2>&1 || { cat $(TOP_FAULT)/clean.log; exit 1; }
	@tclsh tests/scan/plant_fault.tcl -netlist $(TOP_FAULT)/lane_quad.v -order $(TOP_FAULT)/clean/chains.lane_quad.order \
		-chain $(SCAN_FAULT_CHAIN) -positions "$(SCAN_FAULT_POSITIONS)" -out $(TOP_FAULT)/lane_quad_cut.v.tmp
	@echo "scan: the cut copy is renamed lane_quad_cut and given to $(TOP_SCAN_FAULT_INSTANCE) alone"
	@sed 's/^module lane_quad\b/module lane_quad_cut/' $(TOP_FAULT)/lane_quad_cut.v.tmp > $(TOP_FAULT)/lane_quad_cut.v
	@sed 's/^\(\s*\)lane_quad $(TOP_SCAN_FAULT_INSTANCE) (/\1lane_quad_cut $(TOP_SCAN_FAULT_INSTANCE) (/' \
		$(TOP_FAULT)/base_dft.v > $(TOP_FAULT)/base_dft_cut.v
	@rm $(TOP_FAULT)/lane_quad_cut.v.tmp
	@test $$(grep -c "^module lane_quad_cut\b" $(TOP_FAULT)/lane_quad_cut.v) = 1 \
		&& test $$(grep -c "^\s*lane_quad_cut $(TOP_SCAN_FAULT_INSTANCE) (" $(TOP_FAULT)/base_dft_cut.v) = 1 \
		|| { echo "scan: FAIL the cut partition could not be given to $(TOP_SCAN_FAULT_INSTANCE) alone"; exit 1; }
	@cut_chain=$$(awk '$$2 == "$(TOP_SCAN_FAULT_INSTANCE)" && $$3 == $(SCAN_FAULT_CHAIN) { print $$1 }' \
		$(TOP_FAULT)/clean/chains.instances); \
	echo "scan: chain $(SCAN_FAULT_CHAIN) of $(TOP_SCAN_FAULT_INSTANCE) is on chain $$cut_chain of base_dft"; \
	$(call scan_check,$(TOP_FAULT),$(TOP_FAULT)/base_dft_cut.v,base_dft,18,$(TOP_FAULT)/base_dft.log,\
		tests/scan/fuse_check.svh $(TOP_FAULT)/lane_quad.v $(TOP_FAULT)/lane_quad_cut.v,\
		$(call top_scan_words,$(TOP_FAULT)) -module $(TOP_FAULT)/lane_quad_cut.v -module-report $(TOP_FAULT)/lane_quad.log); \
	faults=$$(grep -c "FAULT" $(TOP_FAULT)/trace.log); named=$$(grep -c "FAULT lane_quad_cut: " $(TOP_FAULT)/trace.log); \
	failed=$$(grep -c "scan: FAIL chain" $(TOP_FAULT)/sim.log); \
	if [ -n "$$cut_chain" ] && [ $$traced != 0 ] && [ $$faults -gt 0 ] && [ $$faults = $$named ] \
		&& [ $$simulated != 0 ] && [ $$failed = 1 ] && grep -q "scan: FAIL chain $$cut_chain:" $(TOP_FAULT)/sim.log \
		&& grep -q "scan: PASS fuse array" $(TOP_FAULT)/sim.log; then \
		echo "scan: the planted fault was caught by the trace in lane_quad_cut alone and by the simulation in chain $$cut_chain alone"; \
	else \
		echo "scan: FAIL the planted fault was missed (trace exit $$traced, $$named of $$faults faults in the cut partition, $$failed chains failed in simulation)"; exit 1; fi
