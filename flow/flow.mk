PNR_DIR ?= build/pnr
CONFIG ?= pru
NETLIST ?= build/syn/pru.v
SDC_FILE ?= constraints/pru_func.sdc
SHIFT_SDC_FILE ?= constraints/pru_shift.sdc
PNR_THREADS ?= 8
PNR ?= $(OPENROAD_EXE)
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
PLACE_IMAGE_RESOLUTION ?= 2
FINAL_DEF ?= $(PNR_DIR)/final/pru.def
FINAL_GDS ?= $(PNR_DIR)/final/pru.gds
FINAL_NETLIST ?= $(PNR_DIR)/final/pru.v
FINAL_IMAGE ?= $(PNR_DIR)/final/pru.png
PNR_VIEWS_DIR ?= $(PNR_DIR)/views
SKEW_SCHEDULE ?= flow/skew_schedule.tcl
SRAM ?= sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
PNR_SRAM_LEF := $(PNR_DIR)/lef/$(SRAM).lef

# A sign-off run whose timing tables and reports the ECO adds to its own; empty for the flow's own alone
ECO_SIGNOFF ?=

PNR_ENV = PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) \
	THREADS=$(PNR_THREADS) SRAM_LEF=$(PNR_SRAM_LEF)

# A stage writes its log and its run time, and shows the end of the log when it fails.
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: give the layout tool as PNR or OPENROAD_EXE"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	@echo "$(1): $(PNR_DIR)/logs/$(1).log"
	@$(PNR_ENV) $(2) /usr/bin/time -f "$(1) wall %e s, peak %M kB" -o $(PNR_DIR)/logs/$(1).time \
		$(PNR) -exit -no_init -threads $(PNR_THREADS) $(3) > $(PNR_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
	@cat $(PNR_DIR)/logs/$(1).time
	@grep -h "^figures:" $(PNR_DIR)/logs/$(1).log || true
endef

# SETTINGS BY STAGE
# Each stage depends only on its own section, which is rewritten when it changes. A speed grade's settings file
# adds its section of the same name after the shared one.
GRADE_SETTINGS ?=

$(PNR_DIR)/settings/%.tcl: flow/settings.tcl $(GRADE_SETTINGS)
	@mkdir -p $(@D)
	@awk -v section="# $(shell echo $* | tr a-z A-Z | tr _ ' ')" \
		'FNR == 1 { inside = 0 } /^# [A-Z ]+$$/ { inside = ($$0 == section) } inside' $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SRAM LEF WITH ANTENNA GATE AREA
# The kit's abstract states no gate area, so the antenna checks would pass
# every net into the macro. Each input gets 0.06 um2 in a run-time copy.
$(PNR_SRAM_LEF): $(SRAM_LEF)
	@mkdir -p $(@D)
	@awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.new
	@inputs=$$(grep -c "DIRECTION INPUT" $<); added=$$(grep -c "ANTENNAGATEAREA" $@.new); \
		test $$inputs -gt 0 -a $$added -eq $$inputs \
		|| { echo "SRAM LEF: $$added gate areas for $$inputs inputs"; rm -f $@.new; exit 1; }
	@mv $@.new $@

SETUP_DEPS = flow/setup.tcl flow/spares.tcl $(PNR_DIR)/settings/setup.tcl $(PNR_SRAM_LEF)

# STAGES
$(PNR_DIR)/2_1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/floorplan.tcl
	$(call run_stage,2_1_floorplan,,flow/floorplan.tcl)

$(PNR_DIR)/2_2_pdn.odb: $(PNR_DIR)/2_1_floorplan.odb flow/pdn.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/pdn.tcl
	$(call run_stage,2_2_pdn,,flow/pdn.tcl)

$(PNR_DIR)/2_3_scan_swap.odb: $(PNR_DIR)/2_2_pdn.odb flow/scan.tcl flow/scan_swap.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/scan.tcl
	$(call run_stage,2_3_scan_swap,SCAN_STEP=swap,flow/scan.tcl)

$(PNR_DIR)/3_1_gpl.odb: $(PNR_DIR)/2_3_scan_swap.odb $(wildcard $(SDC_FILE)) flow/place.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/place.tcl
	$(call run_stage,3_1_gpl,PLACE_STEP=global,flow/place.tcl)

$(PNR_DIR)/3_2_scan.odb: $(PNR_DIR)/3_1_gpl.odb flow/scan.tcl flow/scan_stitch.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/scan.tcl
	$(call run_stage,3_2_scan,SCAN_STEP=stitch,flow/scan.tcl)

$(PNR_DIR)/3_3_place.odb: $(PNR_DIR)/3_2_scan.odb $(wildcard $(SDC_FILE)) flow/place.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/place.tcl
	$(call run_stage,3_3_place,PLACE_STEP=detail,flow/place.tcl)

$(PNR_DIR)/4_1_cts.odb: $(PNR_DIR)/3_3_place.odb $(wildcard $(SDC_FILE) $(SHIFT_SDC_FILE)) flow/cts.tcl \
		flow/clock_tree.tcl $(SKEW_SCHEDULE) $(SETUP_DEPS) $(PNR_DIR)/settings/clock_tree.tcl
	$(call run_stage,4_1_cts,,flow/cts.tcl)
	$(call run_stage,4_1_cts_report,CTS_STEP=report,flow/cts.tcl)

$(PNR_DIR)/5_1_groute.odb: $(PNR_DIR)/4_1_cts.odb $(wildcard $(SDC_FILE)) flow/route.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/route.tcl
	$(call run_stage,5_1_groute,ROUTE_STEP=global,flow/route.tcl)

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_1_groute.odb $(wildcard $(SDC_FILE)) flow/route.tcl $(SETUP_DEPS) $(PNR_DIR)/settings/route.tcl
	$(call run_stage,5_2_route,ROUTE_STEP=detail,flow/route.tcl)

# PARASITICS
# OpenROAD's extraction, which is sign-off's own, with the same rules and cut resistances. The layout tool's
# extraction gave a clock net 10% less resistance and 10% more capacitance, which moved SRAM clock pins by up to
# 0.035 ns at ss against sign-off.
$(PNR_DIR)/spef/5_2_route_%.spef: $(PNR_DIR)/5_2_route.odb flow/extract.tcl $(PNR_DIR)/settings/setup.tcl $(PNR_SRAM_LEF)
	@mkdir -p $(@D) $(PNR_DIR)/logs
	@echo "extract_$*: $(PNR_DIR)/logs/extract_5_2_route_$*.log"
	@EXTRACT_DEF=$(PNR_DIR)/5_2_route.def EXTRACT_CORNER=$* EXTRACT_SPEF=$@.new SRAM_LEF=$(PNR_SRAM_LEF) \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/extract.tcl > $(PNR_DIR)/logs/extract_5_2_route_$*.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/extract_5_2_route_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/5_2_route.odb $(PNR_DIR)/spef/5_2_route_ss.spef $(PNR_DIR)/spef/5_2_route_ff.spef \
		$(wildcard $(SDC_FILE) $(SHIFT_SDC_FILE)) flow/eco.tcl flow/route.tcl $(SKEW_SCHEDULE) \
		$(SETUP_DEPS) $(PNR_DIR)/settings/eco.tcl $(PNR_DIR)/settings/route.tcl $(if $(ECO_SIGNOFF),$(ECO_SIGNOFF)/report.json)
	$(call run_stage,5_3_eco,ECO_SIGNOFF=$(ECO_SIGNOFF),flow/eco.tcl)

$(PNR_DIR)/6_final.odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(PNR_DIR)/5_3_eco.odb flow/finish.tcl $(SETUP_DEPS) \
		$(PNR_DIR)/settings/finish.tcl
	$(call run_stage,6_final,FINAL_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST),flow/finish.tcl)

