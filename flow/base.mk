# ---------------------------------------------------------------------------
# base.mk  Base revision, compare-and-set only
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT  = base
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.v))

# Global route stage. The base revision keeps the shared settings
# (config.mk), with which its recorded route was made. A trial of the stage
# with PAU_GRT_SLEW_MARGIN=45 PAU_GRT_MAX_FANOUT=32
# PAU_GRT_OUTPUT_BUFFER_UM=20, against the slew misses of that route, left
# setup 7 ps short at the stage's end, against +31 ps with the shared
# settings, and was not routed (runs/closure.rst, section 16).
