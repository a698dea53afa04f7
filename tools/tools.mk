# TOOLS
PNR ?= laypnr
OPENROAD_EXE ?= $(shell command -v laypnr)
SIMULATOR ?= poppy

SYNTHESIS_VERSION = $(shell gatesyn --version 2>&1)
EQUIVALENCE_VERSION = $(shell eqcheck --version 2>&1)

# SYNTHESIS
# The netlist, the stages that guide the equivalence checker, and the reports, in $(SYN_DIR).
define run_synthesis
	@test -n "$(CORE_PERIOD_NS)" || { echo "synthesis: CORE_PERIOD_NS is not set, so the constraints have no clk_core period"; exit 1; }
	@rm -rf $(SYN_DIR)/stages $(SYN_DIR)/reports
	@mkdir -p $(SYN_DIR)/reports
	@echo "synthesis: $(SYN_DIR)/synth.log"
	@SYN_DIR=$(SYN_DIR) SYN_THREADS=$(THREADS) SYN_TOP=$(RTL_TOP) SYN_FILES="$(RTL_FILES)" \
		SYN_INCLUDES="$(RTL_INCLUDES)" SYN_DEFINES="$(RTL_DEFINES)" SYN_RESETS="$(RTL_RESETS)" SYN_SDC=$(SDC_FUNC) \
		SYN_LIB=$(LIB_SLOW) SYN_SRAM_LIB=$(LIB_SRAM) SYN_TECH_LEF=$(TECH_LEF) SYN_CELL_LEF=$(CELL_LEF) SYN_SRAM_LEF=$(SRAM_LEF) \
		/usr/bin/time -f "synthesis_wall_s %e\nsynthesis_peak_kb %M" -o $(SYN_DIR)/reports/time.txt \
		gatesyn tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E "^Note: \[(FLOW-040|PROOF-001)\]" $(SYN_DIR)/synth.log
	@if grep "^Warning: \[SDC-002\]" $(SYN_DIR)/synth.log | grep -v "the ref_name of a register that has no cell yet"; then \
		echo "synthesis: gatesyn skipped the constraint lines above (SDC-002), so the netlist was built without them"; exit 1; fi
endef

# EQUIVALENCE
# $(call run_equivalence,FOLDER,NETLIST,HINTS) proves NETLIST equal to the RTL in functional mode, with scan_en
# held low and scan_out taken off both sides. The checker refuses links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below. Where the reference holds values that the RTL leaves
# open (x, undriven nets, full_case, parallel_case), such a value may match anything, as in synthesis; the
# findings that caused it are printed. Only exit 0 passes.
EQUIVALENCE_BUDGET_S ?= 1800

define run_equivalence
	@rm -rf $1
	@mkdir -p $1/inputs
	@echo "equivalence: $1/equivalence.log"
	@cd $$(realpath $1) && gatesyn ref --top $(RTL_TOP) --lib $(LIB_SLOW) --lib $(LIB_SRAM) \
		$(foreach folder,$(RTL_INCLUDES),-I $(abspath $(folder))) $(foreach define,$(RTL_DEFINES),-D $(define)) \
		--remove-port scan_out --findings inputs/findings.txt -o inputs/reference.v $(abspath $(RTL_FILES)) \
		> reference.log 2>&1 || { tail -n 30 reference.log; exit 1; }
	@python3 scripts/drop_outputs.py $2 $1/inputs/netlist.v --top $(RTL_TOP) --port scan_out
	@cp -rL $3 $1/inputs/hints
	@if grep -E "^(x|undriven|full_case|parallel_case) " $1/inputs/findings.txt; then \
		echo "equivalence: the RTL leaves the values above open, so they may match anything"; golden_x=dont_care; \
	else golden_x=free; fi; \
	sed -e 's|@TOP@|$(RTL_TOP)|g' -e 's|@LIB_SLOW@|$(LIB_SLOW)|g' -e 's|@LIB_SRAM@|$(LIB_SRAM)|g' \
		-e "s|@GOLDEN_X@|$$golden_x|g" -e 's|@THREADS@|$(THREADS)|g' -e 's|@BUDGET_S@|$(EQUIVALENCE_BUDGET_S)|g' \
		tools/equivalence.yaml > $1/job.yaml
	@cd $$(realpath $1) && eqcheck --config job.yaml > equivalence.log 2>&1 \
		|| { status=$$?; tail -n 20 equivalence.log; echo "equivalence: exit $$status, not proved"; exit 1; }
	@grep -o "Verdict: .*" $1/equivalence.log | tee $1/verdict.txt
endef

# OWN SIMULATIONS
# The scan flush and the four-state reset check run on the team simulator, which simulates in four states. The
# kit's cell models give each flop one time unit from clock to output.
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_FLUSH_SIMULATE = $(SIMULATOR) sim --top scan_flush_tb
STATUS_BOUND_SIMULATE = $(SIMULATOR) sim --top status_bound_tb
MACRO_CLOCK_EDGES_SIMULATE = $(SIMULATOR) sim --top macro_clock_edges_tb

# $(call run_reset_xcheck,FOLDER,SOURCES) runs the reset check on the RTL or on a netlist.
define run_reset_xcheck
	@mkdir -p $1
	$(SIMULATOR) sim -DFUNCTIONAL -DUNIT_DELAY=#1 -DCORE_PERIOD_NS=$(CORE_PERIOD_NS) $(foreach define,$(RTL_DEFINES),-D$(define)) \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
		tb/sky130_sram_2kbyte_1rw1r_32x512_8.v $2 scripts/reset_xcheck/reset_xcheck_tb.sv --top reset_xcheck_tb \
		> $1/reset_xcheck.log 2>&1 || { tail -n 20 $1/reset_xcheck.log; exit 1; }
	@grep "^reset_xcheck: PASSED" $1/reset_xcheck.log
endef
