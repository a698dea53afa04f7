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
# $(call content_stamp,STAMP,INPUTS,SETTINGS_VARIABLE) makes a rule that rewrites STAMP only when the content
# of the inputs or the value of the settings changes. A stage depends on its stamp, so touching a file or
# rewriting it unchanged redoes nothing. Settings must hold no single quote.
define content_stamp
$1: $2 FORCE
	@printf '%s\n' '$$($3)' | scripts/stamp.sh $$@ $2
endef

include tools/tools.mk

# SYNTHESIS
SYN_DIR := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/pru.v
SYN_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(LIB_SLOW) $(LIB_SRAM) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
SYN_SETTINGS = top=$(RTL_TOP) files=$(RTL_FILES) includes=$(RTL_INCLUDES) defines=$(RTL_DEFINES) resets=$(RTL_RESETS) \
	period=$(CORE_PERIOD_NS) tool=$(SYNTHESIS_VERSION)

$(eval $(call content_stamp,$(SYN_DIR)/synth.stamp,$(SYN_INPUTS),SYN_SETTINGS))

# The netlist is copied to $(SYN_NETLIST) only when its content changed, so that the layout stages, which follow
# its date, are not redone for a new build of the same netlist.
$(SYN_DIR)/synth.done: $(SYN_DIR)/synth.stamp scripts/netlist_summary.py
	@test -n "$(RTL_TOP)" || { echo "synthesis: $(DESIGN) names no top module"; exit 1; }
	$(run_synthesis)
	@python3 scripts/netlist_summary.py $(SYN_DIR)/netlist.v --top $(RTL_TOP) --lib $(LIB_SLOW) --lib $(LIB_SRAM) \
		> $(SYN_DIR)/reports/summary.txt || { cat $(SYN_DIR)/reports/summary.txt; exit 1; }
	@sed -n '2,3p;/^area/p' $(SYN_DIR)/reports/summary.txt
	@cat $(SYN_DIR)/reports/time.txt
	@cmp -s $(SYN_DIR)/netlist.v $(SYN_NETLIST) || cp $(SYN_DIR)/netlist.v $(SYN_NETLIST)
	@touch $@

$(SYN_NETLIST): $(SYN_DIR)/synth.done
	@test -f $@ || cp $(SYN_DIR)/netlist.v $@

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
early: $(SYN_NETLIST)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(SYN_NETLIST) --out $(SYN_DIR)/early

early-placed: $(CI_PLACED_DEF)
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
SIGNOFF_LAYOUT ?= $(FINAL_DEF) $(FINAL_GDS)
SIGNOFF_OUT := $(BUILD)/signoff/$(CONFIG)
SIGNOFF_ECO_INPUT := $(BUILD)/signoff-eco
SIGNOFF_FLAGS ?=

signoff: $(SIGNOFF_LAYOUT)
	rm -rf $(SIGNOFF_ECO_INPUT)
	-$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_ECO_INPUT) > $(BUILD)/signoff-eco.log 2>&1
	@test -f $(SIGNOFF_ECO_INPUT)/report.json || { tail -n 30 $(BUILD)/signoff-eco.log; exit 1; }
	@grep -E "^(PASS|FAIL|ERROR) " $(BUILD)/signoff-eco.log
	$(MAKE) finish views ECO_SIGNOFF=$(SIGNOFF_ECO_INPUT)
	@status=0; $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) $(if $(GRADE),--out $(SIGNOFF_OUT)) || status=1; \
	$(MAKE) -k own-checks ECO_SIGNOFF=$(SIGNOFF_ECO_INPUT) || status=1; exit $$status

# OWN CHECKS
# Scan flush through every chain, the four-state reset check on the RTL and on the final netlist, the clock report
# at every corner on sign-off's parasitics, the hold-buffer share, the floorplan and scan targets, the stages of
# every synchronizer, and the power breakdown.
# Each check that reads the layout also has a form ending in -built, which judges the files as they stand and makes
# no layout stage first. The planted faults use these forms, because a copy of the build keeps only the files that
# the checks read and make would otherwise redo the flow for the others.
CHECKS_DIR := $(BUILD)/checks

.PHONY: own-checks own-checks-built scan-flush scan-flush-built reset-xcheck reset-xcheck-built reset-xcheck-rtl \
	reset-xcheck-netlist reset-xcheck-netlist-built clock-report-signoff clock-report-signoff-built
own-checks: scan-flush reset-xcheck clock-report-signoff hold-area check-floorplan sync-stages route-room worst-paths read-views \
	power-breakdown
own-checks-built: scan-flush-built reset-xcheck-built clock-report-signoff-built hold-area-built check-floorplan-built \
	sync-stages-built

scan-flush: $(FINAL_NETLIST)
scan-flush scan-flush-built:
	SIMULATE="$(SCAN_FLUSH_SIMULATE)" scripts/scan_flush/flush.sh $(FINAL_NETLIST) $(PNR_DIR)/reports/scan_chains.txt \
		$(CHECKS_DIR)/scan_flush

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist
reset-xcheck-built: reset-xcheck-rtl reset-xcheck-netlist-built

# The register list is first matched to the flops of the RTL or of the netlist, which writes the module that the
# testbench reads them through.
RESET_XCHECK_REGISTERS = python3 scripts/reset_xcheck/registers.py --list $(RESET_XCHECK_LIST) --top $(RTL_TOP) \
	--out $1/reset_xcheck_registers.sv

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

clock-report-signoff: $(FINAL_DEF)
clock-report-signoff clock-report-signoff-built:
	@mkdir -p $(CHECKS_DIR)/clock
	CLOCK_REPORT_DEF=$(FINAL_DEF) CLOCK_REPORT_DIR=$(CHECKS_DIR)/clock CLOCK_REPORT_SPEF_DIR=$(CLOCK_REPORT_SPEF_DIR) \
		CLOCK_REPORT_RUN="the sign-off run" CLOCK_REPORT_COMMIT=$$(git rev-parse --short HEAD) CLOCK_REPORT_THREADS=$(THREADS) \
		$(PNR) -exit -no_init -threads $(THREADS) scripts/clock_report.tcl > $(CHECKS_DIR)/clock/clock_report.log 2>&1 \
		|| { tail -n 40 $(CHECKS_DIR)/clock/clock_report.log; exit 1; }
	@tail -n 40 $(CHECKS_DIR)/clock/clock_report.log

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
	$(MAKE) --no-print-directory clock-report-signoff-built CLOCK_REPORT_SPEF_DIR=$(CLOCK_EXTRACT_DIR)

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

# The hand-off views read as an integrator would.
read-views: views
	READ_VIEWS_DIR=$(PNR_VIEWS_DIR) READ_VIEWS_DEF=$(FINAL_DEF) READ_VIEWS_OUT=$(CHECKS_DIR)/views_read \
		READ_VIEWS_THREADS=$(THREADS) python3 scripts/read_views.py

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

# ECO 1 SOURCES
# ECO 1's RTL, bench, mutant proofs and design files are copies of the frozen ones with the patches of eco/eco1
# applied, in build/eco1/src for both grades, since the grade is a macro. eco/eco1/design.json and design_90.json
# name the copies, for sign-off and for the targets below, which build the grade's own in $(BUILD)/eco1.
ECO1_SRC := build/eco1/src
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch eco/eco1/tests.patch eco/eco1/reset_list.patch)
ECO1_DESIGN := eco/eco1/$(notdir $(DESIGN))
ECO1_DIR := $(BUILD)/eco1
ECO1_FILES := $(shell python3 scripts/design_field.py $(ECO1_DESIGN) files)

.PHONY: eco1-sources eco1-synth eco1-eq eco1-map eco1-map-eq eco1-map-proof eco1-prove

