# Grid partition settings

PROJECT_ROOT := $(or $(PROJECT_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))

export DESIGN_NAME = puli_grid
export PLATFORM = ihp-sg13g2

# threads of every OpenROAD stage, on which the routed result depends
LEVEL_THREADS = 6

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/puli_grid.json))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/puli_grid_func.sdc

# libraries
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# synthesis
# Map against the slow corner, where the partition is timed.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 1

# floorplan
# Banks by instance name: north-west, north-east, south-west, south-east. Gate A forms the
# north strip and gate B the south strip, each with its even bank west.
export BANK_PATTERNS = *sram_a_even* *sram_a_odd* *sram_b_even* *sram_b_odd*
export CORE_UTILIZATION = 56
export PIN_CORRIDOR = 90
export MACRO_HALO = 20
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export PIN_LAYERS = Metal2 Metal4

# power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/puli_grid/pdn.tcl

# placement
export PLACE_DENSITY = 0.60

# clock tree
# Leaves of six sinks leave room for a bank's two clock pins under the fanout limit of eight.
export CTS_CLUSTER_SIZE = 6
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# timing repair
# Hold is repaired with 0.1 ns to spare before routing, which routing takes back at the
# SRAM inputs, so that the ECO seldom adds weak delay cells on long nets there. Slew is
# repaired to half its limit and capacitance to 70% of its limit, because the estimates
# fall short of extraction on long nets to SRAM pins.
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.02
export SLEW_MARGIN = 50
export CAP_MARGIN = 30

# routing
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
