THREADS ?= 4
SIGNOFF_RUN = signoff run -j $(THREADS)

# SPEED GRADE
# Without GRADE every target builds the released 75 MHz grade, pru, in build/. GRADE=90 builds the 90 MHz grade,
# pru_90, from its own design file, sign-off configuration, settings, skew schedule and reset check register list,
# in build/pru_90.
GRADE ?=
ifeq ($(GRADE),)
CONFIG := pru
BUILD := build
DESIGN ?= design.json
GRADE_SETTINGS :=
SKEW_SCHEDULE := flow/skew_schedule.tcl
RESET_XCHECK_LIST := scripts/reset_xcheck/registers.txt
else ifeq ($(GRADE),90)
CONFIG := pru_90
BUILD := build/pru_90
DESIGN ?= design_90.json
GRADE_SETTINGS := flow/settings_90.tcl
SKEW_SCHEDULE := flow/skew_schedule_90.tcl
RESET_XCHECK_LIST := scripts/reset_xcheck/registers_90.txt
else
$(error GRADE=$(GRADE) is not a speed grade of this block: give GRADE=90, or no GRADE for the released grade)
endif
SIGNOFF_CONFIG ?= signoff/$(CONFIG).toml
export GRADE_SETTINGS SKEW_SCHEDULE

.DELETE_ON_ERROR:
.PHONY: FORCE all synth eq eq-placed early early-placed bench ci ci-function ci-mutants signoff views

all: synth

# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef

# DESIGN
design_field = $(shell python3 scripts/design_field.py $(DESIGN) $1)
RTL_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)
RTL_RESETS := $(call design_field,resets)

# Both modes' constraints take the clk_core period, which also bounds the crossings, from CORE_PERIOD_NS, so every
# tool that reads them gets the design file's first clock here.
CORE_PERIOD_NS := $(call design_field,period)
ifeq ($(CORE_PERIOD_NS),)
$(error $(DESIGN) gives no period for its first clock, which the constraints need as CORE_PERIOD_NS)
endif
export CORE_PERIOD_NS

SDC_FUNC := constraints/pru_func.sdc
SDC_SHIFT := constraints/pru_shift.sdc

# CONTENT STAMPS
# Synthesis, equivalence and every layout step depend on stamps that change only with the content of their inputs
# and their settings (scripts/stamp.mk), so touching a file or writing it again unchanged redoes nothing.
include scripts/stamp.mk

include tools/tools.mk

# SYNTHESIS
SYN_DIR := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/pru.v
SYN_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk scripts/netlist_summary.py $(LIB_SLOW) $(LIB_SRAM) \
	$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
SYN_SETTINGS = top=$(RTL_TOP) files=$(RTL_FILES) includes=$(RTL_INCLUDES) defines=$(RTL_DEFINES) resets=$(RTL_RESETS) \
	period=$(CORE_PERIOD_NS) tool=$(SYNTHESIS_VERSION)

$(eval $(call content_stamp,$(SYN_DIR)/synth.stamp,$(SYN_INPUTS),SYN_SETTINGS))

$(SYN_DIR)/synth.done: $(SYN_DIR)/synth.stamp
	@test -n "$(RTL_TOP)" || { echo "synthesis: $(DESIGN) names no top module"; exit 1; }
	$(run_synthesis)
	@python3 scripts/netlist_summary.py $(SYN_DIR)/netlist.v --top $(RTL_TOP) --lib $(LIB_SLOW) --lib $(LIB_SRAM) \
		> $(SYN_DIR)/reports/summary.txt || { cat $(SYN_DIR)/reports/summary.txt; exit 1; }
	@sed -n '2,3p;/^area/p' $(SYN_DIR)/reports/summary.txt
	@cat $(SYN_DIR)/reports/time.txt
	@touch $@

# The netlist is copied to $(SYN_NETLIST) only when its content changed, so that its date, which the stamps of the
# layout and of equivalence check against, stays as it is for a new build of the same netlist. The copy is made in
# the check's recipe and read again by the netlist's bare + recipe, as a stamp is (scripts/stamp.mk).
$(SYN_DIR)/netlist.checked: $(SYN_DIR)/synth.done $(if $(wildcard $(SYN_NETLIST)),,FORCE)
	+@if [ -f $(SYN_DIR)/netlist.v ] || [ -z "$(stamp_dry_run)" ]; then \
		{ cmp -s $(SYN_DIR)/netlist.v $(SYN_NETLIST) || cp $(SYN_DIR)/netlist.v $(SYN_NETLIST); } && touch $@; fi

$(SYN_NETLIST): $(SYN_DIR)/netlist.checked
	+@

synth: $(SYN_NETLIST)

# OUTLINE
# The outline that the sizing rule gives the synthesized netlist, to be copied into the grade's settings when its
# RTL is frozen.
.PHONY: outline
outline: $(SYN_NETLIST)
	OUTLINE_NETLIST=$(SYN_NETLIST) $(OPENROAD) -exit -no_init -no_splash scripts/derive_outline.tcl > $(SYN_DIR)/outline.log 2>&1 \
		|| { tail -n 20 $(SYN_DIR)/outline.log; exit 1; }
	@grep -E "^(derive_outline:|set )" $(SYN_DIR)/outline.log

