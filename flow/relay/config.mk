# ============================================================================
# config.mk : ORFS synthesis settings of the top level
# ============================================================================

REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = relay
export DESIGN_NICKNAME    = relay

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(addprefix $(REPO_ROOT)/,$(shell python3 -c \
                              'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                              $(REPO_ROOT)/design.json))
export SDC_FILE          ?= $(REPO_ROOT)/constraints/relay_func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The lane enters as a black box from its placed abstract and slow view.
# Its RTL stays in the file list and is left out because the Liberty
# names the module.
LANE_VIEWS ?= $(REPO_ROOT)/build/lane/views

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE_VIEWS)/lane.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_VIEWS)/lane_ss.lib

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Core logic budget with the scan flops' setup and clock-to-output, as for
# the lane
export ABC_CLOCK_PERIOD_IN_PS = 680
