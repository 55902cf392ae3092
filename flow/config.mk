# ORFS synthesis settings for wcu

export PLATFORM    = asap7
export DESIGN_NAME = wcu

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/wcu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# Mapping
# The platform defaults to the fast corner, so synthesis would map for the wrong delays.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# The stock full-adder map and yosys's own abc pass both gave slower logic at 800 MHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