# LAYOUT
# The stages, their targets and the files they leave are in flow/flow.mk.
PNR_DIR ?= $(BUILD)/pnr
PNR_THREADS ?= $(THREADS)
NETLIST ?= $(SYN_NETLIST)
SDC_FILE ?= $(SDC_FUNC)
CI_PLACED_DEF ?= $(PNR_DIR)/ci/pru_placed.def
CI_PLACED_NETLIST ?= $(PNR_DIR)/ci/pru_placed.v
CI_FLOORPLAN_CHECK ?= ci-place
FINAL_DEF ?= $(PNR_DIR)/final/pru.def
FINAL_GDS ?= $(PNR_DIR)/final/pru.gds

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
$(CI_PLACED_DEF) $(CI_PLACED_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(CI_FLOORPLAN_CHECK):
	@echo "layout: flow/flow.mk is missing, so $@ cannot be built"; exit 1
endif

# EQUIVALENCE
EQ_DIR := $(BUILD)/eq
EQ_INPUTS := $(RTL_FILES) tools/equivalence.yaml tools/tools.mk scripts/drop_outputs.py $(LIB_SLOW) $(LIB_SRAM)
EQ_SETTINGS = top=$(RTL_TOP) files=$(RTL_FILES) includes=$(RTL_INCLUDES) defines=$(RTL_DEFINES) tool=$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION)

$(eval $(call content_stamp,$(EQ_DIR)/synth.stamp,$(SYN_NETLIST) $(EQ_INPUTS),EQ_SETTINGS))
$(eval $(call content_stamp,$(EQ_DIR)/placed.stamp,$(CI_PLACED_NETLIST) $(EQ_INPUTS),EQ_SETTINGS))

$(EQ_DIR)/synth/verdict.txt: $(EQ_DIR)/synth.stamp
	$(call run_equivalence,$(EQ_DIR)/synth,$(SYN_NETLIST),$(SYN_DIR)/stages)

$(EQ_DIR)/placed/verdict.txt: $(EQ_DIR)/placed.stamp
	$(call run_equivalence,$(EQ_DIR)/placed,$(CI_PLACED_NETLIST),$(SYN_DIR)/stages)

eq: $(EQ_DIR)/synth/verdict.txt
eq-placed: $(EQ_DIR)/placed/verdict.txt

# SIGN-OFF
# Constraints and taps before routing, on the synthesized netlist and on the placed design.
early: $(SYN_NETLIST) $(SRAM_VIEW_FILE)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(SYN_NETLIST) --out $(SYN_DIR)/early

early-placed: $(CI_PLACED_DEF) $(SRAM_VIEW_FILE)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) --out $(BUILD)/ci/signoff-early

bench:
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# Every level from this checkout to GDS, then the whole sign-off run and the project's own checks.
# The own checks run after the sign-off run, whose extracted parasitics the clock report reads, and every one of
# them runs even when another fails.
# The ECO stage takes its fixes from sign-off's own timing and electrical tables: a first run of those checks on
# the routed layout feeds it, and the whole run then judges the layout after the ECO. The hand-off views are
# written before the whole run, whose planted clock fault reads their parasitics. SIGNOFF_FLAGS may add --record
# and --release.
# The whole run stands on a line of its own and leaves its status in a file, because make -n runs every line that
# calls make, and would otherwise start it.
SIGNOFF_LAYOUT ?= $(FINAL_DEF) $(FINAL_GDS) $(SRAM_VIEW_FILE)
SIGNOFF_OUT := $(BUILD)/signoff/$(CONFIG)
SIGNOFF_ECO_INPUT := $(BUILD)/signoff-eco
SIGNOFF_FLAGS ?=

signoff: $(SIGNOFF_LAYOUT)
	rm -rf $(SIGNOFF_ECO_INPUT)
	-$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_ECO_INPUT) > $(BUILD)/signoff-eco.log 2>&1
	@test -f $(SIGNOFF_ECO_INPUT)/report.json || { tail -n 30 $(BUILD)/signoff-eco.log; exit 1; }
	@grep -E "^(PASS|FAIL|ERROR) " $(BUILD)/signoff-eco.log
	$(MAKE) finish views ECO_SIGNOFF=$(SIGNOFF_ECO_INPUT)
	@rm -f $(BUILD)/signoff.status
	@status=0; $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) $(if $(GRADE),--out $(SIGNOFF_OUT)) || status=1; \
	echo $$status > $(BUILD)/signoff.status
	@status=$$(cat $(BUILD)/signoff.status 2>/dev/null || echo 1); $(MAKE) -k own-checks ECO_SIGNOFF=$(SIGNOFF_ECO_INPUT) || status=1; \
	exit $$status

# OWN CHECKS
# Scan flush through every chain, the four-state reset check on the RTL and on the final netlist, the clock report
# at every corner on sign-off's parasitics, the hold-buffer share, the floorplan and scan targets, the stages of
# every synchronizer, the enables of the SRAM clock gates, and the power breakdown.
# Each check that reads the layout also has a form ending in -built, which judges the files as they stand and makes
# no layout stage first. The planted faults use these forms, because a copy of the build keeps only the files that
# the checks read and make would otherwise redo the flow for the others.
CHECKS_DIR := $(BUILD)/checks

