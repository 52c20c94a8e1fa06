export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = prb_channel
export DESIGN_NICKNAME = prb_channel

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/designs/prb_channel.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/prb_channel.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS ?= 976.5625

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan and placement
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# scan
export SCAN_CHAINS = 12
export SCAN_CHAIN_LIMIT = 500
export SCAN_PORT_OFFSET = 0
