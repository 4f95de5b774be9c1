# Project checks beyond the sign-off command

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

CHECK_TARGETS = clock-tree clock-gating gate-enables clock-slew topmetal2 partition-floorplan four-state flat-timing \
	lockup-paths antennas
.PHONY: checks four-state-rtl $(CHECK_TARGETS)

CHECKS_STAGE ?= final
CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 3600
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLOW = slow_1p08V_125C
FAST = fast_1p32V_m40C

# libraries of each corner
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GRID_LIBERTY ?= build/puli_grid/views
CHECK_LIBS_SLOW = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(CHECK_SRAMS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(CHECK_SRAMS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CHECK_LIBS_FAST = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(CHECK_SRAMS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                  $(CHECK_SRAMS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# levels as signoff wrote them after routing, or as placed
# The placed levels carry parasitics estimated from placement and no clock
# tree yet, so their figures only show the method at work.
ifeq ($(CHECKS_STAGE),placed)
TOP_VIEWS ?= $(CHECKS_DIR)/placed/puli_csa
GRID_VIEWS ?= $(CHECKS_DIR)/placed/puli_grid
TOP_ODB ?= build/puli_csa/3_3_place.odb
GRID_ODB ?= build/puli_grid/3_3_place.odb
TOP_NETLIST ?= $(TOP_VIEWS)/layout/final.v
GRID_NETLIST ?= $(GRID_VIEWS)/layout/final.v
CLOCK_TREE_BUILT = 0
else
# The routed levels are read as the flow wrote their netlists, with the parasitics that
# sign-off extracted from their layouts. TOP_LAYOUT and TOP_SIGNOFF name another build
# of the top, such as its ECO, with the sign-off run that judged it.
TOP_LAYOUT ?= build/puli_csa
TOP_SIGNOFF ?= build/signoff/puli_csa
TOP_VIEWS ?= $(TOP_SIGNOFF)
GRID_VIEWS ?= build/signoff/puli_grid
TOP_ODB ?= $(TOP_LAYOUT)/6_final.odb
GRID_ODB ?= build/puli_grid/6_final.odb
TOP_NETLIST ?= $(TOP_LAYOUT)/6_final.v
GRID_NETLIST ?= build/puli_grid/6_final.v
CLOCK_TREE_BUILT = 1
endif
FLOORPLAN_BUILD ?= build
TOP_GDS ?= $(or $(TOP_LAYOUT),build/puli_csa)/6_final.gds
GRID_GDS ?= build/puli_grid/6_final.gds
CHECK_VIEWS = $(GRID_NETLIST) $(TOP_NETLIST)

# settings that the scripts read
$(CHECK_TARGETS) $(CHECK_VIEWS): export PROJECT_ROOT := $(CURDIR)
$(CHECK_TARGETS) $(CHECK_VIEWS): export PLATFORM_DIR := $(CHECK_PLATFORM)
$(CHECK_TARGETS) $(CHECK_VIEWS): export CHECK_OUT := $(abspath $(CHECKS_DIR))
$(CHECK_TARGETS) $(CHECK_VIEWS): export TOP_VIEWS := $(TOP_VIEWS)
$(CHECK_TARGETS) $(CHECK_VIEWS): export GRID_VIEWS := $(GRID_VIEWS)
$(CHECK_TARGETS) $(CHECK_VIEWS): export TOP_NETLIST := $(abspath $(TOP_NETLIST))
$(CHECK_TARGETS) $(CHECK_VIEWS): export GRID_NETLIST := $(abspath $(GRID_NETLIST))
$(CHECK_TARGETS) $(CHECK_VIEWS): export CLOCK_TREE_BUILT := $(CLOCK_TREE_BUILT)
$(CHECK_TARGETS) $(CHECK_VIEWS): export LIBS_$(SLOW) := $(CHECK_LIBS_SLOW)
$(CHECK_TARGETS) $(CHECK_VIEWS): export LIBS_$(FAST) := $(CHECK_LIBS_FAST)
$(CHECK_TARGETS) $(CHECK_VIEWS): export GRID_LIB_$(SLOW) := $(abspath $(GRID_LIBERTY))/puli_grid_slow.lib
$(CHECK_TARGETS) $(CHECK_VIEWS): export GRID_LIB_$(FAST) := $(abspath $(GRID_LIBERTY))/puli_grid_fast.lib

# write the placed views
ifeq ($(CHECKS_STAGE),placed)
$(GRID_NETLIST): $(GRID_ODB)
	VIEWS_LEVEL=puli_grid VIEWS_DATABASE=$< VIEWS_OUT=$(GRID_VIEWS) VIEWS_CORNERS="$(SLOW) $(FAST)" \
	  timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit scripts/level_views.tcl

$(TOP_NETLIST): $(TOP_ODB) $(GRID_LIBERTY)/puli_grid_slow.lib $(GRID_LIBERTY)/puli_grid_fast.lib
	VIEWS_LEVEL=puli_csa VIEWS_DATABASE=$< VIEWS_OUT=$(TOP_VIEWS) VIEWS_CORNERS="$(SLOW) $(FAST)" \
	  timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit scripts/level_views.tcl
endif

# Run a timing script once for each session (scope:mode:corner), then fail
# when any session failed, could not run or timed out.
define sessions
	@mkdir -p $(CHECKS_DIR)
	@{ failed=0; \
	for session in $(2); do \
	  IFS=: read -r scope mode corner <<< "$$session"; \
	  echo "== $@: $$scope in $$mode at $$corner"; \
	  CHECK_SCOPE=$$scope CHECK_MODE=$$mode CHECK_CORNER=$$corner $(3) \
	    timeout $(CHECK_TIMEOUT) sta -no_splash -exit $(1) || { \
	    status=$$?; failed=1; \
	    echo "== $@: $$scope in $$mode at $$corner failed with status $$status$$( [ $$status -eq 124 ] && echo ', timed out')"; }; \
	done; \
	[ $$failed -eq 0 ]; } 2>&1 | tee $(CHECKS_DIR)/$@.log
endef

# clock insertion and skew at the slow corner
clock-tree: $(CHECK_VIEWS)
	$(call sessions,scripts/check_clock_tree.tcl,grid:func:$(SLOW) top:func:$(SLOW) flat:func:$(SLOW))

# clk_core flops behind a regional gate
clock-gating: $(CHECK_VIEWS)
	$(call sessions,scripts/check_clock_gating.tcl,flat:func:$(SLOW),CHECK_PARASITICS=none)

# regional gate enables in one cycle, with no exception in any mode
gate-enables: $(CHECK_VIEWS)
	$(call sessions,scripts/check_gate_enables.tcl,flat:func:$(SLOW) flat:func:$(FAST) flat:shift:$(SLOW))

# lockup latch paths, whose hold the functional constraints cut
lockup-paths: $(CHECK_VIEWS)
	$(call sessions,scripts/check_lockup_paths.tcl,top:func:$(SLOW),CHECK_PARASITICS=none)

# clock-path slew wherever a level's constraints limit it
clock-slew: $(CHECK_VIEWS)
	$(call sessions,scripts/check_clock_slew.tcl,$(foreach scope,grid flat,$(foreach mode,func shift,$(foreach corner,$(SLOW) $(FAST),$(scope):$(mode):$(corner)))))

# flat timing of both modes at both corners
flat-timing: $(CHECK_VIEWS)
	$(call sessions,scripts/check_flat_timing.tcl,$(foreach mode,func shift,$(foreach corner,$(SLOW) $(FAST),flat:$(mode):$(corner))))

# TopMetal2 spacing beside wide lines
# The partition carries no TopMetal2, while the top's straps cover the die.
topmetal2:
	@mkdir -p $(CHECKS_DIR)
	@{ failed=0; \
	for level in "$(GRID_GDS) 0" "$(TOP_GDS) 1"; do \
	  read -r gds shapes <<< "$$level"; \
	  echo "== $@: $$gds"; \
	  timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) scripts/check_topmetal2.py $$gds --min-shapes $$shapes || failed=1; \
	done; \
	[ $$failed -eq 0 ]; } 2>&1 | tee $(CHECKS_DIR)/$@.log

# antenna ratios by a stricter copy of the kit's deck
# The copy counts a diffusion, driver or diode, only from the metal that joins it to the
# gate, and reads the metal and gates inside the SRAMs and the partition, which the
# sign-off's check does not. Under this reading a ratio up to 220 may stand against the
# limit of 200, and every ratio over 200 is listed. The sed edits are confirmed in the
# copy, since a changed deck would otherwise run unedited.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR = $(CHECKS_DIR)/antennas
ANTENNA_THREADS ?= 4

antennas:
	@mkdir -p $(ANTENNA_DIR)
	@{ failed=0; \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc; \
	if ! grep -q '"d" => diode, var =>' $(ANTENNA_DIR)/strict.drc || ! grep -q 'area(d) > 0.16 ? 0 : area' $(ANTENNA_DIR)/strict.drc \
	  || grep -q 'area(d) > 0.16 ? 1 : 0' $(ANTENNA_DIR)/strict.drc; then \
	  echo "FAIL the kit's antenna deck no longer takes the edits"; failed=1; \
	fi; \
	for level in "puli_grid $(GRID_GDS)" "puli_csa $(TOP_GDS)"; do \
	  read -r name gds <<< "$$level"; \
	  [ $$failed -eq 0 ] || break; \
	  echo "== $@: $$name in $$gds"; \
	  [ -f $$gds ] || { echo "FAIL no layout at $$gds"; failed=1; continue; }; \
	  rm -f $(ANTENNA_DIR)/$$name.lyrdb; \
	  start=$$(date +%s); \
	  timeout $(CHECK_TIMEOUT) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$$gds -rd topcell=$$name \
	    -rd report=$(abspath $(ANTENNA_DIR))/$$name.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$$name.log 2>&1 \
	    || { echo "FAIL the deck stopped with status $$? (log in $(ANTENNA_DIR)/$$name.log)"; failed=1; continue; }; \
	  echo "deck ran in $$(( $$(date +%s) - start )) s"; \
	  $(CHECK_PYTHON) scripts/check_antennas.py $(ANTENNA_DIR)/$$name.lyrdb || failed=1; \
	done; \
	[ $$failed -eq 0 ]; } 2>&1 | tee $(CHECKS_DIR)/$@.log

# partition outline, utilization and channels, by the floorplan check of each level
# The top's units are held to their areas on the placed database, whichever stage the
# other items read, and the encoder and fire net lengths come from both.
TOP_PLACED ?= $(FLOORPLAN_BUILD)/puli_csa/3_3_place.odb
TOP_UNITS ?= $(FLOORPLAN_BUILD)/puli_csa/2_1_floorplan.units
TOP_BOXES ?= $(FLOORPLAN_BUILD)/puli_csa/2_1_floorplan.boxes

partition-floorplan:
	@mkdir -p $(CHECKS_DIR)
	@{ failed=0; \
	for level in "puli_grid $(GRID_ODB)" "puli_csa $(TOP_ODB)"; do \
	  read -r name database <<< "$$level"; \
	  echo "== $@: $$name in $$database"; \
	  [ -f $$database ] || { echo "FAIL no database at $$database"; failed=1; continue; }; \
	  CHECK_PLACED=$(abspath $(TOP_PLACED)) CHECK_UNITS=$(abspath $(TOP_UNITS)) CHECK_BOXES=$(abspath $(TOP_BOXES)) \
	  timeout $(CHECK_TIMEOUT) $(MAKE) --no-print-directory -f flow/stages.mk LEVEL=$$name check \
	    B=$(FLOORPLAN_BUILD)/$$name CHECK_DATABASE=$$database \
	    || failed=1; \
	done; \
	[ $$failed -eq 0 ]; } 2>&1 | tee $(CHECKS_DIR)/$@.log

# four-state simulation on RTL and on both levels' netlists
# Write-out names each tie cell after its net, which Icarus refuses, so the
# netlists are simulated from copies with the tie cells renamed.
CHECK_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(CHECK_SRAMS)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(CHECK_SRAMS)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(CHECK_SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_DESIGN ?= design.json
CHECK_RTL = $(shell jq -r '.files[]' $(CHECK_DESIGN))
CHECK_INCLUDE = $(shell jq -r '.inc[0]' $(CHECK_DESIGN))
FOUR_STATE = $(CHECKS_DIR)/four_state

# Simulate each named design (rtl, netlist), the netlists with their own names for the gate cells
define four_state
	@mkdir -p $(FOUR_STATE)
	@{ failed=0; \
	for design in $(1); do \
	  if [ $$design = rtl ]; then \
	    sources="-I $(CHECK_INCLUDE) $(CHECK_RTL)"; \
	    defines=""; \
	  else \
	    for level in puli_grid:$(GRID_NETLIST) puli_csa:$(TOP_NETLIST); do \
	      sed -E 's/^( *sg13g2_tie(hi|lo) +)(\\[^ ]+|[^ ]+)( +\()/\1\3_cell\4/' $${level#*:} \
	        > $(FOUR_STATE)/$${level%%:*}.v || failed=1; \
	    done; \
	    sources="$(FOUR_STATE)/puli_grid.v $(FOUR_STATE)/puli_csa.v"; \
	    defines="-DNETLIST"; \
	  fi; \
	  echo "== $@: $$design"; \
	  rm -f $(FOUR_STATE)/$$design.vvp; \
	  iverilog -g2012 -DFUNCTIONAL $$defines -o $(FOUR_STATE)/$$design.vvp -s four_state_tb $(CHECK_MODELS) $$sources \
	    scripts/four_state_tb.v 2>&1 | { grep -v 'sorry: ifnone' || true; }; \
	  [ -f $(FOUR_STATE)/$$design.vvp ] && timeout $(CHECK_TIMEOUT) vvp -n $(FOUR_STATE)/$$design.vvp || failed=1; \
	  rm -f $(FOUR_STATE)/$$design.vvp; \
	done; \
	[ $$failed -eq 0 ]; } 2>&1 | tee $(CHECKS_DIR)/$@.log
endef

four-state: $(CHECK_VIEWS)
	$(call four_state,rtl netlist)

# the RTL alone, which needs no layout
four-state-rtl:
	$(call four_state,rtl)

# regional gates closing on an idle block and opening on demand, on the RTL
# The testbench probes the enable flops, because no port shows an enable held open.
# Set GATES_RTL to simulate another copy of the sources.
GATES_RTL ?= $(CHECK_RTL)
GATES_TIMEOUT ?= 300
GATES = $(CHECKS_DIR)/gates

.PHONY: gates-rtl
gates-rtl:
	@mkdir -p $(GATES)
	@{ failed=0; \
	echo "== $@: $(words $(GATES_RTL)) RTL files"; \
	rm -f $(GATES)/gates.vvp; \
	iverilog -g2012 -DFUNCTIONAL -o $(GATES)/gates.vvp -s gates_tb -I rtl $(CHECK_MODELS) $(GATES_RTL) \
	  scripts/gates_tb.v 2>&1 | { grep -v 'sorry: ifnone' || true; }; \
	if [ -f $(GATES)/gates.vvp ]; then \
	  timeout $(GATES_TIMEOUT) vvp -n $(GATES)/gates.vvp | tee $(GATES)/simulation.log; \
	  status=$$?; \
	  [ $$status -eq 124 ] && echo "== $@: timed out after $(GATES_TIMEOUT) s"; \
	  [ $$status -eq 0 ] && grep -q '^GATES PASS' $(GATES)/simulation.log || failed=1; \
	  ! grep -q '^ERROR' $(GATES)/simulation.log || { echo "== $@: an RTL assertion failed"; failed=1; }; \
	else \
	  echo "== $@: compilation failed"; failed=1; \
	fi; \
	rm -f $(GATES)/gates.vvp; \
	[ $$failed -eq 0 ]; } 2>&1 | tee $(CHECKS_DIR)/$@.log

# all checks, each run even when an earlier one fails
checks:
	@mkdir -p $(CHECKS_DIR)
	@{ passed=0; failed=""; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then \
	    passed=$$(( passed + 1 )); \
	  else \
	    failed="$$failed $$target"; \
	  fi; \
	done; \
	echo "== checks: $$passed passed, failed:$${failed:- none}"; \
	[ -z "$$failed" ]; } 2>&1 | tee $(CHECKS_DIR)/checks.log