.PHONY: own-checks own-checks-built scan-flush scan-flush-built reset-xcheck reset-xcheck-built reset-xcheck-rtl \
	reset-xcheck-netlist reset-xcheck-netlist-built clock-report-signoff clock-report-signoff-built
own-checks: scan-flush reset-xcheck clock-report-signoff hold-area check-floorplan sync-stages route-room worst-paths \
	enable-paths read-views power-breakdown
own-checks-built: scan-flush-built reset-xcheck-built clock-report-signoff-built hold-area-built check-floorplan-built \
	sync-stages-built enable-paths-built

scan-flush: $(FINAL_NETLIST)
scan-flush scan-flush-built:
	SIMULATE="$(SCAN_FLUSH_SIMULATE)" scripts/scan_flush/flush.sh $(FINAL_NETLIST) $(PNR_DIR)/reports/scan_chains.txt \
		$(CHECKS_DIR)/scan_flush

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist
reset-xcheck-built: reset-xcheck-rtl reset-xcheck-netlist-built

# The register list is first matched to the flops of the RTL or of the netlist, and the pin list to its SRAM clock
# gates and macro clock pins, which writes the module that the testbench reads them through.
RESET_XCHECK_PINS := scripts/reset_xcheck/pins.txt
RESET_XCHECK_REGISTERS = python3 scripts/reset_xcheck/registers.py --list $(RESET_XCHECK_LIST) \
	--pins $(RESET_XCHECK_PINS) --top $(RTL_TOP) --out $1/reset_xcheck_registers.sv

reset-xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)/reset_xcheck_rtl
	$(call RESET_XCHECK_REGISTERS,$(CHECKS_DIR)/reset_xcheck_rtl) --lib $(LIB_TYPICAL) --lib $(LIB_SRAM) \
		$(foreach folder,$(RTL_INCLUDES),--include $(folder)) $(foreach define,$(RTL_DEFINES),--define $(define)) $(RTL_FILES)
	$(call run_reset_xcheck,$(CHECKS_DIR)/reset_xcheck_rtl,$(RTL_FILES) $(CHECKS_DIR)/reset_xcheck_rtl/reset_xcheck_registers.sv)

reset-xcheck-netlist: $(FINAL_NETLIST)
reset-xcheck-netlist reset-xcheck-netlist-built:
	@mkdir -p $(CHECKS_DIR)/reset_xcheck_netlist
	$(call RESET_XCHECK_REGISTERS,$(CHECKS_DIR)/reset_xcheck_netlist) --netlist $(FINAL_NETLIST)
	$(call run_reset_xcheck,$(CHECKS_DIR)/reset_xcheck_netlist,$(FINAL_NETLIST) $(CHECKS_DIR)/reset_xcheck_netlist/reset_xcheck_registers.sv)

# Every synchronizer of the list on the final layout: the net between two stages joins them alone, but for the scan
# chain's next input, and the stages stand side by side.
SYNC_STAGES_LIST := scripts/sync_stages/synchronizers.txt

.PHONY: sync-stages sync-stages-built
# The status and RX_OVERFLOW crossings, swept over the clocks' phases at the grade's periods, against the bounds of
# the PRU Interface Specification
.PHONY: status-bound
status-bound:
	SIMULATE="$(STATUS_BOUND_SIMULATE)" tests/status_bound/run.sh $(DESIGN) $(CHECKS_DIR)/status_bound

# Every SRAM clock edge against the port's select on the testbench's workload run, and the edges per macro and port
# with the gates against the cycles that each pin would take without them
.PHONY: macro-clock-edges
macro-clock-edges:
	SIMULATE="$(MACRO_CLOCK_EDGES_SIMULATE)" tests/macro_clock_edges/run.sh $(DESIGN) $(CHECKS_DIR)/macro_clock_edges

sync-stages: $(FINAL_DEF)
sync-stages sync-stages-built:
	@mkdir -p $(CHECKS_DIR)/sync_stages
	SYNC_STAGES_DEF=$(FINAL_DEF) SYNC_STAGES_LIST=$(SYNC_STAGES_LIST) SYNC_STAGES_REPORT=$(CHECKS_DIR)/sync_stages/stage_nets.txt \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/sync_stages/check.tcl > $(CHECKS_DIR)/sync_stages/sync_stages.log 2>&1 \
		|| { grep -v "^\[INFO" $(CHECKS_DIR)/sync_stages/sync_stages.log | tail -n 40; exit 1; }
	@grep "^sync_stages:" $(CHECKS_DIR)/sync_stages/sync_stages.log

# Global routing of the globally routed layout repeated with every layer's capacity cut by a further share: the
# room that the layout leaves to later wires, and where its last tracks lie.
.PHONY: route-room
route-room: $(PNR_DIR)/5_1_groute.odb
	@mkdir -p $(CHECKS_DIR)/route_room
	@$(PNR_ENV) ROUTE_ROOM_DIR=$(CHECKS_DIR)/route_room $(PNR) -exit -no_init -threads $(THREADS) scripts/route_room/room.tcl \
		> $(CHECKS_DIR)/route_room/route_room.log 2>&1 || { tail -n 30 $(CHECKS_DIR)/route_room/route_room.log; exit 1; }
	@grep "^route_room:" $(CHECKS_DIR)/route_room/route_room.log

