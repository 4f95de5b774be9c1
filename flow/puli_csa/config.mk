# Top level settings

PROJECT_ROOT := $(or $(PROJECT_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))

export DESIGN_NAME = puli_csa
export PLATFORM = ihp-sg13g2

# threads of every OpenROAD stage, on which the routed result depends
LEVEL_THREADS = 8

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
GRID ?= $(PROJECT_ROOT)/build/puli_grid/views/puli_grid
GRID_PORTS ?= $(PROJECT_ROOT)/build/puli_grid/views/placed/puli_grid

# sources
# The partition enters as a macro, so its own sources stay out.
GRID_FILES := $(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/puli_grid.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out $(GRID_FILES),$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/puli_csa_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/puli_csa_shift.sdc

# libraries
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(GRID).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PROJECT_ROOT)/build/puli_grid/6_final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(GRID)_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(GRID)_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(GRID)_typ.lib

# synthesis
# Map against the slow corner, where the block is timed. The partition is a black box
# here, so the placed partition's model serves.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(GRID_PORTS)_slow.lib
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 1

# floorplan
# Record FIFO banks by instance name, west to east.
export FIFO_PATTERNS = *u_sram_low* *u_sram_high*
export PARTITION_PATTERN = u_grid*
export CHANNEL = 20
export MARGIN = 20
export STRIP_BAND = 15
export CORE_UTILIZATION = 56
# The strip's cells, the flush marks among them, fill 59% of its rows, so that the die
# stays within its area goal of 7,850,000 um2 (at 56% the strip would take three rows more).
export STRIP_UTILIZATION = 59
# The floorplan gives each unit of the strip an area, which orders the pins. A partition's
# output area stands at the foot of the strip over its pin corridor.
export OUTPUT_AREA_HEIGHT = 40
# The encoder synchronisers and fire output flops take at least this width at the west end.
export PIN_AREA_WIDTH = 40
export AREA_GAP = 20
export MACRO_HALO = 20
export ROW_HALO = 10
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYERS = Metal2 Metal4
export PIN_LAYERS_HORIZONTAL = Metal3
export PINS_WEST = rec_* fire_* clk_acq rst_acq_n
export PINS_NORTH = clk_scan rst_core_n test_mode scan_*
export PINS_DRAIN = drain_*
export PINS_AHB = ahb_* clk_fab rst_fab_n
export PINS_SOUTH = enc_*

# power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/puli_csa/pdn.tcl

# placement
# Under the west FIFO bank the record inputs fill the 75 um of rows, so the legalizer may
# move a repair or hold buffer there up to 2,000 sites away.
export PLACE_DENSITY = 0.50
export PLACE_MAX_DISPLACEMENT = 2000 100
export PARTITION_OUTPUT_BUFFER = sg13g2_buf_8
# The encoder synchronisers and fire output flops are moved into their area at the west
# end after global placement.
export UNIT_MOVES = pins

# clock tree
# Leaves of six sinks leave room for a FIFO bank's clock pin under the fanout limit of eight.
export CTS_CLUSTER_SIZE = 6
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 300
export CLOCK_WIRE_LAYERS = Metal4 Metal5
# The clk_acq and clk_fab trees aim this much later in shift than the estimate after the
# tree asks. With none, the routed top of 4839c6c reached their registers 0.9 ns before
# clk_core's, and the shift round of the ECO then put hold buffers on a functional path.
export SHIFT_TREE_ALLOWANCE = 0.8

# timing repair
# Hold is repaired with 0.1 ns to spare before routing, which routing takes back at the
# SRAM inputs, so that the ECO seldom adds weak delay cells on long nets there. Slew and
# capacitance are repaired to 70% of their limits, because the estimates fall short of
# extraction on long nets to SRAM pins.
export SETUP_MARGIN = 0.05
# Setup repair strung thirteen rebuffers in a row on a side path in u_regs, which cost a
# path from a partition output 1.5 ns. Chains of four or more are taken out after it.
export REBUFFER_CHAIN_LENGTH = 4
export HOLD_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.02
# The ECO's own reroute took 0.18 ns back from its estimate on the top's long nets.
export ECO_SETUP_MARGIN = 0.2
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# Nets from the dispatch reach partitions up to 2.5 mm away. Repeaters every 1,000 um
# keep them fast where a detour at routing lengthens them beyond the placed estimate.
# The weakest buffer is left out, since on such a span it gave 0.7 ns stages and an
# SRAM input 0.85 ns of slew.
export MAX_WIRE_LENGTH = 1000
export DONT_USE_CELLS = sg13g2_buf_1

# routing
# Every westbound net of the strip shares the band under the FIFO banks, where only
# Metal3 and Metal5 run east to west. With Metal3 at 0.35 and Metal5 at 0.1, the global
# router took nets near partition 0 round detours of up to 4 mm there, the repairs
# buffered those detours, and the clock nets lost their rule in the rerouted band.
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.05
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
