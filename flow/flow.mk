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

# CONTENT STAMPS
# Every step below depends on a stamp of its inputs' contents and of its settings (scripts/stamp.mk), so that it is
# redone when one of them changes and not when a file is only touched or written again unchanged. A stage's inputs
# are the previous stage's database, which the layout tool writes byte for byte the same from the same inputs, the
# scripts that it sources, its sections of the settings, the constraints, the SRAM LEF copy and the kit. The
# settings are the version of the tool that runs the step and the clk_core period, which the constraints read.
include scripts/stamp.mk

STAMPS := $(PNR_DIR)/stamps
LAYOUT_SETTINGS = tool=$(call tool_version,layout,$(PNR) -version) period=$(CORE_PERIOD_NS)
OPENROAD_SETTINGS = tool=$(call tool_version,openroad,$(OPENROAD) -version) period=$(CORE_PERIOD_NS)
GDS_SETTINGS = tool=$(call tool_version,klayout,$(KLAYOUT) -v)
PICTURE_SETTINGS = $(OPENROAD_SETTINGS) \
	python=$(call tool_version,python,$(PYTHON_EXE) -c "import klayout; print(klayout.__version__)")
PLACE_IMAGE_SETTINGS = $(PICTURE_SETTINGS) resolution=$(PLACE_IMAGE_RESOLUTION)

# $(call step_stamp,NAME,INPUTS,SETTINGS_VARIABLE) makes $(STAMPS)/NAME.stamp
step_stamp = $(eval $(call content_stamp,$(STAMPS)/$1.stamp,$2,$3))

# SRAM TIMING VIEW WITH THE READ HOLD
# The kit's view gives dout1 arcs from the falling edge of clk1 alone, so no timer would check a read capture
# against the old word's hold after the rising edge of the next selected read. Every timing step and sign-off read a
# copy that adds that hold as a rising-edge arc. In the kit's transistor netlist at ff, with the array cut to the two
# rows read, the old word holds on dout1 until the sense enable falls and then droops, and the first bit leaves it
# by a tenth of the supply 3.01 ns after the rising edge (runs/sram_read_hold.rst). ss and tt give no figure there,
# and ff is the fastest corner, so 3.0 ns is taken at every corner. The arc's transition is the largest of the kit's
# dout1 table.
SRAM_KIT_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_READ_HOLD_NS ?= 3.0
SRAM_READ_HOLD_TRANSITION_NS ?= 0.016
# The stamps name the view by its path in the build, and the sessions get it as an absolute path.
SRAM_VIEW_FILE := $(PNR_DIR)/lib/$(SRAM)_read_hold.lib
SRAM_LIB_VIEW := $(abspath $(SRAM_VIEW_FILE))
SRAM_VIEW_SETTINGS = hold=$(SRAM_READ_HOLD_NS) transition=$(SRAM_READ_HOLD_TRANSITION_NS)
export SRAM_LIB_VIEW

# KIT
# The kit's files that the sessions read, and sign-off's SDC procedures, which the constraints source
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_FILES := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	$(PLATFORM_DIR)/sky130hd.lyt \
	$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,\
		$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(SRAM_LEF) $(SRAM_VIEW_FILE) $(SRAM_KIT_DIR)/gds/$(SRAM).gds \
	$(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre) \
	$(wildcard /opt/signoff/sdc.tcl)
KIT_STAMP := $(STAMPS)/kit.stamp

$(call step_stamp,kit,$(KIT_FILES),)

# SETTINGS BY STAGE
# Each stage depends only on its own section, which is written again only when it changes. A speed grade's settings
# file adds its section of the same name after the shared one. The sections are cut under a check of their own and
# read again by a bare + recipe, as a stamp is.
GRADE_SETTINGS ?=

$(STAMPS)/settings_%.checked: flow/settings.tcl $(GRADE_SETTINGS) $$(if $$(wildcard $(PNR_DIR)/settings/$$*.tcl),,FORCE)
	+@mkdir -p $(PNR_DIR)/settings $(@D)
	+@awk -v section="# $(shell echo $* | tr a-z A-Z | tr _ ' ')" \
		'FNR == 1 { inside = 0 } /^# [A-Z ]+$$/ { inside = ($$0 == section) } inside' \
		flow/settings.tcl $(GRADE_SETTINGS) > $(PNR_DIR)/settings/$*.tcl.new
	+@if cmp -s $(PNR_DIR)/settings/$*.tcl.new $(PNR_DIR)/settings/$*.tcl; then rm $(PNR_DIR)/settings/$*.tcl.new; \
		else mv $(PNR_DIR)/settings/$*.tcl.new $(PNR_DIR)/settings/$*.tcl; fi
	+@touch $@

$(PNR_DIR)/settings/%.tcl: $(STAMPS)/settings_%.checked
	+@

.NOTINTERMEDIATE: $(STAMPS)/settings_%.checked

# SRAM LEF WITH ANTENNA GATE AREA
# The kit's abstract states no gate area, so the antenna checks would pass
# every net into the macro. Each input gets 0.06 um2 in a run-time copy.
$(call step_stamp,sram_lef,$(SRAM_LEF),)

$(PNR_SRAM_LEF): $(STAMPS)/sram_lef.stamp
	@mkdir -p $(@D)
	@awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_LEF) > $@.new
	@inputs=$$(grep -c "DIRECTION INPUT" $(SRAM_LEF)); added=$$(grep -c "ANTENNAGATEAREA" $@.new); \
		test $$inputs -gt 0 -a $$added -eq $$inputs \
		|| { echo "SRAM LEF: $$added gate areas for $$inputs inputs"; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(call step_stamp,sram_view,$(SRAM_KIT_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib scripts/sram_view.py,SRAM_VIEW_SETTINGS)

$(SRAM_VIEW_FILE): $(STAMPS)/sram_view.stamp
	@mkdir -p $(@D)
	@python3 scripts/sram_view.py --lib $(SRAM_KIT_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib --hold-ns $(SRAM_READ_HOLD_NS) \
		--transition-ns $(SRAM_READ_HOLD_TRANSITION_NS) --out $@

sram-view: $(SRAM_VIEW_FILE)

SETUP_DEPS = flow/setup.tcl flow/units.tcl flow/spares.tcl $(PNR_DIR)/settings/setup.tcl $(PNR_SRAM_LEF) $(KIT_STAMP)
FUNC_SDC := $(wildcard $(SDC_FILE))
MODE_SDCS := $(wildcard $(SDC_FILE) $(SHIFT_SDC_FILE))

# STAGES
$(call step_stamp,2_1_floorplan,$(NETLIST) flow/floorplan.tcl $(SETUP_DEPS) \
	$(PNR_DIR)/settings/floorplan.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.stamp
	$(call run_stage,2_1_floorplan,,flow/floorplan.tcl)

$(call step_stamp,2_2_pdn,$(PNR_DIR)/2_1_floorplan.odb flow/pdn.tcl $(SETUP_DEPS) \
	$(PNR_DIR)/settings/pdn.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/2_2_pdn.odb: $(STAMPS)/2_2_pdn.stamp
	$(call run_stage,2_2_pdn,,flow/pdn.tcl)

$(call step_stamp,2_3_scan_swap,$(PNR_DIR)/2_2_pdn.odb flow/scan.tcl flow/scan_swap.tcl $(SETUP_DEPS) \
	$(PNR_DIR)/settings/scan.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/2_3_scan_swap.odb: $(STAMPS)/2_3_scan_swap.stamp
	$(call run_stage,2_3_scan_swap,SCAN_STEP=swap,flow/scan.tcl)

$(call step_stamp,3_1_gpl,$(PNR_DIR)/2_3_scan_swap.odb $(FUNC_SDC) flow/place.tcl $(SETUP_DEPS) \
	$(PNR_DIR)/settings/place.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/3_1_gpl.odb: $(STAMPS)/3_1_gpl.stamp
	$(call run_stage,3_1_gpl,PLACE_STEP=global,flow/place.tcl)

$(call step_stamp,3_2_scan,$(PNR_DIR)/3_1_gpl.odb flow/scan.tcl flow/scan_stitch.tcl $(SETUP_DEPS) \
	$(PNR_DIR)/settings/scan.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/3_2_scan.odb: $(STAMPS)/3_2_scan.stamp
	$(call run_stage,3_2_scan,SCAN_STEP=stitch,flow/scan.tcl)

# Global placement also records the spare cells that it places, which the detailed placement and the final stage
# report from. A stage's DEF, which the extraction and the pictures read, is written with its database.
SPARE_RECORDS := $(PNR_DIR)/reports/spares_placed.txt $(PNR_DIR)/reports/spares_anchors.txt

$(SPARE_RECORDS): $(PNR_DIR)/3_1_gpl.odb ;
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;

$(call step_stamp,3_3_place,$(PNR_DIR)/3_2_scan.odb $(SPARE_RECORDS) $(FUNC_SDC) flow/place.tcl $(SETUP_DEPS) \
	$(PNR_DIR)/settings/place.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/3_3_place.odb: $(STAMPS)/3_3_place.stamp
	$(call run_stage,3_3_place,PLACE_STEP=detail,flow/place.tcl)

$(call step_stamp,4_1_cts,$(PNR_DIR)/3_3_place.odb $(MODE_SDCS) flow/cts.tcl flow/clock_tree.tcl $(SKEW_SCHEDULE) \
	$(SETUP_DEPS) $(PNR_DIR)/settings/clock_tree.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/4_1_cts.odb: $(STAMPS)/4_1_cts.stamp
	$(call run_stage,4_1_cts,,flow/cts.tcl)
	$(call run_stage,4_1_cts_report,CTS_STEP=report,flow/cts.tcl)

$(call step_stamp,5_1_groute,$(PNR_DIR)/4_1_cts.odb $(FUNC_SDC) flow/route.tcl $(SETUP_DEPS) \
	$(PNR_DIR)/settings/route.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/5_1_groute.odb: $(STAMPS)/5_1_groute.stamp
	$(call run_stage,5_1_groute,ROUTE_STEP=global,flow/route.tcl)

$(call step_stamp,5_2_route,$(PNR_DIR)/5_1_groute.odb $(FUNC_SDC) flow/route.tcl $(SETUP_DEPS) \
	$(PNR_DIR)/settings/route.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/5_2_route.odb: $(STAMPS)/5_2_route.stamp
	$(call run_stage,5_2_route,ROUTE_STEP=detail,flow/route.tcl)

# PARASITICS
# OpenROAD's extraction, which is sign-off's own, with the same rules and cut resistances. The layout tool's
# extraction gave a clock net 10% less resistance and 10% more capacitance, which moved SRAM clock pins by up to
# 0.035 ns at ss against sign-off.
$(foreach corner,ss ff,$(call step_stamp,extract_5_2_route_$(corner),$(PNR_DIR)/5_2_route.odb $(PNR_DIR)/5_2_route.def \
	flow/extract.tcl $(PNR_DIR)/settings/setup.tcl $(PNR_SRAM_LEF) $(KIT_STAMP),OPENROAD_SETTINGS))

$(PNR_DIR)/spef/5_2_route_%.spef: $(STAMPS)/extract_5_2_route_%.stamp
	@mkdir -p $(@D) $(PNR_DIR)/logs
	@echo "extract_$*: $(PNR_DIR)/logs/extract_5_2_route_$*.log"
	@EXTRACT_DEF=$(PNR_DIR)/5_2_route.def EXTRACT_CORNER=$* EXTRACT_SPEF=$@.new SRAM_LEF=$(PNR_SRAM_LEF) \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/extract.tcl > $(PNR_DIR)/logs/extract_5_2_route_$*.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/extract_5_2_route_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# The ECO's own inputs, and those that sign-off's tables add to them where ECO_SIGNOFF names a run. Without
# ECO_SIGNOFF the tables of an earlier run neither redo the stage nor reach it.
$(call step_stamp,5_3_eco,$(PNR_DIR)/5_2_route.odb $(PNR_DIR)/spef/5_2_route_ss.spef $(PNR_DIR)/spef/5_2_route_ff.spef \
	$(MODE_SDCS) flow/eco.tcl $(SKEW_SCHEDULE) $(SETUP_DEPS) $(PNR_DIR)/settings/eco.tcl \
	$(PNR_DIR)/settings/route.tcl,LAYOUT_SETTINGS)

ECO_SIGNOFF_TABLES = $(or $(wildcard $(ECO_SIGNOFF)/timing/*/*/sta.tsv),$(ECO_SIGNOFF)/timing/sta.tsv)
ECO_SIGNOFF_INPUTS = $(foreach table,$(ECO_SIGNOFF_TABLES),\
	$(table) $(dir $(table))max_slew.rpt $(dir $(table))max_capacitance.rpt)
ifneq ($(ECO_SIGNOFF),)
$(call step_stamp,5_3_eco_signoff,$(ECO_SIGNOFF_INPUTS),)
endif

$(PNR_DIR)/5_3_eco.odb: $(STAMPS)/5_3_eco.stamp \
		$(if $(ECO_SIGNOFF),$(STAMPS)/5_3_eco_signoff.stamp)
	$(call run_stage,5_3_eco,ECO_SIGNOFF=$(ECO_SIGNOFF),flow/eco.tcl)

$(call step_stamp,6_final,$(PNR_DIR)/5_3_eco.odb $(SPARE_RECORDS) flow/finish.tcl $(SETUP_DEPS) \
	$(PNR_DIR)/settings/finish.tcl,LAYOUT_SETTINGS)

$(PNR_DIR)/6_final.odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMPS)/6_final.stamp
	$(call run_stage,6_final,FINAL_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST),flow/finish.tcl)

# GDS AND PICTURES
$(call step_stamp,gds,$(FINAL_DEF) flow/merge_gds.py $(PNR_DIR)/settings/setup.tcl $(PNR_DIR)/settings/finish.tcl \
	$(PNR_SRAM_LEF) $(KIT_STAMP),GDS_SETTINGS)

$(FINAL_GDS): $(STAMPS)/gds.stamp
	@echo "gds: $(PNR_DIR)/logs/gds.log"
	@$(PNR_ENV) /usr/bin/time -f "gds wall %e s, peak %M kB" -o $(PNR_DIR)/logs/gds.time \
		$(KLAYOUT) -zz -rd def_file=$(FINAL_DEF) -rd gds=$@ -rd settings=flow/settings.tcl -r flow/merge_gds.py \
		> $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@cat $(PNR_DIR)/logs/gds.time
	@tail -n 3 $(PNR_DIR)/logs/gds.log

PICTURE_DEPS = $(PNR_DIR)/settings/setup.tcl $(PNR_SRAM_LEF) $(KIT_STAMP)

$(call step_stamp,place_image,$(PNR_DIR)/3_3_place.odb $(PNR_DIR)/3_3_place.def flow/image.tcl \
	$(PICTURE_DEPS),PLACE_IMAGE_SETTINGS)

$(PNR_DIR)/place.png: $(STAMPS)/place_image.stamp
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/3_3_place.def IMAGE_FILE=$@ IMAGE_LAYERS=0 SRAM_LEF=$(PNR_SRAM_LEF) \
		IMAGE_RESOLUTION=$(PLACE_IMAGE_RESOLUTION) $(OPENROAD) -exit -no_init -no_splash flow/image.tcl \
		> $(PNR_DIR)/logs/place_image.log 2>&1

# Cells coloured by unit, and the congestion map of a new global route with the flow's settings, both on the
# globally routed layout
UNIT_IMAGE ?= $(PNR_DIR)/units.png
CONGESTION_IMAGE ?= $(PNR_DIR)/congestion.png
$(call step_stamp,unit_image,$(PNR_DIR)/5_1_groute.odb $(PNR_DIR)/5_1_groute.def flow/unit_image.tcl \
	flow/unit_image.py flow/units.tcl flow/settings.tcl $(GRADE_SETTINGS) $(PICTURE_DEPS),PICTURE_SETTINGS)

$(UNIT_IMAGE) $(CONGESTION_IMAGE) &: $(STAMPS)/unit_image.stamp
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
$(call step_stamp,spare_image,$(FINAL_DEF) flow/spare_image.tcl flow/spare_image.py flow/settings.tcl $(GRADE_SETTINGS) \
	$(PICTURE_DEPS),PICTURE_SETTINGS)

$(SPARE_IMAGE): $(STAMPS)/spare_image.stamp
	$(call spare_image,$(FINAL_DEF),$(PNR_DIR),,$@)

$(call step_stamp,final_image,$(FINAL_DEF) flow/image.tcl $(PNR_DIR)/settings/finish.tcl $(PICTURE_DEPS),PICTURE_SETTINGS)

$(FINAL_IMAGE): $(STAMPS)/final_image.stamp
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_LAYERS=1 SRAM_LEF=$(PNR_SRAM_LEF) \
		$(OPENROAD) -exit -no_init -no_splash flow/image.tcl > $(PNR_DIR)/logs/final_image.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/final_image.log; exit 1; }

VIEW_KIT_STAMP := $(KIT_STAMP)
include flow/views.mk

# CLOCK AND HOLD REPORTS ON THE FINAL LAYOUT
$(call step_stamp,clock_report,$(FINAL_DEF) scripts/clock_report.tcl $(SKEW_SCHEDULE) $(MODE_SDCS) \
	$(KIT_STAMP),LAYOUT_SETTINGS)

$(PNR_DIR)/reports/clock/clock_report.txt: $(STAMPS)/clock_report.stamp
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

$(call step_stamp,hold_area,$(FINAL_DEF) scripts/hold_area.tcl $(KIT_STAMP),LAYOUT_SETTINGS)

$(HOLD_AREA_REPORT): $(STAMPS)/hold_area.stamp
	$(run_hold_area)

# CONTINUOUS INTEGRATION
# Global placement with the scan chains stitched, the placement and constraint checks, and the floorplan check.
# Before stitching, every scan data pin is open and unconstrained.
$(call step_stamp,ci_checks,$(PNR_DIR)/3_2_scan.odb $(FUNC_SDC) flow/check.tcl $(SETUP_DEPS),LAYOUT_SETTINGS)

$(PNR_DIR)/ci/pru_placed.def $(PNR_DIR)/ci/pru_placed.v &: $(STAMPS)/ci_checks.stamp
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