# Another folder of SPEF under sign-off's names may stand in for its parasitics.
CLOCK_REPORT_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_REPORT_RUN ?= the sign-off run

clock-report-signoff: $(FINAL_DEF)
clock-report-signoff clock-report-signoff-built:
	@mkdir -p $(CHECKS_DIR)/clock
	CLOCK_REPORT_DEF=$(FINAL_DEF) CLOCK_REPORT_DIR=$(CHECKS_DIR)/clock CLOCK_REPORT_SPEF_DIR=$(CLOCK_REPORT_SPEF_DIR) \
		CLOCK_REPORT_RUN="$(CLOCK_REPORT_RUN)" CLOCK_REPORT_COMMIT=$$(git rev-parse --short HEAD) CLOCK_REPORT_THREADS=$(THREADS) \
		$(PNR) -exit -no_init -threads $(THREADS) scripts/clock_report.tcl > $(CHECKS_DIR)/clock/clock_report.log 2>&1 \
		|| { tail -n 40 $(CHECKS_DIR)/clock/clock_report.log; exit 1; }
	@sed -n '/^clock  *corner/,$$p' $(CHECKS_DIR)/clock/clock_report.log

# The clock report on the final layout's own extraction, for a copy of the build that holds no sign-off run, as the
# planted clock faults have. A corner is extracted again only when the layout is newer than its SPEF, and the report
# itself fails on parasitics that do not match the layout.
CLOCK_EXTRACT_DIR := $(CHECKS_DIR)/clock_parasitics

.PHONY: clock-parasitics clock-report-extracted
clock-parasitics:
	@mkdir -p $(CLOCK_EXTRACT_DIR)
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
		spef=$(CLOCK_EXTRACT_DIR)/$$corner.spef; \
		test $$spef -nt $(FINAL_DEF) && continue; \
		echo "clock parasitics: $(FINAL_DEF) at $$corner into $$spef"; \
		EXTRACT_CORNER=$$corner EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$$spef.new \
			$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $$spef.log 2>&1 \
			|| { tail -n 20 $$spef.log; rm -f $$spef.new; exit 1; }; \
		mv $$spef.new $$spef; \
	done

clock-report-extracted: clock-parasitics
	$(MAKE) --no-print-directory clock-report-signoff-built CLOCK_REPORT_SPEF_DIR=$(CLOCK_EXTRACT_DIR) \
		CLOCK_REPORT_RUN="the layout's own extraction"

# Worst setup and hold path of each path group, each mode and corner, on sign-off's parasitics, timed as sign-off
# times them. The layout tool's timer differs from sign-off's by some tens of picoseconds, so OpenROAD reads the
# final DEF here.
.PHONY: worst-paths worst-paths-built read-views
worst-paths: $(FINAL_DEF)
worst-paths worst-paths-built:
	@mkdir -p $(CHECKS_DIR)/worst_paths
	WORST_PATHS_DEF=$(FINAL_DEF) WORST_PATHS_DIR=$(CHECKS_DIR)/worst_paths WORST_PATHS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
		WORST_PATHS_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json WORST_PATHS_THREADS=$(THREADS) \
		$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/worst_paths.tcl > $(CHECKS_DIR)/worst_paths.log 2>&1 \
		|| { tail -n 40 $(CHECKS_DIR)/worst_paths.log; exit 1; }
	@tail -n 14 $(CHECKS_DIR)/worst_paths.log

# Every failing setup endpoint of the placed layout at ss in each mode, by path group, unit and register, with ideal
# clocks on the placement's wire estimate.
.PHONY: endpoint-budget
endpoint-budget: $(PNR_DIR)/3_3_place.odb
	@for mode in func shift; do \
		mkdir -p $(CHECKS_DIR)/endpoint_budget; \
		BUDGET_MODE=$$mode BUDGET_SDC=constraints/pru_$$mode.sdc BUDGET_DEF=$(PNR_DIR)/3_3_place.def BUDGET_SPEF_DIR=placement \
			BUDGET_DIR=$(CHECKS_DIR)/endpoint_budget $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
			scripts/endpoint_budget.tcl > $(CHECKS_DIR)/endpoint_budget/budget_$$mode.log 2>&1 \
			|| { tail -n 20 $(CHECKS_DIR)/endpoint_budget/budget_$$mode.log; exit 1; }; \
		grep "^endpoint_budget:" $(CHECKS_DIR)/endpoint_budget/budget_$$mode.log; \
		cat $(CHECKS_DIR)/endpoint_budget/groups_$$mode.txt; \
	done

