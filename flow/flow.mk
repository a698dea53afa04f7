PNR_DIR ?= build/pnr
NETLIST ?= build/syn/pru.v
SDC_FILE ?= constraints/pru_func.sdc
PNR_THREADS ?= 8
PNR ?= $(OPENROAD_EXE)
OPENROAD ?= openroad
PLACE_IMAGE_RESOLUTION ?= 2

FLOW_STAGES = SETUP FLOORPLAN PDN PLACE SCAN ROUTE
PNR_ENV = PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) THREADS=$(PNR_THREADS)

# A stage writes its log, and shows its end when it fails.
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: give the layout tool as PNR or OPENROAD_EXE"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	@echo "$(1): $(PNR_DIR)/logs/$(1).log"
	@$(PNR_ENV) $(2) $(PNR) -exit -no_init -threads $(PNR_THREADS) $(3) > $(PNR_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef

# SETTINGS BY STAGE
# Each stage depends only on its own section, which is rewritten when it changes.
$(PNR_DIR)/settings/%.tcl: flow/settings.tcl
	@mkdir -p $(@D)
	@awk -v section="# $(shell echo $* | tr a-z A-Z)" \
		'/^# [A-Z ]+$$/ { inside = ($$0 == section) } inside' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SETUP_DEPS = flow/setup.tcl $(PNR_DIR)/settings/setup.tcl

# STAGES
$(PNR_DIR)/2_1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/floorplan.tcl
	$(call run_stage,2_1_floorplan,,flow/floorplan.tcl)

$(PNR_DIR)/2_2_pdn.odb: $(PNR_DIR)/2_1_floorplan.odb flow/pdn.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/pdn.tcl
	$(call run_stage,2_2_pdn,,flow/pdn.tcl)

$(PNR_DIR)/3_1_gpl.odb: $(PNR_DIR)/2_2_pdn.odb $(wildcard $(SDC_FILE)) flow/place.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/place.tcl
	$(call run_stage,3_1_gpl,PLACE_STEP=global,flow/place.tcl)

$(PNR_DIR)/3_2_scan.odb: $(PNR_DIR)/3_1_gpl.odb flow/scan.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/scan.tcl
	$(call run_stage,3_2_scan,,flow/scan.tcl)

$(PNR_DIR)/3_3_place.odb: $(PNR_DIR)/3_2_scan.odb flow/place.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/place.tcl
	$(call run_stage,3_3_place,PLACE_STEP=detail,flow/place.tcl)

$(PNR_DIR)/3_4_groute.odb: $(PNR_DIR)/3_3_place.odb flow/route.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/route.tcl
	$(call run_stage,3_4_groute,ROUTE_STEP=trial,flow/route.tcl)

$(PNR_DIR)/place.png: $(PNR_DIR)/3_3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/3_3_place.def IMAGE_FILE=$@ \
		IMAGE_RESOLUTION=$(PLACE_IMAGE_RESOLUTION) $(OPENROAD) -exit -no_init -no_splash flow/image.tcl \
		> $(PNR_DIR)/logs/place_image.log 2>&1

# CONTINUOUS INTEGRATION
# Global placement, the placement and constraint checks, and the floorplan check.
$(PNR_DIR)/ci/pru_placed.def $(PNR_DIR)/ci/pru_placed.v &: $(PNR_DIR)/3_1_gpl.odb flow/check.tcl $(SETUP_DEPS)
	$(call run_stage,ci_checks,,flow/check.tcl)

.PHONY: floorplan pdn place scan groute place-image ci-place check-floorplan
floorplan: $(PNR_DIR)/2_1_floorplan.odb
pdn: $(PNR_DIR)/2_2_pdn.odb
scan: $(PNR_DIR)/3_2_scan.odb
place: $(PNR_DIR)/3_3_place.odb
groute: $(PNR_DIR)/3_4_groute.odb
place-image: $(PNR_DIR)/place.png

ci-place: $(PNR_DIR)/ci/pru_placed.def
	FLOORPLAN_DEF=$(PNR_DIR)/2_1_floorplan.def PLACED_DEF=$< \
		$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/3_3_place.odb
	FLOORPLAN_DEF=$(PNR_DIR)/2_1_floorplan.def PLACED_DEF=$(PNR_DIR)/3_3_place.def \
		$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl
