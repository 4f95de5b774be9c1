# Hand-off views of one level

LEVEL ?= puli_grid
PROJECT_ROOT := $(abspath .)

include flow/$(LEVEL)/config.mk
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
export PROJECT_ROOT PLATFORM_DIR

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

# The routed level is only read here. Its files carry no rules in this makefile, so
# nothing below can start a flow stage. LAYOUT names another build of the level, such
# as the ECO of the top.
LAYOUT ?= build/$(LEVEL)
B = $(LAYOUT)
HANDOFF_DIR ?= build/handoff
OUT = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_WORK ?= build/handoff_work
WORK = $(HANDOFF_WORK)/$(LEVEL)
HANDOFF_THREADS ?= 1
HANDOFF_TIMEOUT ?= 3600
VIEW_CORNERS = slow typ fast
MODES = func shift

FUNC_LIBS = $(VIEW_CORNERS:%=$(OUT)/$(DESIGN_NAME)_%.lib)
SHIFT_LIBS = $(VIEW_CORNERS:%=$(OUT)/$(DESIGN_NAME)_shift_%.lib)

FILES = $(OUT)/$(DESIGN_NAME).gds $(OUT)/$(DESIGN_NAME).v \
	$(foreach corner,$(VIEW_CORNERS),$(OUT)/$(DESIGN_NAME)_$(corner).spef) \
	$(foreach mode,$(MODES),$(OUT)/$(DESIGN_NAME)_$(mode).sdc) \
	$(OUT)/$(DESIGN_NAME).lef $(FUNC_LIBS)
ifeq ($(LEVEL),puli_csa)
FILES += $(SHIFT_LIBS) $(OUT)/$(DESIGN_NAME)_trunk_latency.rpt
endif

.PHONY: all files
all: $(FILES)

# List the files relative to the hand-off folder.
files:
	@echo $(patsubst $(HANDOFF_DIR)/%,%,$(FILES))

# List the kit's Liberty files of one corner, which the hand-off check reads beside the hand-off.
KIT_LIBS_slow = $(SLOW_LIB_FILES)
KIT_LIBS_typ = $(TYP_LIB_FILES)
KIT_LIBS_fast = $(FAST_LIB_FILES)

kit-libs-%:
	@echo $(filter $(PLATFORM_DIR)/% $(SRAM_DIR)/%,$(KIT_LIBS_$*))

# Run one OpenROAD session with its log.
define session
	@mkdir -p $(WORK) $(OUT)
	@echo "== $(LEVEL) $(1)"
	@start=$$(date +%s); \
	$(3) timeout $(HANDOFF_TIMEOUT) openroad -no_init -threads $(HANDOFF_THREADS) -exit $(2) > $(WORK)/$(1).log 2>&1 \
	  || { tail -30 $(WORK)/$(1).log; echo "$(1) failed, see $(WORK)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(WORK)/times.txt
endef

# copy the layout, netlist and parasitics
$(OUT)/$(DESIGN_NAME).gds: $(B)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(OUT)/$(DESIGN_NAME).v: $(B)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(OUT)/$(DESIGN_NAME)_%.spef: $(B)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# resolve the constraints of each mode on the routed layout, one session per mode
SDC_INPUTS = $(B)/6_final.odb $(VIEW_CORNERS:%=$(B)/6_final_%.spef) scripts/handoff_sdc.tcl flow/load.tcl \
	flow/parasitics.tcl $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES)

$(OUT)/$(DESIGN_NAME)_%.sdc: constraints/$(DESIGN_NAME)_%.sdc $(SDC_INPUTS)
	$(call session,sdc_$*,scripts/handoff_sdc.tcl,CORNERS='$(VIEW_CORNERS)' SDC_FILE=$(PROJECT_ROOT)/$< \
	  HANDOFF_DATABASE=$(B)/6_final.odb HANDOFF_SPEF=$(B)/6_final.spef HANDOFF_SDC=$@)

# partition views, as the top was built with them
ifeq ($(LEVEL),puli_grid)
$(OUT)/$(DESIGN_NAME).lef: $(B)/views/$(DESIGN_NAME).lef
	@mkdir -p $(@D)
	cp $< $@

$(FUNC_LIBS): $(OUT)/$(DESIGN_NAME)_%.lib: $(B)/views/$(DESIGN_NAME)_%.lib
	@mkdir -p $(@D)
	cp $< $@
endif

# top views, one mode and corner in each session
ifeq ($(LEVEL),puli_csa)
VIEW_INPUTS = $(B)/6_final.odb $(SDC_FILE) flow/block_views.tcl flow/load.tcl flow/parasitics.tcl \
	$(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES)

$(OUT)/$(DESIGN_NAME).lef: $(VIEW_INPUTS)
	$(call session,views_lef,flow/block_views.tcl,CORNERS=slow VIEWS_KIND=lef VIEWS_DATABASE=$(B)/6_final.odb \
	  VIEWS_FILE=$@)

$(FUNC_LIBS): $(OUT)/$(DESIGN_NAME)_%.lib: $(VIEW_INPUTS) $(B)/6_final_%.spef
	$(call session,views_$*,flow/block_views.tcl,CORNERS=$* VIEWS_KIND=lib VIEWS_DATABASE=$(B)/6_final.odb \
	  VIEWS_SPEF=$(B)/6_final.spef VIEWS_FILE=$@)

$(SHIFT_LIBS): $(OUT)/$(DESIGN_NAME)_shift_%.lib: $(VIEW_INPUTS) $(SHIFT_SDC_FILE) $(B)/6_final_%.spef
	$(call session,views_shift_$*,flow/block_views.tcl,CORNERS=$* VIEWS_KIND=lib SDC_FILE=$(SHIFT_SDC_FILE) \
	  VIEWS_DATABASE=$(B)/6_final.odb VIEWS_SPEF=$(B)/6_final.spef VIEWS_FILE=$@)

# trunk latency, one mode and corner in each session
TRUNK_SESSIONS = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
TRUNK_INPUTS = $(B)/6_final.odb $(SDC_FILE) $(SHIFT_SDC_FILE) scripts/trunk_latency.tcl flow/load.tcl \
	flow/parasitics.tcl $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

$(WORK)/trunk_%.rpt: $(TRUNK_INPUTS) $(B)/6_final_slow.spef $(B)/6_final_fast.spef
	$(call session,trunk_$*,scripts/trunk_latency.tcl,CORNERS=$(lastword $(subst _, ,$*)) \
	  TRUNK_MODE=$(firstword $(subst _, ,$*)) \
	  SDC_FILE=$(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_$(firstword $(subst _, ,$*)).sdc \
	  TRUNK_DATABASE=$(B)/6_final.odb TRUNK_SPEF=$(B)/6_final.spef TRUNK_REPORT=$@)

$(OUT)/$(DESIGN_NAME)_trunk_latency.rpt: $(TRUNK_SESSIONS:%=$(WORK)/trunk_%.rpt)
	@mkdir -p $(@D)
	for part in $^; do cat $$part; echo; done > $@
endif