# GDS AND PICTURES
$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py $(PNR_DIR)/settings/setup.tcl $(PNR_DIR)/settings/finish.tcl $(PNR_SRAM_LEF)
	@echo "gds: $(PNR_DIR)/logs/gds.log"
	@$(PNR_ENV) /usr/bin/time -f "gds wall %e s, peak %M kB" -o $(PNR_DIR)/logs/gds.time \
		$(KLAYOUT) -zz -rd def_file=$(FINAL_DEF) -rd gds=$@ -rd settings=flow/settings.tcl -r flow/merge_gds.py \
		> $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@cat $(PNR_DIR)/logs/gds.time
	@tail -n 3 $(PNR_DIR)/logs/gds.log

$(PNR_DIR)/place.png: $(PNR_DIR)/3_3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/3_3_place.def IMAGE_FILE=$@ IMAGE_LAYERS=0 SRAM_LEF=$(PNR_SRAM_LEF) \
		IMAGE_RESOLUTION=$(PLACE_IMAGE_RESOLUTION) $(OPENROAD) -exit -no_init -no_splash flow/image.tcl \
		> $(PNR_DIR)/logs/place_image.log 2>&1

# Cells coloured by unit, and the congestion map of a new global route with the flow's settings, both on the
# globally routed layout
UNIT_IMAGE ?= $(PNR_DIR)/units.png
CONGESTION_IMAGE ?= $(PNR_DIR)/congestion.png
$(UNIT_IMAGE) $(CONGESTION_IMAGE) &: $(PNR_DIR)/5_1_groute.odb flow/unit_image.tcl flow/unit_image.py flow/units.tcl \
		flow/settings.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/5_1_groute.def UNIT_BOXES=$(PNR_DIR)/units.txt \
		CONGESTION_IMAGE=$(CONGESTION_IMAGE) SRAM_LEF=$(PNR_SRAM_LEF) $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) \
		flow/unit_image.tcl > $(PNR_DIR)/logs/unit_image.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/unit_image.log; exit 1; }
	$(PYTHON_EXE) flow/unit_image.py $(PNR_DIR)/units.txt $(UNIT_IMAGE)