# Sign-off's power on the workload by group and by unit, with each register's clock pin split from the rest of its
# power by a second power run. It reads the final DEF and the sign-off run as they stand, since only the whole
# sign-off run makes the latter; another build's pair may be given.
POWER_BREAKDOWN_DEF ?= $(FINAL_DEF)
POWER_BREAKDOWN_SIGNOFF ?= $(SIGNOFF_OUT)

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown/breakdown.py --def $(POWER_BREAKDOWN_DEF) --signoff $(POWER_BREAKDOWN_SIGNOFF) \
		--design $(DESIGN) --out $(CHECKS_DIR)/power --openroad $(OPENROAD) --threads $(THREADS)

# Worst setup and hold path into the enable of every SRAM clock gate, at ss and ff in functional mode on sign-off's
# parasitics, with each gate's slack. It fails on a negative slack, or on a macro clock pin whose gate is missing,
# unnamed by ENABLE_PATHS_GATES or unconstrained.
ENABLE_PATHS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
ENABLE_PATHS_GATES ?= *.u_sram.u_*_gate.u_icg

.PHONY: enable-paths enable-paths-built
enable-paths: $(FINAL_DEF)
enable-paths enable-paths-built:
	@mkdir -p $(CHECKS_DIR)/enable_paths
	ENABLE_PATHS_DEF=$(FINAL_DEF) ENABLE_PATHS_DIR=$(CHECKS_DIR)/enable_paths ENABLE_PATHS_SPEF_DIR=$(ENABLE_PATHS_SPEF_DIR) \
		ENABLE_PATHS_GATES='$(ENABLE_PATHS_GATES)' ENABLE_PATHS_THREADS=$(THREADS) \
		$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/enable_paths.tcl > $(CHECKS_DIR)/enable_paths.log 2>&1 \
		|| { tail -n 40 $(CHECKS_DIR)/enable_paths.log; exit 1; }
	@cat $(CHECKS_DIR)/enable_paths.log

# The same on the final layout's own extraction, for a copy of the build that holds no sign-off run.
.PHONY: enable-paths-extracted
enable-paths-extracted: clock-parasitics
	$(MAKE) --no-print-directory enable-paths-built ENABLE_PATHS_SPEF_DIR=$(CLOCK_EXTRACT_DIR)

# The hand-off views read as an integrator would.
read-views: views
	READ_VIEWS_DIR=$(PNR_VIEWS_DIR) READ_VIEWS_DEF=$(FINAL_DEF) READ_VIEWS_OUT=$(CHECKS_DIR)/views_read \
		READ_VIEWS_THREADS=$(THREADS) python3 scripts/read_views.py

# Two sets of hand-off views compared port arc by port arc at every corner, with the LEF's outline and pins. Ports
# that may stand in one set only are listed in VIEW_ARCS_LISTED, one name pattern and its reason a line.
VIEW_ARCS_BEFORE ?=
VIEW_ARCS_AFTER ?= $(PNR_VIEWS_DIR)
VIEW_ARCS_LISTED ?=
VIEW_ARCS_DIR ?= $(CHECKS_DIR)/view_arcs

.PHONY: view-arcs
view-arcs:
	@test -n "$(VIEW_ARCS_BEFORE)" || { echo "view-arcs: name the views to compare against in VIEW_ARCS_BEFORE"; exit 1; }
	python3 scripts/view_arcs/compare.py --before $(VIEW_ARCS_BEFORE) --after $(VIEW_ARCS_AFTER) --out $(VIEW_ARCS_DIR) \
		$(if $(VIEW_ARCS_LISTED),--listed $(VIEW_ARCS_LISTED))

# The path behind every arc that moved by more than 0.1 ns, in the final layout under each set of views, timed on
# the views' own parasitics and constraints, with what changed along it.
VIEW_ARCS_BEFORE_DEF ?= $(VIEW_ARCS_BEFORE)/../final/pru.def
VIEW_ARCS_AFTER_DEF ?= $(VIEW_ARCS_AFTER)/../final/pru.def

.PHONY: view-arc-paths
view-arc-paths:
	@test -f $(VIEW_ARCS_DIR)/large.tsv || { echo "view-arc-paths: $(VIEW_ARCS_DIR)/large.tsv is missing, run make view-arcs first"; exit 1; }
	python3 scripts/view_arcs/paths.py --arcs $(VIEW_ARCS_DIR)/large.tsv --before-views $(VIEW_ARCS_BEFORE) \
		--after-views $(VIEW_ARCS_AFTER) --before-def $(VIEW_ARCS_BEFORE_DEF) --after-def $(VIEW_ARCS_AFTER_DEF) \
		--out $(VIEW_ARCS_DIR)/paths --openroad $(OPENROAD) --threads $(THREADS)

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

ci-function:
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/ci/signoff-function

ci-mutants:
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/ci/signoff-mutants

print-%:
	@echo '$($*)'

# HAND-OFF VIEWS
# GDS, LEF, netlist, the SDC of each mode, and SPEF and Liberty at each corner, into $(PNR_VIEWS_DIR); the layout
# flow writes them (flow/views.tcl) and copies the GDS beside them.
views: pnr-views
	@ls $(PNR_VIEWS_DIR)

