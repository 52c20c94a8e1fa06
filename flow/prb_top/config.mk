export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CHANNEL_DIR ?= $(PROJECT_DIR)/build/prb_channel

export PLATFORM = asap7
export DESIGN_NAME = prb_top
export DESIGN_NICKNAME = prb_top

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/designs/prb_top.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/prb_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# hardened partition
export ADDITIONAL_LEFS = $(CHANNEL_DIR)/prb_channel.lef
export ADDITIONAL_LIBS = $(CHANNEL_DIR)/prb_channel_slow.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS ?= 976.5625

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHANNEL_DIR)/prb_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHANNEL_DIR)/prb_channel_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CHANNEL_DIR)/prb_channel_typical.lib

# floorplan and placement
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_LIMIT = 500
export SCAN_PORT_OFFSET = 96