# Spare cells over a final layout's cells, each cluster framed and named with its count. With a change's map, the
# cells that it takes stand apart, with the wires of their nets, and the spares held, taken and left by region and
# kind are written beside the picture. $(call spare_image,DEF,FOLDER,PREFIX,IMAGE,MAP)
define spare_image
	@mkdir -p $2/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$1 SPARE_BOXES=$2/$3spare_boxes.txt SPARE_MAP=$5 SRAM_LEF=$(PNR_SRAM_LEF) \
		$(OPENROAD) -exit -no_init -no_splash flow/spare_image.tcl > $2/logs/$3spare_image.log 2>&1 \
		|| { tail -n 20 $2/logs/$3spare_image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/spare_image.py $2/$3spare_boxes.txt $4 $(if $5,$2/$3spares.txt)
endef

SPARE_IMAGE ?= $(PNR_DIR)/spares.png
$(SPARE_IMAGE): $(FINAL_DEF) flow/spare_image.tcl flow/spare_image.py
	$(call spare_image,$(FINAL_DEF),$(PNR_DIR),,$@)

$(FINAL_IMAGE): $(FINAL_DEF) flow/image.tcl $(PNR_DIR)/settings/finish.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_LAYERS=1 SRAM_LEF=$(PNR_SRAM_LEF) \
		$(OPENROAD) -exit -no_init -no_splash flow/image.tcl > $(PNR_DIR)/logs/final_image.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/final_image.log; exit 1; }

include flow/views.mk

# CLOCK AND HOLD REPORTS ON THE FINAL LAYOUT
$(PNR_DIR)/reports/clock/clock_report.txt: $(FINAL_DEF) scripts/clock_report.tcl $(SKEW_SCHEDULE) \
		$(wildcard $(SDC_FILE) $(SHIFT_SDC_FILE))
	@mkdir -p $(@D)
	CLOCK_REPORT_DEF=$(FINAL_DEF) CLOCK_REPORT_DIR=$(@D) \
		$(PNR) -exit -no_init -threads 4 scripts/clock_report.tcl > $(@D)/clock_report.log 2>&1 \
		|| { tail -n 30 $(@D)/clock_report.log; exit 1; }

HOLD_AREA_REPORT := $(PNR_DIR)/reports/hold_area.txt

define run_hold_area
	@mkdir -p $(dir $(HOLD_AREA_REPORT))
	@rm -f $(HOLD_AREA_REPORT)
	HOLD_AREA_DEF=$(FINAL_DEF) $(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/hold_area.tcl \
		> $(HOLD_AREA_REPORT).log 2>&1 || { tail -n 20 $(HOLD_AREA_REPORT).log; exit 1; }
	@tail -n 5 $(HOLD_AREA_REPORT).log | tee $(HOLD_AREA_REPORT)
endef

$(HOLD_AREA_REPORT): $(FINAL_DEF) scripts/hold_area.tcl
	$(run_hold_area)

# CONTINUOUS INTEGRATION
# Global placement with the scan chains stitched, the placement and constraint checks, and the floorplan check.
# Before stitching, every scan data pin is open and unconstrained.
$(PNR_DIR)/ci/pru_placed.def $(PNR_DIR)/ci/pru_placed.v &: $(PNR_DIR)/3_2_scan.odb flow/check.tcl $(SETUP_DEPS)
	$(call run_stage,ci_checks,,flow/check.tcl)

.PHONY: floorplan pdn scan-swap place scan cts groute route eco finish gds final-image pnr-views \
	clock-report hold-area hold-area-built place-image ci-place check-floorplan check-floorplan-built spare-image
floorplan: $(PNR_DIR)/2_1_floorplan.odb
pdn: $(PNR_DIR)/2_2_pdn.odb
scan-swap: $(PNR_DIR)/2_3_scan_swap.odb
scan: $(PNR_DIR)/3_2_scan.odb
place: $(PNR_DIR)/3_3_place.odb
cts: $(PNR_DIR)/4_1_cts.odb
groute: $(PNR_DIR)/5_1_groute.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
finish: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(FINAL_IMAGE) $(UNIT_IMAGE) $(CONGESTION_IMAGE)
gds: $(FINAL_GDS)
final-image: $(FINAL_IMAGE)
clock-report: $(PNR_DIR)/reports/clock/clock_report.txt
hold-area: $(PNR_DIR)/reports/hold_area.txt
place-image: $(PNR_DIR)/place.png
unit-images: $(UNIT_IMAGE) $(CONGESTION_IMAGE)
spare-image: $(SPARE_IMAGE)

ci-place: $(PNR_DIR)/ci/pru_placed.def
	FLOORPLAN_DEF=$(PNR_DIR)/2_1_floorplan.def PLACED_DEF=$< SCAN_CHECK=stitched FLOORPLAN_CONFIG=$(CONFIG) \
		$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

hold-area-built:
	$(run_hold_area)

check-floorplan: $(PNR_DIR)/3_3_place.odb
check-floorplan check-floorplan-built:
	FLOORPLAN_DEF=$(PNR_DIR)/2_1_floorplan.def PLACED_DEF=$(PNR_DIR)/3_3_place.def SCAN_CHECK=stitched FLOORPLAN_CONFIG=$(CONFIG) \
		$(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) scripts/check_floorplan.tcl
