# Implementation stages of one level

LEVEL ?= puli_grid
PROJECT_ROOT := $(abspath .)

include flow/$(LEVEL)/config.mk
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

B = build/$(LEVEL)
export PROJECT_ROOT PLATFORM_DIR
export BUILD_DIR = $(PROJECT_ROOT)/$(B)

THREADS ?= 6
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

CONFIG = flow/$(LEVEL)/config.mk
LIBRARIES = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(ADDITIONAL_LEFS)

# Run one OpenROAD stage with its log and run time.
define openroad
	@mkdir -p $(B)/logs
	@echo "== $(LEVEL) $(1)"
	@start=$$(date +%s); \
	$(3) openroad -no_init -threads $(THREADS) -exit $(2) 2>&1 | tee $(B)/logs/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt
endef

.PHONY: synth floorplan scan pdn global_place resize place views
synth: $(B)/1_synth.odb
floorplan: $(B)/2_1_floorplan.odb
scan: $(B)/2_2_scan.odb
pdn: $(B)/2_3_pdn.odb
global_place: $(B)/3_1_global_place.odb
resize: $(B)/3_2_resize.odb
place: $(B)/3_3_place.odb
views: $(B)/views/$(DESIGN_NAME).lef

# synthesis
# OpenROAD-flow-scripts runs in a clean environment and only through 1_synth.
$(B)/1_synth.stamp: $(VERILOG_FILES) $(wildcard rtl/*.vh) $(LIB_FILES) $(CONFIG) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/1_synth.odb: $(B)/1_synth.stamp
	@echo "== $(LEVEL) 1_synth"
	rm -rf $(B)/orfs
	@start=$$(date +%s); \
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(THREADS) \
	  VERILOG_FILES="$(abspath $(VERILOG_FILES))" SDC_FILE=$(abspath $(SDC_FILE)) synth \
	  > $(B)/1_synth.log 2>&1 || { tail -40 $(B)/1_synth.log; exit 1; }; \
	mkdir -p $(B)/logs; mv $(B)/1_synth.log $(B)/logs/; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt
	cp $(B)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v $(B)/1_synth.v
	mkdir -p $(B)/reports
	cp $(B)/orfs/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(B)/reports/1_synth_stat.txt
	@awk '/design hierarchy/ { top = 1 } top && / cells$$/ && !total { total = $$1 } top && /sg13g2_buf_/ { buffers += $$1 } \
	  END { printf "Synthesized cells: %d, buffers %d, without buffers %d\n", total, buffers, total - buffers }' \
	  $(B)/reports/1_synth_stat.txt | tee $(B)/reports/1_synth_cells.txt
	cp $(B)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_synth.odb $@

# floorplan, scan replacement and power grid
$(B)/2_1_floorplan.stamp: $(B)/1_synth.odb $(SDC_FILE) flow/$(LEVEL)/floorplan.tcl flow/ties.tcl flow/load.tcl \
  $(CONFIG) $(LIBRARIES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.stamp
	$(call openroad,2_1_floorplan,flow/$(LEVEL)/floorplan.tcl)

$(B)/2_2_scan.stamp: $(B)/2_1_floorplan.odb $(SDC_FILE) flow/scan.tcl flow/load.tcl $(CONFIG) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/2_2_scan.odb: $(B)/2_2_scan.stamp
	$(call openroad,2_2_scan,flow/scan.tcl)

$(B)/2_3_pdn.stamp: $(B)/2_2_scan.odb $(SDC_FILE) $(PDN_TCL) flow/supply_pins.tcl flow/load.tcl $(CONFIG) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/2_3_pdn.odb: $(B)/2_3_pdn.stamp
	$(call openroad,2_3_pdn,$(PDN_TCL))

# placement
$(B)/3_1_global_place.stamp: $(B)/2_3_pdn.odb $(SDC_FILE) flow/global_place.tcl flow/load.tcl $(CONFIG) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/3_1_global_place.odb: $(B)/3_1_global_place.stamp
	$(call openroad,3_1_global_place,flow/global_place.tcl)

$(B)/3_2_resize.stamp: $(B)/3_1_global_place.odb $(SDC_FILE) flow/resize.tcl flow/load.tcl $(CONFIG) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/3_2_resize.odb: $(B)/3_2_resize.stamp
	$(call openroad,3_2_resize,flow/resize.tcl)

$(B)/3_3_place.stamp: $(B)/3_2_resize.odb $(SDC_FILE) flow/detail_place.tcl flow/load.tcl $(CONFIG) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/3_3_place.odb: $(B)/3_3_place.stamp
	$(call openroad,3_3_place,flow/detail_place.tcl)

# views for the level above
# Each corner's timing model is written by an OpenROAD run of its own, since a run
# with several corners gives every model the slow clock-to-output.
$(B)/views.stamp: $(B)/3_3_place.odb $(SDC_FILE) flow/views.tcl flow/load.tcl $(CONFIG) $(TYP_LIB_FILES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/views/$(DESIGN_NAME).lef: $(B)/views.stamp
	$(call openroad,4_views_fast,flow/views.tcl,CORNERS=fast)
	$(call openroad,4_views_typ,flow/views.tcl,CORNERS=typ)
	$(call openroad,4_views_slow,flow/views.tcl,CORNERS=slow)

# hold the level to its floorplan and scan targets
CHECK_DATABASE ?= $(B)/3_3_place.odb
.PHONY: check
check:
	@mkdir -p $(B)/reports
	CHECK_DATABASE=$(CHECK_DATABASE) FLOORPLAN_DATABASE=$(B)/2_2_scan.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(B)/reports/check_floorplan.rpt

# Run a script of your own with the level's settings (make -f flow/stages.mk tcl SCRIPT=...).
.PHONY: tcl
tcl:
	openroad -no_init -threads $(THREADS) -exit $(SCRIPT)

FORCE:
