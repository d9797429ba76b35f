# ---------------------------------------------------------------------------
# base.mk  Base revision, compare-and-set only
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT  = base
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.v))
