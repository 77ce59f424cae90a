# ============================================================================
# config.mk : ORFS synthesis settings of the lane partition
# ============================================================================

REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = lane
export DESIGN_NICKNAME    = lane

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(addprefix $(REPO_ROOT)/,$(shell python3 -c \
                              'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                              $(REPO_ROOT)/designs/lane.json))
export SDC_FILE          ?= $(REPO_ROOT)/constraints/lane_func.sdc

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
# LVT first, so flops and clock buffers are LVT. SLVT is allowed for the
# critical gates only and must stay under a quarter of the cells.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC maps core logic to 680 ps, the logic left of the 888.8 ps period once
# uncertainty, SDFH setup and clock-to-output and 5% OCV are taken off. The
# netlist has plain flops, and the scan flops that replace them cost this.
export ABC_CLOCK_PERIOD_IN_PS = 680