$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(wildcard rtl/* tb/* tests/mutants/* scripts/reset_xcheck/registers*.txt) design.json design_90.json
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb design.json design_90.json $(ECO1_SRC)
	cp -r tests/mutants $(ECO1_SRC)/tests
	@mkdir -p $(ECO1_SRC)/scripts/reset_xcheck
	cp scripts/reset_xcheck/registers*.txt $(ECO1_SRC)/scripts/reset_xcheck
	@for patch in $(ECO1_PATCHES); do \
		echo "eco1: patch -p1 < $$patch"; \
		patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --batch --reject-file=- < $$patch \
			|| { echo "eco1: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@touch $@

$(ECO1_FILES): $(ECO1_SRC)/patched ;

eco1-sources: $(ECO1_SRC)/patched

# The patched RTL goes through the frozen design's own synthesis and equivalence recipes, in a make of its own
# whose design file is ECO 1's.
ECO1_MAKE = $(MAKE) --no-print-directory DESIGN=$(ECO1_DESIGN) SYN_DIR=$(ECO1_DIR)/syn EQ_DIR=$(ECO1_DIR)/eq

eco1-synth: $(ECO1_SRC)/patched
	$(ECO1_MAKE) synth

eco1-eq: $(ECO1_SRC)/patched
	$(ECO1_MAKE) eq

# Mutant proofs on the grade's patched RTL
eco1-prove: $(ECO1_SRC)/patched
	python3 $(ECO1_SRC)/tests/mutants/prove.py $(ECO1_DIR)/prove --design $(ECO1_DESIGN)

# The draft map of ECO 1's cells, applied to the frozen synthesized netlist and proved equal to the patched RTL
ECO1_MAP := eco/eco1/map_draft.txt

$(ECO1_DIR)/map/pru.v: $(SYN_NETLIST) $(ECO1_MAP) scripts/eco_apply.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_apply.py $(SYN_NETLIST) $(ECO1_MAP) --lib $(LIB_SLOW) --top $(RTL_TOP) -o $@

eco1-map: $(ECO1_DIR)/map/pru.v

eco1-map-eq: $(ECO1_DIR)/map/pru.v
	$(ECO1_MAKE) synth
	$(ECO1_MAKE) eco1-map-proof

eco1-map-proof:
	@test "$(DESIGN)" = "$(ECO1_DESIGN)" || { echo "eco1-map-proof: run it through eco1-map-eq"; exit 1; }
	$(call run_equivalence,$(ECO1_DIR)/map_eq,$(ECO1_DIR)/map/pru.v,$(SYN_DIR)/stages)

# ECO 1 LAYOUT
# ECO 1 is wired in metal into the base's final database, which must first equal the base record's: its DEF's
# checksum is compared with the one that eco/eco1 keeps for the grade. The map gives each cell of the change its
# spare cell; it is generated from the draft and the base's spare report by make eco1-assign and committed.
ECO1_PNR_DIR := $(ECO1_DIR)/pnr
ECO1_LAYOUT_MAP := eco/eco1/map_$(CONFIG).txt
ECO1_BASE_SUM := eco/eco1/base_$(CONFIG).sha256
ECO1_FINAL_DEF := $(ECO1_PNR_DIR)/final/pru.def
ECO1_FINAL_NETLIST := $(ECO1_PNR_DIR)/final/pru.v
ECO1_FINAL_GDS := $(ECO1_PNR_DIR)/final/pru.gds
ECO1_PARTS := --part "REGISTER SLAVE=eco_registers" --part "SEND COPY=eco_registers" --part "READ-BACK AND ID=eco_registers" \
	--part "PENDING SET=eco_crossing" --part "ACTIVE GATE SPACING=eco_sequencer" --part "ACTIVE SET=eco_sequencer" \
	--part "TRACKER DISTANCE=eco_tracker"

.PHONY: eco1-assign eco1-base-check eco1-base-check-built eco1-layout eco1-image

eco1-assign: $(FINAL_DEF)
	python3 scripts/eco_map.py $(ECO1_MAP) $(PNR_DIR)/reports/spares.rpt $(FINAL_DEF) $(ECO1_PARTS) \
		--generated-by "make eco1-assign (scripts/eco_map.py)" -o $(ECO1_LAYOUT_MAP)

eco1-base-check: $(FINAL_DEF) $(ECO1_BASE_SUM)
eco1-base-check eco1-base-check-built:
	@expected=$$(cut -d ' ' -f 1 $(ECO1_BASE_SUM)); actual=$$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1); \
	if [ "$$expected" != "$$actual" ]; then \
		echo "eco1: the base's final DEF is $$actual, not the base record's $$expected"; exit 1; fi; \
	echo "eco1: the base's final DEF equals the base record's ($$actual)"

$(ECO1_PNR_DIR)/7_eco1.odb $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) &: $(PNR_DIR)/6_final.odb $(FINAL_DEF) $(ECO1_BASE_SUM) \
		$(ECO1_LAYOUT_MAP) flow/metal_eco.tcl $(SETUP_DEPS)
	@$(MAKE) --no-print-directory eco1-base-check
	@mkdir -p $(ECO1_PNR_DIR)/logs $(ECO1_PNR_DIR)/reports
	@echo "7_eco1: $(ECO1_PNR_DIR)/logs/7_eco1.log"
	@$(PNR_ENV) PNR_DIR=$(ECO1_PNR_DIR) ECO_NAME=eco1 ECO_BASE_ODB=$(PNR_DIR)/6_final.odb ECO_MAP=$(ECO1_LAYOUT_MAP) \
		FINAL_DEF=$(ECO1_FINAL_DEF) FINAL_NETLIST=$(ECO1_FINAL_NETLIST) \
		/usr/bin/time -f "7_eco1 wall %e s, peak %M kB" -o $(ECO1_PNR_DIR)/logs/7_eco1.time \
		$(PNR) -exit -no_init -threads $(PNR_THREADS) flow/metal_eco.tcl > $(ECO1_PNR_DIR)/logs/7_eco1.log 2>&1 \
		|| { tail -n 30 $(ECO1_PNR_DIR)/logs/7_eco1.log; exit 1; }
	@cat $(ECO1_PNR_DIR)/logs/7_eco1.time
	@grep -h "^metal_eco:" $(ECO1_PNR_DIR)/logs/7_eco1.log

$(ECO1_FINAL_GDS): $(ECO1_FINAL_DEF) flow/merge_gds.py $(PNR_DIR)/settings/setup.tcl $(PNR_DIR)/settings/finish.tcl $(PNR_SRAM_LEF)
	@echo "eco1 gds: $(ECO1_PNR_DIR)/logs/gds.log"
	@$(PNR_ENV) $(KLAYOUT) -zz -rd def_file=$(ECO1_FINAL_DEF) -rd gds=$@ -rd settings=flow/settings.tcl -r flow/merge_gds.py \
		> $(ECO1_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(ECO1_PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(ECO1_PNR_DIR)/logs/gds.log

eco1-layout: $(ECO1_FINAL_DEF) $(ECO1_FINAL_GDS)

# The ECO layout's spare cells with those that the map takes drawn apart, each of their clusters magnified beside
# the die. The spare image stops if the layout's taken spares and the map's differ.
ECO1_SPARE_IMAGE := $(ECO1_PNR_DIR)/eco1_spares.png

$(ECO1_SPARE_IMAGE): $(ECO1_FINAL_DEF) $(ECO1_LAYOUT_MAP) flow/spare_image.tcl flow/spare_image.py
	$(call spare_image,$(ECO1_FINAL_DEF),$(ECO1_PNR_DIR),eco1_,$@,$(ECO1_LAYOUT_MAP))

eco1-image: $(ECO1_SPARE_IMAGE)

# ECO 1 VIEWS
# The hand-off views of ECO 1's layout, by the base's view rules in a make that reads flow/views.mk alone and so has
# no rule for a layout stage: the ECO's final layout and database must already stand. The base's Liberty arcs of
# ahb_hrdata[1:0], which carry the new read-back bit and the ID, do not hold for ECO 1, so its reading check requires
# those two outputs among the arcs that it compares.
ECO1_VIEWS_DIR := $(ECO1_PNR_DIR)/views
ECO1_CHANGED_PORTS := ahb_hrdata[0] ahb_hrdata[1]

.PHONY: eco1-views eco1-read-views

eco1-views: $(PNR_DIR)/settings/setup.tcl $(PNR_DIR)/settings/views.tcl $(PNR_SRAM_LEF)
	@$(MAKE) --no-print-directory -f flow/views.mk pnr-views PNR_DIR=$(ECO1_PNR_DIR) PNR_VIEWS_DIR=$(ECO1_VIEWS_DIR) \
		FINAL_DEF=$(ECO1_FINAL_DEF) FINAL_GDS=$(ECO1_FINAL_GDS) VIEW_DATABASE=$(ECO1_PNR_DIR)/7_eco1.odb \
		VIEW_SETTINGS=$(PNR_DIR)/settings PNR_SRAM_LEF=$(PNR_SRAM_LEF) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) \
		SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) PNR="$(PNR)" OPENROAD="$(OPENROAD)" PNR_THREADS=$(PNR_THREADS)
	@ls $(ECO1_VIEWS_DIR)

eco1-read-views: eco1-views
	READ_VIEWS_DIR=$(ECO1_VIEWS_DIR) READ_VIEWS_DEF=$(ECO1_FINAL_DEF) READ_VIEWS_OUT=$(ECO1_CHECKS)/views_read \
		READ_VIEWS_NETLIST=$(ECO1_FINAL_NETLIST) READ_VIEWS_PORTS="$(ECO1_CHANGED_PORTS)" READ_VIEWS_THREADS=$(THREADS) \
		python3 scripts/read_views.py

# ECO 1 SIGN-OFF
# The base is built as its own sign-off builds it, with the repair pass of the base's configuration on the routed
# base, and is then checked against the base record; ECO 1 is wired into it, and the whole sign-off run of ECO 1's
# configuration and the own checks on its layout follow. The repair pass feeds the base's build only: a miss on
# the ECO layout is mended in the ECO's map.
ECO1_CONFIG := $(CONFIG)_eco1
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/$(ECO1_CONFIG)
ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_CHECK_VARS = FINAL_DEF=$(ECO1_FINAL_DEF) FINAL_NETLIST=$(ECO1_FINAL_NETLIST) CHECKS_DIR=$(ECO1_CHECKS) \
	SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) HOLD_AREA_REPORT=$(ECO1_CHECKS)/hold_area.txt

.PHONY: signoff-eco1 own-checks-eco1

signoff-eco1: $(SIGNOFF_LAYOUT)
	rm -rf $(SIGNOFF_ECO_INPUT)
	-$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_ECO_INPUT) > $(BUILD)/signoff-eco.log 2>&1
	@test -f $(SIGNOFF_ECO_INPUT)/report.json || { tail -n 30 $(BUILD)/signoff-eco.log; exit 1; }
	$(MAKE) finish ECO_SIGNOFF=$(SIGNOFF_ECO_INPUT)
	$(MAKE) eco1-sources eco1-synth
	$(MAKE) eco1-layout
	@status=0; $(SIGNOFF_RUN) signoff/$(ECO1_CONFIG).toml $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) -k own-checks-eco1 || status=1; exit $$status

# The own checks on ECO 1's layout: scan flush through its chains, which hold the taken spare flops, the reset check
# on the patched RTL and the ECO netlist, the clock report on the ECO run's parasitics, the hold-buffer share, the
# floorplan and scan targets of the unchanged placement, the synchronizer stages, the worst paths and the reading
# of the ECO's own views.
ECO1_OWN_CHECKS := scan-flush-built reset-xcheck-netlist-built clock-report-signoff-built hold-area-built sync-stages-built \
	worst-paths-built

own-checks-eco1: $(addprefix eco1-own-,$(ECO1_OWN_CHECKS)) eco1-own-reset-rtl eco1-own-floorplan eco1-read-views

eco1-own-%:
	$(MAKE) --no-print-directory $* $(ECO1_CHECK_VARS) CLOCK_REPORT_SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics

# The patched RTL's new registers stand in the patched copy of the register list.
eco1-own-reset-rtl:
	$(MAKE) --no-print-directory reset-xcheck-rtl DESIGN=$(ECO1_DESIGN) CHECKS_DIR=$(ECO1_CHECKS) \
		RESET_XCHECK_LIST=$(ECO1_SRC)/$(RESET_XCHECK_LIST)

eco1-own-floorplan:
	$(MAKE) --no-print-directory check-floorplan-built