# METAL-ONLY CHANGE
# A change of function wired in metal and vias alone into a grade's final layout. ECO=NAME names its folder,
# eco/NAME, and its sign-off configuration, signoff/$(CONFIG)_NAME.toml. The folder holds the patches (rtl.patch, and
# bench.patch, tests.patch and reset_list.patch where the change needs them), a design file for each grade naming the
# patched copies, eco.mk (ECO_PARTS and ECO_CHANGED_PORTS), the draft map, and for each grade the map onto the spares
# and the base record's final DEF checksum. The PRU Integration Notes give the steps.
ECO ?=
ECO_CHANGES := $(notdir $(wildcard eco/*))
ECO_TARGETS := eco-sources eco-synth eco-eq eco-prove eco-map eco-map-eq eco-map-proof eco-assign eco-base-check \
	eco-base-check-built eco-layout eco-image eco-views eco-read-views signoff-eco own-checks-eco eco-own-reset-rtl \
	eco-own-floorplan

.PHONY: $(ECO_TARGETS)

ifeq ($(ECO),)
$(ECO_TARGETS):
	@echo "$@: name the metal-only change as ECO=NAME, for its folder eco/NAME ($(if $(ECO_CHANGES),this checkout holds $(ECO_CHANGES),this checkout holds none))"
	@exit 1
else ifeq ($(wildcard eco/$(ECO)/eco.mk),)
$(ECO_TARGETS):
	@echo "$@: eco/$(ECO)/eco.mk is missing, so this checkout holds no metal-only change $(ECO)"
	@exit 1
else
include eco/$(ECO)/eco.mk

# $(call eco_need,FILES) stops at the first file of the change that is missing. Each eco-need-KIND target does so
# for a kind of work, ahead of the builds that the work needs.
eco_need = @for file in $1; do test -f $$file || { echo "metal-only change $(ECO): $$file is missing"; exit 1; }; done

# SOURCES
# The change's RTL, bench, mutant proofs and register lists are copies of the design's with its patches applied, in
# build/$(ECO)/src for both grades, since the grade is a macro. The targets below build the grade's own in
# $(BUILD)/$(ECO). patch runs with --forward, because with --batch alone it applies in reverse a patch that the
# sources already hold.
ECO_SRC := build/$(ECO)/src
ECO_DIR := $(BUILD)/$(ECO)
ECO_DESIGN := eco/$(ECO)/$(notdir $(DESIGN))
ECO_PATCHES := $(wildcard $(addprefix eco/$(ECO)/,rtl.patch bench.patch tests.patch reset_list.patch))
ECO_FILES := $(if $(wildcard $(ECO_DESIGN)),$(shell python3 scripts/design_field.py $(ECO_DESIGN) files))

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/* tb/* tests/mutants/* scripts/reset_xcheck/registers*.txt) design.json design_90.json
	$(call eco_need,eco/$(ECO)/rtl.patch $(ECO_DESIGN))
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json design_90.json $(ECO_SRC)
	cp -r tests/mutants $(ECO_SRC)/tests
	@mkdir -p $(ECO_SRC)/scripts/reset_xcheck
	cp scripts/reset_xcheck/registers*.txt $(ECO_SRC)/scripts/reset_xcheck
	@for patch in $(ECO_PATCHES); do \
		echo "$(ECO): patch -p1 < $$patch"; \
		patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --batch --reject-file=- < $$patch \
			|| { echo "$(ECO): $$patch does not apply to the design's sources"; exit 1; }; \
	done
	@touch $@

$(ECO_FILES): $(ECO_SRC)/patched ;

eco-sources: $(ECO_SRC)/patched

# The patched RTL goes through the design's own synthesis and equivalence recipes, in a make of its own whose design
# file is the change's.
ECO_MAKE = $(MAKE) --no-print-directory DESIGN=$(ECO_DESIGN) SYN_DIR=$(ECO_DIR)/syn EQ_DIR=$(ECO_DIR)/eq

eco-synth: $(ECO_SRC)/patched
	$(ECO_MAKE) synth

eco-eq: $(ECO_SRC)/patched
	$(ECO_MAKE) eq

# Mutant proofs on the grade's patched RTL
eco-prove: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/tests/mutants/prove.py $(ECO_DIR)/prove --design $(ECO_DESIGN)

# DRAFT MAP
# The change's cells applied to the design's synthesized netlist and proved equal to the patched RTL. New nets carry
# the change's name as their prefix.
ECO_DRAFT := eco/$(ECO)/map_draft.txt

$(ECO_DIR)/map/pru.v: $(SYN_NETLIST) $(wildcard $(ECO_DRAFT)) scripts/eco_apply.py
	$(call eco_need,$(ECO_DRAFT))
	@mkdir -p $(dir $@)
	python3 scripts/eco_apply.py $(SYN_NETLIST) $(ECO_DRAFT) --prefix $(ECO)_ --lib $(LIB_SLOW) --top $(RTL_TOP) -o $@

eco-map: eco-need-draft $(ECO_DIR)/map/pru.v

eco-map-eq: eco-need-draft $(ECO_DIR)/map/pru.v
	$(ECO_MAKE) synth
	$(ECO_MAKE) eco-map-proof

eco-map-proof:
	@test "$(DESIGN)" = "$(ECO_DESIGN)" || { echo "eco-map-proof: run it through eco-map-eq"; exit 1; }
	$(call run_equivalence,$(ECO_DIR)/map_eq,$(ECO_DIR)/map/pru.v,$(SYN_DIR)/stages)

# LAYOUT
# The change is wired into the base's final database, which must first equal the base record's: its DEF's checksum
# is compared with the one that the change keeps for the grade. The map gives each cell of the change its spare cell;
# make eco-assign writes it from the draft and the base's spare report, and it is committed.
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_LAYOUT_MAP := eco/$(ECO)/map_$(CONFIG).txt
ECO_BASE_SUM := eco/$(ECO)/base_$(CONFIG).sha256
ECO_FINAL_DEF := $(ECO_PNR_DIR)/final/pru.def
ECO_FINAL_NETLIST := $(ECO_PNR_DIR)/final/pru.v
ECO_FINAL_GDS := $(ECO_PNR_DIR)/final/pru.gds

ECO_NEED_draft = $(ECO_DRAFT)
ECO_NEED_sum = $(ECO_BASE_SUM)
ECO_NEED_layout = $(ECO_BASE_SUM) $(ECO_LAYOUT_MAP)
ECO_NEED_signoff = signoff/$(ECO_CONFIG).toml eco/$(ECO)/rtl.patch $(ECO_DESIGN) $(ECO_BASE_SUM) $(ECO_LAYOUT_MAP)

# The checks are not phony, because make looks for no pattern rule for a phony target.
eco-need-%:
	$(call eco_need,$(ECO_NEED_$*))

eco-need-parts:
	@test -n '$(ECO_PARTS)' || { echo "metal-only change $(ECO): eco/$(ECO)/eco.mk gives no spare cluster for the draft's parts (ECO_PARTS)"; exit 1; }

eco-assign: eco-need-draft eco-need-parts $(FINAL_DEF)
	python3 scripts/eco_map.py $(ECO_DRAFT) $(PNR_DIR)/reports/spares.rpt $(FINAL_DEF) $(ECO_PARTS) \
		--generated-by "make eco-assign ECO=$(ECO) (scripts/eco_map.py)" -o $(ECO_LAYOUT_MAP)

eco-base-check: eco-need-sum $(FINAL_DEF)
eco-base-check eco-base-check-built:
	$(call eco_need,$(ECO_BASE_SUM))
	@expected=$$(cut -d ' ' -f 1 $(ECO_BASE_SUM)); actual=$$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1); \
	if [ "$$expected" != "$$actual" ]; then \
		echo "$(ECO): the base's final DEF is $$actual, not the base record's $$expected"; exit 1; fi; \
	echo "$(ECO): the base's final DEF equals the base record's ($$actual)"

$(ECO_PNR_DIR)/7_$(ECO).odb $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: $(PNR_DIR)/6_final.odb $(FINAL_DEF) \
		$(wildcard $(ECO_BASE_SUM) $(ECO_LAYOUT_MAP)) flow/metal_eco.tcl $(SETUP_DEPS)
	$(call eco_need,$(ECO_BASE_SUM) $(ECO_LAYOUT_MAP))
	@$(MAKE) --no-print-directory eco-base-check
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	@echo "7_$(ECO): $(ECO_PNR_DIR)/logs/7_$(ECO).log"
	@$(PNR_ENV) PNR_DIR=$(ECO_PNR_DIR) ECO_NAME=$(ECO) ECO_BASE_ODB=$(PNR_DIR)/6_final.odb ECO_MAP=$(ECO_LAYOUT_MAP) \
		FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
		/usr/bin/time -f "7_$(ECO) wall %e s, peak %M kB" -o $(ECO_PNR_DIR)/logs/7_$(ECO).time \
		$(PNR) -exit -no_init -threads $(PNR_THREADS) flow/metal_eco.tcl > $(ECO_PNR_DIR)/logs/7_$(ECO).log 2>&1 \
		|| { tail -n 30 $(ECO_PNR_DIR)/logs/7_$(ECO).log; exit 1; }
	@cat $(ECO_PNR_DIR)/logs/7_$(ECO).time
	@grep -h "^metal_eco:" $(ECO_PNR_DIR)/logs/7_$(ECO).log

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/merge_gds.py $(PNR_DIR)/settings/setup.tcl $(PNR_DIR)/settings/finish.tcl $(PNR_SRAM_LEF)
	@echo "$(ECO) gds: $(ECO_PNR_DIR)/logs/gds.log"
	@$(PNR_ENV) $(KLAYOUT) -zz -rd def_file=$(ECO_FINAL_DEF) -rd gds=$@ -rd settings=flow/settings.tcl -r flow/merge_gds.py \
		> $(ECO_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(ECO_PNR_DIR)/logs/gds.log

eco-layout: eco-need-layout $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# The change's layout with the spare cells that the map takes drawn apart, each of their clusters magnified beside
# the die. The spare image stops if the layout's taken spares and the map's differ.
ECO_SPARE_IMAGE := $(ECO_PNR_DIR)/$(ECO)_spares.png

$(ECO_SPARE_IMAGE): $(ECO_FINAL_DEF) $(wildcard $(ECO_LAYOUT_MAP)) flow/spare_image.tcl flow/spare_image.py
	$(call eco_need,$(ECO_LAYOUT_MAP))
	$(call spare_image,$(ECO_FINAL_DEF),$(ECO_PNR_DIR),$(ECO)_,$@,$(ECO_LAYOUT_MAP))

eco-image: eco-need-layout $(ECO_SPARE_IMAGE)

# VIEWS
# The hand-off views of the change's layout, by the base's view rules in a make that reads flow/views.mk alone and so
# has no rule for a layout stage: the change's final layout and database must already stand. The reading check
# requires the outputs whose logic the change touches (ECO_CHANGED_PORTS) among the arcs that it compares, because
# the base's arcs do not hold for them.
ECO_VIEWS_DIR := $(ECO_PNR_DIR)/views

ECO_NEED_views = $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_PNR_DIR)/7_$(ECO).odb

eco-views: eco-need-views $(addprefix $(PNR_DIR)/settings/,setup.tcl views.tcl floorplan.tcl finish.tcl) $(PNR_SRAM_LEF) \
		$(KIT_STAMP)
	@$(MAKE) --no-print-directory -f flow/views.mk pnr-views PNR_DIR=$(ECO_PNR_DIR) PNR_VIEWS_DIR=$(ECO_VIEWS_DIR) \
		FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) VIEW_DATABASE=$(ECO_PNR_DIR)/7_$(ECO).odb \
		VIEW_SETTINGS=$(PNR_DIR)/settings VIEW_KIT_STAMP=$(KIT_STAMP) PNR_SRAM_LEF=$(PNR_SRAM_LEF) NETLIST=$(NETLIST) \
		SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) PNR="$(PNR)" OPENROAD="$(OPENROAD)" PNR_THREADS=$(PNR_THREADS)
	@ls $(ECO_VIEWS_DIR)

eco-read-views: eco-views
	READ_VIEWS_DIR=$(ECO_VIEWS_DIR) READ_VIEWS_DEF=$(ECO_FINAL_DEF) READ_VIEWS_OUT=$(ECO_CHECKS)/views_read \
		READ_VIEWS_NETLIST=$(ECO_FINAL_NETLIST) READ_VIEWS_PORTS="$(ECO_CHANGED_PORTS)" READ_VIEWS_THREADS=$(THREADS) \
		python3 scripts/read_views.py

# SIGN-OFF
# The base is built as its own sign-off builds it, with the repair pass of the base's configuration on the routed
# base, and is then checked against the base record; the change is wired into it, and the whole sign-off run of the
# change's configuration and the own checks on its layout follow. The repair pass feeds the base's build only: a miss
# on the change's layout is mended in its map. The whole run stands on a line of its own, as in make signoff.
ECO_CONFIG := $(CONFIG)_$(ECO)
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(ECO_CONFIG)
ECO_CHECKS := $(ECO_DIR)/checks
ECO_CHECK_VARS = ECO= FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) CHECKS_DIR=$(ECO_CHECKS) \
	SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) HOLD_AREA_REPORT=$(ECO_CHECKS)/hold_area.txt

signoff-eco: eco-need-signoff $(SIGNOFF_LAYOUT)
	rm -rf $(SIGNOFF_ECO_INPUT)
	-$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_ECO_INPUT) > $(BUILD)/signoff-eco.log 2>&1
	@test -f $(SIGNOFF_ECO_INPUT)/report.json || { tail -n 30 $(BUILD)/signoff-eco.log; exit 1; }
	$(MAKE) finish ECO_SIGNOFF=$(SIGNOFF_ECO_INPUT)
	$(MAKE) eco-sources eco-synth
	$(MAKE) eco-layout
	@mkdir -p $(ECO_DIR) && rm -f $(ECO_DIR)/signoff.status
	@status=0; $(SIGNOFF_RUN) signoff/$(ECO_CONFIG).toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	echo $$status > $(ECO_DIR)/signoff.status
	@status=$$(cat $(ECO_DIR)/signoff.status 2>/dev/null || echo 1); $(MAKE) -k own-checks-eco || status=1; exit $$status

# The own checks on the change's layout: scan flush through its chains, which hold any taken spare flops, the reset
# check on the patched RTL and the change's netlist, the clock report on the change's run's parasitics, the
# hold-buffer share, the floorplan and scan targets of the unchanged placement, the synchronizer stages, the worst
# paths and the reading of the change's own views.
ECO_OWN_CHECKS := scan-flush-built reset-xcheck-netlist-built clock-report-signoff-built hold-area-built sync-stages-built \
	worst-paths-built

own-checks-eco: $(addprefix eco-own-,$(ECO_OWN_CHECKS)) eco-own-reset-rtl eco-own-floorplan eco-read-views

eco-own-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS) CLOCK_REPORT_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics

# The patched RTL's new registers stand in the patched copy of the register list.
eco-own-reset-rtl:
	$(MAKE) --no-print-directory reset-xcheck-rtl ECO= DESIGN=$(ECO_DESIGN) CHECKS_DIR=$(ECO_CHECKS) \
		RESET_XCHECK_LIST=$(ECO_SRC)/$(RESET_XCHECK_LIST)

eco-own-floorplan:
	$(MAKE) --no-print-directory check-floorplan-built ECO=
endif
