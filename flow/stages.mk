# Implementation stages of one level

LEVEL ?= puli_grid
PROJECT_ROOT := $(abspath .)

include flow/$(LEVEL)/config.mk
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

B = build/$(LEVEL)
export PROJECT_ROOT PLATFORM_DIR
export BUILD_DIR = $(PROJECT_ROOT)/$(B)

# Each level runs on the thread count that its config pins, because the detailed router's
# result depends on it. THREADS serves only a level that pins none.
THREADS ?= 6
RUN_THREADS = $(or $(LEVEL_THREADS),$(THREADS))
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
	$(3) openroad -no_init -threads $(RUN_THREADS) -exit $(2) 2>&1 | tee $(B)/logs/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt
endef

.PHONY: synth link floorplan scan pdn global_place resize place stitch cts global_route detail_route fill final \
	gds views views_placed pictures
synth: $(B)/1_synth.v
link: $(B)/1_synth.odb
floorplan: $(B)/2_1_floorplan.odb
scan: $(B)/2_2_scan.odb
pdn: $(B)/2_3_pdn.odb
global_place: $(B)/3_1_global_place.odb
resize: $(B)/3_2_resize.odb
place: $(B)/3_3_place.odb
stitch: $(B)/3_4_stitch.odb
cts: $(B)/4_1_cts.odb
global_route: $(B)/5_1_grt.odb
detail_route: $(B)/5_2_route.odb
fill: $(B)/5_3_fill.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds
views: $(B)/views/$(DESIGN_NAME).lef
views_placed: $(B)/views/placed/$(DESIGN_NAME).lef

