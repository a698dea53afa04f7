# HAND-OFF VIEWS
# The SPEF of every corner is extracted from the final layout as sign-off
# extracts it (see PARASITICS). Every other session has one corner alone,
# so that no corner's delays leak into another's views. For each corner and
# mode a reference session picks the registers that the port budgets count
# from, as sign-off's helper picks them at that corner. A constraints session
# of each mode then writes the corner's SDC, and the functional one also the
# tables of the timing model, and at tt the LEF and the netlist. A model
# session times every port table again and writes the corner's Liberty. The
# reference and model sessions run in OpenROAD on the final DEF, the
# constraints sessions in the layout tool on its database (flow/views.tcl).
# A metal-only change's views are written by a make that reads this file
# alone, with the change's final layout in FINAL_DEF, FINAL_GDS and
# VIEW_DATABASE and its folder in PNR_DIR. No rule here builds a layout, so
# such a make stops on a missing layout file and never redoes a stage in the
# change's folder.
.DELETE_ON_ERROR:

VIEW_DATABASE ?= $(PNR_DIR)/6_final.odb
VIEW_SETTINGS ?= $(PNR_DIR)/settings
VIEW_ENV = PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) \
	THREADS=$(PNR_THREADS) SRAM_LEF=$(PNR_SRAM_LEF) PNR_VIEWS_DIR=$(PNR_VIEWS_DIR) VIEW_DATABASE=$(VIEW_DATABASE)

PNR_VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PNR_VIEW_SPEFS := $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS_DIR)/pru_$(corner).spef)
PNR_VIEW_REFERENCES := $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS_DIR)/source/reference_func_$(corner).tcl)
PNR_VIEW_SHIFT_REFERENCES := $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS_DIR)/source/reference_shift_$(corner).tcl)
PNR_VIEW_LIBS := $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS_DIR)/pru_$(corner).lib)
PNR_VIEW_MODELS := $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS_DIR)/source/pru_$(corner).model.lib)
PNR_VIEW_SDCS := $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS_DIR)/pru_$(corner).sdc)
PNR_VIEW_SHIFT_SDCS := $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS_DIR)/pru_shift_$(corner).sdc)
PNR_VIEW_FILES := $(PNR_VIEW_SPEFS) $(PNR_VIEW_LIBS) $(PNR_VIEW_SDCS) $(PNR_VIEW_SHIFT_SDCS) $(PNR_VIEWS_DIR)/pru.lef \
	$(PNR_VIEWS_DIR)/pru.v $(PNR_VIEWS_DIR)/pru.gds

# CONTENT STAMPS
# Each view session depends on a stamp of its inputs' contents and of its tool's version (scripts/stamp.mk), as
# the layout stages do. A make of this file alone gets the kit's stamp from the base's build in VIEW_KIT_STAMP.
include scripts/stamp.mk

VIEW_STAMPS := $(PNR_DIR)/stamps
VIEW_KIT_STAMP ?=
VIEW_OPENROAD_SETTINGS = tool=$(call tool_version,openroad,$(OPENROAD) -version) period=$(CORE_PERIOD_NS)
VIEW_LAYOUT_SETTINGS = tool=$(call tool_version,layout,$(PNR) -version) period=$(CORE_PERIOD_NS)

# Inputs of each session at a corner: $(call view_..._inputs,CORNER)
VIEW_DEPS = flow/views.tcl flow/setup.tcl flow/units.tcl flow/spares.tcl $(VIEW_SETTINGS)/setup.tcl \
	$(VIEW_SETTINGS)/views.tcl $(PNR_SRAM_LEF) $(VIEW_KIT_STAMP)
view_extract_inputs = $(FINAL_DEF) flow/extract.tcl $(VIEW_SETTINGS)/setup.tcl $(VIEW_SETTINGS)/views.tcl $(PNR_SRAM_LEF) \
	$(VIEW_KIT_STAMP)
view_reference_inputs = $(PNR_VIEWS_DIR)/pru_$1.spef $(FINAL_DEF) $(wildcard $2) $(VIEW_DEPS)
view_constraints_inputs = $(PNR_VIEWS_DIR)/source/reference_func_$1.tcl $(PNR_VIEWS_DIR)/pru_$1.spef $(VIEW_DATABASE) \
	$(wildcard $(SDC_FILE)) $(VIEW_DEPS) tools/views.tcl $(VIEW_SETTINGS)/floorplan.tcl $(VIEW_SETTINGS)/finish.tcl
view_model_inputs = $(PNR_VIEWS_DIR)/source/pru_$1.model.lib $(PNR_VIEWS_DIR)/source/reference_func_$1.tcl \
	$(PNR_VIEWS_DIR)/pru_$1.spef $(FINAL_DEF) $(wildcard $(SDC_FILE)) $(VIEW_DEPS)
view_shift_inputs = $(PNR_VIEWS_DIR)/source/reference_shift_$1.tcl $(PNR_VIEWS_DIR)/pru_$1.spef $(VIEW_DATABASE) \
	$(wildcard $(SHIFT_SDC_FILE)) $(VIEW_DEPS)

view_stamp = $(call content_stamp,$(VIEW_STAMPS)/views_$1.stamp,$2,$3)

define view_stamps
$(call view_stamp,extract_$1,$(view_extract_inputs),VIEW_OPENROAD_SETTINGS)
$(call view_stamp,reference_func_$1,$(call view_reference_inputs,$1,$(SDC_FILE)),VIEW_OPENROAD_SETTINGS)
$(call view_stamp,reference_shift_$1,$(call view_reference_inputs,$1,$(SHIFT_SDC_FILE)),VIEW_OPENROAD_SETTINGS)
$(call view_stamp,constraints_$1,$(call view_constraints_inputs,$1),VIEW_LAYOUT_SETTINGS)
$(call view_stamp,model_$1,$(call view_model_inputs,$1),VIEW_OPENROAD_SETTINGS)
$(call view_stamp,shift_$1,$(call view_shift_inputs,$1),VIEW_LAYOUT_SETTINGS)
endef

$(foreach corner,$(PNR_VIEW_CORNERS),$(eval $(call view_stamps,$(corner))))
$(eval $(call view_stamp,gds,$(FINAL_GDS),))

# VIEW SESSIONS
$(PNR_VIEW_SPEFS): $(PNR_VIEWS_DIR)/pru_%.spef: $(VIEW_STAMPS)/views_extract_%.stamp
	@mkdir -p $(@D) $(PNR_DIR)/logs
	@echo "views_extract_$*: $(PNR_DIR)/logs/views_extract_$*.log"
	@EXTRACT_DEF=$(FINAL_DEF) EXTRACT_CORNER=$* EXTRACT_SPEF=$@.new SRAM_LEF=$(PNR_SRAM_LEF) \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/extract.tcl > $(PNR_DIR)/logs/views_extract_$*.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/logs/views_extract_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# A session of flow/views.tcl writes its log and its run time, and shows the end of the log when it fails.
# $(call run_view,NAME,SETTINGS,TOOL)
define run_view
	@mkdir -p $(PNR_DIR)/logs
	@echo "$(1): $(PNR_DIR)/logs/$(1).log"
	@$(VIEW_ENV) $(2) /usr/bin/time -f "$(1) wall %e s, peak %M kB" -o $(PNR_DIR)/logs/$(1).time \
		$(3) -exit -no_init -threads $(PNR_THREADS) flow/views.tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
	@cat $(PNR_DIR)/logs/$(1).time
endef

# The reference and model sessions run in OpenROAD on the final DEF (see flow/views.tcl).
$(PNR_VIEW_REFERENCES): $(PNR_VIEWS_DIR)/source/reference_func_%.tcl: $(VIEW_STAMPS)/views_reference_func_%.stamp
	$(call run_view,views_reference_func_$*,VIEW_STEP=reference VIEW_MODE=func VIEW_CORNER=$* FINAL_DEF=$(FINAL_DEF),$(OPENROAD) -no_splash)

$(PNR_VIEW_SHIFT_REFERENCES): $(PNR_VIEWS_DIR)/source/reference_shift_%.tcl: $(VIEW_STAMPS)/views_reference_shift_%.stamp
	$(call run_view,views_reference_shift_$*,VIEW_STEP=reference VIEW_MODE=shift VIEW_CORNER=$* FINAL_DEF=$(FINAL_DEF),$(OPENROAD) -no_splash)

$(PNR_VIEW_SDCS): $(PNR_VIEWS_DIR)/pru_%.sdc: $(VIEW_STAMPS)/views_constraints_%.stamp
	$(call run_view,views_constraints_$*,VIEW_STEP=constraints VIEW_CORNER=$*,$(PNR))

$(PNR_VIEW_MODELS): $(PNR_VIEWS_DIR)/source/pru_%.model.lib: $(PNR_VIEWS_DIR)/pru_%.sdc

$(PNR_VIEWS_DIR)/pru.lef $(PNR_VIEWS_DIR)/pru.v: $(PNR_VIEWS_DIR)/pru_tt_025C_1v80.sdc

$(PNR_VIEW_SHIFT_SDCS): $(PNR_VIEWS_DIR)/pru_shift_%.sdc: $(VIEW_STAMPS)/views_shift_%.stamp
	$(call run_view,views_shift_$*,VIEW_STEP=constraints VIEW_CORNER=$* VIEW_MODE=shift,$(PNR))

$(PNR_VIEW_LIBS): $(PNR_VIEWS_DIR)/pru_%.lib: $(VIEW_STAMPS)/views_model_%.stamp
	$(call run_view,views_model_$*,VIEW_STEP=model VIEW_CORNER=$* FINAL_DEF=$(FINAL_DEF),$(OPENROAD) -no_splash)

$(PNR_VIEWS_DIR)/pru.gds: $(VIEW_STAMPS)/views_gds.stamp
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

.PHONY: pnr-views
pnr-views: $(PNR_VIEW_FILES)

