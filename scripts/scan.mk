# Scan shift simulation

# Simulate the stitched placed databases, or the routed ones with SCAN_STAGE=6_final.
SCAN_STAGE ?= 3_4_stitch
SCAN_WORK ?= build/scan
SCAN_GRID = build/puli_grid
# The routed top is TOP_LAYOUT, the ECO's build in a release that has one, whose stage
# writes its own chain report.
TOP_LAYOUT ?= build/puli_csa
SCAN_TOP = $(if $(filter 6_final,$(SCAN_STAGE)),$(TOP_LAYOUT),build/puli_csa)

.PHONY: scan-sim scan-sim-grid scan-sim-csa

scan-sim: scan-sim-grid scan-sim-csa

scan-sim-grid:
	tclsh scripts/scan_shift_sim.tcl -level puli_grid \
	  -netlist $(SCAN_GRID)/$(SCAN_STAGE).odb -chains $(SCAN_GRID)/reports/3_4_scan_chains.rpt \
	  -work $(SCAN_WORK)/puli_grid

# The partitions enter with their own netlist, so all twelve chains shift.
scan-sim-csa:
	tclsh scripts/scan_shift_sim.tcl -level puli_csa \
	  -netlist $(SCAN_TOP)/$(SCAN_STAGE).odb -chains $(SCAN_TOP)/reports/3_4_scan_chains.rpt \
	  -partition $(SCAN_GRID)/$(SCAN_STAGE).odb -partition_chains $(SCAN_GRID)/reports/3_4_scan_chains.rpt \
	  -work $(SCAN_WORK)/puli_csa