# synthesis
# OpenROAD-flow-scripts runs in a clean environment and only through its netlist, so
# that the macros' LEF is read at the link below and never frozen into synthesis.
$(B)/1_synth.stamp: $(VERILOG_FILES) $(wildcard rtl/*.vh) $(LIB_FILES) $(CONFIG) scripts/net_names.tcl FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

ORFS_RESULTS = $(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

# Yosys names source attributes and the wires of inlined functions after each file's full
# path. The checkout's path is cut from them, so that every checkout gives one netlist.
# A wire of an inlined function then takes a plain name, any other name that OpenROAD's
# SPEF reader would not find is renamed, and one that is left stops the build.
$(B)/1_synth.v: $(B)/1_synth.stamp
	@echo "== $(LEVEL) 1_synth"
	rm -rf $(B)/orfs
	@mkdir -p $(B)/logs
	@start=$$(date +%s); \
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(RUN_THREADS) \
	  VERILOG_FILES="$(abspath $(VERILOG_FILES))" SDC_FILE=$(abspath $(SDC_FILE)) $(ORFS_RESULTS)/1_2_yosys.v \
	  > $(B)/logs/1_synth.log 2>&1 || { tail -40 $(B)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt
	mkdir -p $(B)/reports
	cp $(B)/orfs/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(B)/reports/1_synth_stat.txt
	@awk '/design hierarchy/ { top = 1 } top && / cells$$/ && !total { total = $$1 } top && /sg13g2_buf_/ { buffers += $$1 } \
	  END { printf "Synthesized cells: %d, buffers %d, without buffers %d\n", total, buffers, total - buffers }' \
	  $(B)/reports/1_synth_stat.txt | tee $(B)/reports/1_synth_cells.txt
	sed 's|$(PROJECT_ROOT)/||g' $(ORFS_RESULTS)/1_2_yosys.v > $@.paths
	@if grep -qF '$(PROJECT_ROOT)' $@.paths; then echo "$@ still names $(PROJECT_ROOT)"; exit 1; fi
	sed -E -i 's/\\([A-Za-z_][A-Za-z0-9_]*)\$$func\$$[^ $$]*\$$([0-9]+)\.\$$result(\[([0-9]+)\])? /\1_\2_result_\4 /g' $@.paths
	NET_NAMES_NETLIST=$@.paths NET_NAMES_TOP=$(DESIGN_NAME) yosys -q -c scripts/net_names.tcl
	mv $@.paths $@

$(B)/1_link.stamp: $(B)/1_synth.v $(SDC_FILE) flow/link.tcl flow/load.tcl $(CONFIG) $(LIBRARIES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/1_synth.odb: $(B)/1_link.stamp
	$(call openroad,1_link,flow/link.tcl)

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
$(B)/3_1_global_place.stamp: $(B)/2_3_pdn.odb $(SDC_FILE) flow/global_place.tcl flow/load.tcl $(CONFIG) $(LIBRARIES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/3_1_global_place.odb: $(B)/3_1_global_place.stamp
	$(call openroad,3_1_global_place,flow/global_place.tcl)

$(B)/3_2_resize.stamp: $(B)/3_1_global_place.odb $(SDC_FILE) flow/resize.tcl $(wildcard flow/$(LEVEL)/unit_moves.tcl) \
  flow/load.tcl $(CONFIG) $(LIBRARIES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/3_2_resize.odb: $(B)/3_2_resize.stamp
	$(call openroad,3_2_resize,flow/resize.tcl)

$(B)/3_3_place.stamp: $(B)/3_2_resize.odb $(SDC_FILE) flow/detail_place.tcl flow/load.tcl $(CONFIG) $(LIBRARIES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/3_3_place.odb: $(B)/3_3_place.stamp
	$(call openroad,3_3_place,flow/detail_place.tcl)

# scan chains
# Until the stitching script exists the stage passes the placed design on, and make
# signoff stops on the marker that it leaves.
STITCH_SCRIPT = $(wildcard flow/scan_stitch.tcl)

$(B)/3_4_stitch.stamp: $(B)/3_3_place.odb $(SDC_FILE) flow/stitch.tcl $(STITCH_SCRIPT) $(wildcard flow/$(LEVEL)/scan.tcl) \
  flow/load.tcl $(CONFIG) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/3_4_stitch.odb: $(B)/3_4_stitch.stamp
	$(call openroad,3_4_stitch,flow/stitch.tcl)

# clock trees and post-tree repair
CLOCK_SCRIPTS = flow/$(LEVEL)/clock.tcl flow/macro_clocks.tcl $(wildcard flow/$(LEVEL)/clock_trunk*.tcl)

# A level with scan shift constraints of its own gets a hold repair in shift after the
# functional one, since only shift times its trees against each other.
SHIFT_SDC_FILE ?=

$(B)/4_1_cts.stamp: $(B)/3_4_stitch.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/cts.tcl flow/cts_shift.tcl $(CLOCK_SCRIPTS) \
  flow/report.tcl flow/fanout.tcl flow/load.tcl $(CONFIG) $(LIBRARIES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/4_1_cts.odb: $(B)/4_1_cts.stamp
	$(call openroad,4_1_cts,flow/cts.tcl)
ifneq ($(SHIFT_SDC_FILE),)
	$(call openroad,4_2_cts_shift,flow/cts_shift.tcl,SDC_FILE=$(SHIFT_SDC_FILE))
endif

# routing
$(B)/5_1_grt.stamp: $(B)/4_1_cts.odb $(SDC_FILE) flow/global_route.tcl flow/routing.tcl flow/report.tcl flow/fanout.tcl \
  flow/block_diodes.tcl \
  flow/load.tcl $(CONFIG) $(LIBRARIES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/5_1_grt.odb: $(B)/5_1_grt.stamp
	$(call openroad,5_1_grt,flow/global_route.tcl)

$(B)/5_2_route.stamp: $(B)/5_1_grt.odb flow/detail_route.tcl flow/routing.tcl flow/load.tcl $(CONFIG) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/5_2_route.odb: $(B)/5_2_route.stamp
	$(call openroad,5_2_route,flow/detail_route.tcl)

$(B)/5_3_fill.stamp: $(B)/5_2_route.odb flow/fill.tcl flow/parasitics.tcl flow/load.tcl $(CONFIG) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/5_3_fill.odb: $(B)/5_3_fill.stamp
	$(call openroad,5_3_fill,flow/fill.tcl)

# last timing fixes and the final database
# The ECO round reads extracted parasitics of the filled database and reroutes only what it changes.
$(B)/6_final.stamp: $(B)/5_3_fill.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/eco.tcl flow/extract.tcl flow/final.tcl \
  flow/opens.tcl flow/parasitics.tcl flow/routing.tcl flow/report.tcl flow/fanout.tcl flow/load.tcl $(CONFIG) $(LIBRARIES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

ifeq ($(SHIFT_SDC_FILE),)
$(B)/6_final.odb: $(B)/6_final.stamp
	$(call openroad,6_eco,flow/eco.tcl)
	$(call openroad,6_report,flow/final.tcl)
else
$(B)/6_final.odb: $(B)/6_final.stamp
	$(call openroad,6_eco,flow/eco.tcl,ECO_OUTPUT=6_1_eco)
	$(call openroad,6_eco_extract,flow/extract.tcl,EXTRACT_STAGE=6_1_eco)
	$(call openroad,6_eco_shift,flow/eco.tcl,SDC_FILE=$(SHIFT_SDC_FILE) ECO_INPUT=6_1_eco ECO_STAGE=6_eco_shift ECO_HOLD_ONLY=1)
	$(call openroad,6_opens_find,flow/opens.tcl,OPENS_STEP=find)
	$(call openroad,6_opens_route,flow/opens.tcl,OPENS_STEP=route)
	$(call openroad,6_opens_check,flow/opens.tcl,OPENS_STEP=check)
	$(final_hold)
	$(call routed_hold,hold_routed)
	$(call routed_hold,hold_routed_shift,SDC_FILE=$(SHIFT_SDC_FILE))
	$(call openroad,6_report,flow/final.tcl)
endif

# hold after the open nets
# Routing an open clock net again moves its latency, and an ECO's detailed route can open
# one again, which the extraction then leaves without parasitics. The first pass repairs
# func hold on the routed nets and shift hold on the new extraction. The second repairs
# each mode on a database whose open nets are routed, with a margin of 0.05 ns for the
# last reroute, since after the first pass the top still missed shift hold by 0.032 ns.
define final_hold
	$(call openroad,6_hold_extract,flow/extract.tcl,EXTRACT_STAGE=6_final)
	$(call openroad,6_hold,flow/eco.tcl,ECO_INPUT=6_final ECO_STAGE=6_hold ECO_HOLD_ONLY=1 ECO_OUTPUT=6_1_hold)
	$(call openroad,6_hold_shift_extract,flow/extract.tcl,EXTRACT_STAGE=6_1_hold)
	$(call openroad,6_hold_shift,flow/eco.tcl,SDC_FILE=$(SHIFT_SDC_FILE) ECO_INPUT=6_1_hold ECO_STAGE=6_hold_shift ECO_HOLD_ONLY=1)
	$(call openroad,6_hold_opens_find,flow/opens.tcl,OPENS_STEP=find)
	$(call openroad,6_hold_opens_route,flow/opens.tcl,OPENS_STEP=route)
	$(call openroad,6_hold_opens_check,flow/opens.tcl,OPENS_STEP=check)
endef

define routed_hold
	$(call openroad,6_$(1)_extract,flow/extract.tcl,EXTRACT_STAGE=6_final)
	$(call openroad,6_$(1),flow/eco.tcl,$(2) ECO_INPUT=6_final ECO_STAGE=6_$(1) ECO_HOLD_ONLY=1 ECO_HOLD_MARGIN=0.05)
	$(call openroad,6_$(1)_opens_find,flow/opens.tcl,OPENS_STEP=find)
	$(call openroad,6_$(1)_opens_route,flow/opens.tcl,OPENS_STEP=route)
	$(call openroad,6_$(1)_opens_check,flow/opens.tcl,OPENS_STEP=check)
endef

# layout stream
# KLayout streams the final DEF with the cells' and macros' own GDS, from the scripts of the flow.
KLAYOUT_TECH = $(B)/objects/klayout.lyt
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

$(B)/6_final.gds: $(B)/6_final.odb $(GDS_INPUTS)
	@echo "== $(LEVEL) 6_gds"
	@mkdir -p $(B)/objects $(B)/logs
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(B)/objects/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(KLAYOUT_TECH) --lef-files $(abspath $(B)/objects/klayout_tech.lef) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(BUILD_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(GDS_INPUTS)" -rd seal_file="" \
	  -rd out_file=$(BUILD_DIR)/6_final.part.gds -rd tech_file=$(abspath $(KLAYOUT_TECH)) \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/logs/6_gds.log; \
	echo "6_gds $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt
	@if grep -q "^\[ERROR\]" $(B)/logs/6_gds.log; then echo "stream errors in $(B)/logs/6_gds.log"; exit 1; fi
	mv $(B)/6_final.part.gds $@

# views for the level above
# Each corner's timing model is written by an OpenROAD run of its own, since a run
# with several corners gives every model the slow clock-to-output. The routed views
# serve the top's layout, the placed ones only its synthesis.
$(B)/views.stamp: $(B)/6_final.odb $(SDC_FILE) flow/views.tcl flow/parasitics.tcl flow/load.tcl $(CONFIG) $(TYP_LIB_FILES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/views/$(DESIGN_NAME).lef: $(B)/views.stamp
	$(call openroad,7_views_fast,flow/views.tcl,CORNERS=fast VIEWS_SOURCE=6_final)
	$(call openroad,7_views_typ,flow/views.tcl,CORNERS=typ VIEWS_SOURCE=6_final)
	$(call openroad,7_views_slow,flow/views.tcl,CORNERS=slow VIEWS_SOURCE=6_final)

$(B)/views_placed.stamp: $(B)/3_3_place.odb $(SDC_FILE) flow/views.tcl flow/parasitics.tcl flow/load.tcl $(CONFIG) \
  $(TYP_LIB_FILES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(B)/views/placed/$(DESIGN_NAME).lef: $(B)/views_placed.stamp
	$(call openroad,4_views_slow,flow/views.tcl,CORNERS=slow VIEWS_SOURCE=3_3_place)

# layout pictures for the documents
# The display controls and highlights need the GUI, which draws off screen here.
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(B)/3_3_place.odb PICTURE_FILE=doc/$(LEVEL)_placed.png \
	  PICTURE_UNITS=$(B)/2_1_floorplan.units \
	  openroad -gui -no_init -exit flow/picture.tcl 2>&1 | tee $(B)/logs/picture_placed.log
	@if [[ -f $(B)/6_final.odb ]]; then \
	  QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(B)/6_final.odb PICTURE_FILE=doc/$(LEVEL).png \
	    PICTURE_UNITS=$(B)/2_1_floorplan.units \
	    openroad -gui -no_init -exit flow/picture.tcl 2>&1 | tee $(B)/logs/picture_final.log; \
	fi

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
	openroad -no_init -threads $(RUN_THREADS) -exit $(SCRIPT)

FORCE:
