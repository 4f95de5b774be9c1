# Top level settings

PROJECT_ROOT := $(or $(PROJECT_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))

export DESIGN_NAME = puli_csa
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
GRID = $(PROJECT_ROOT)/build/puli_grid/views/puli_grid

# sources
# The partition enters as a macro, so its own sources stay out.
GRID_FILES := $(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/puli_grid.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out $(GRID_FILES),$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/puli_csa_func.sdc

# libraries
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(GRID).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(GRID)_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(GRID)_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(GRID)_typ.lib

# synthesis
# Map against the slow corner, where the block is timed.
export LIB_FILES = $(SLOW_LIB_FILES)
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
export MACRO_HALO = 20
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYERS = Metal2 Metal4
export PIN_LAYERS_HORIZONTAL = Metal3
export PINS_WEST = rec_* fire_* clk_acq rst_acq_n
export PINS_NORTH = drain_* ahb_* clk_fab clk_scan rst_core_n rst_fab_n test_mode scan_*
export PINS_SOUTH = enc_*

# power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/puli_csa/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
