# Top level settings for the fire control ECO

# The ECO's copy of the RTL is synthesized with the top's own settings, and nothing
# else of the top is rebuilt.
PROJECT_ROOT := $(or $(PROJECT_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
ECO_SOURCE = $(PROJECT_ROOT)/build/puli_csa_eco/source
GRID_FILES := $(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/puli_grid.json)
export VERILOG_FILES = $(addprefix $(ECO_SOURCE)/,$(filter-out $(GRID_FILES),$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json)))

include $(PROJECT_ROOT)/flow/puli_csa/config.mk

export VERILOG_INCLUDE_DIRS = $(ECO_SOURCE)/rtl
