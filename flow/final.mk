# ---------------------------------------------------------------------------
# final.mk  Final revision, atomic-min mode added by patch
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT  = final
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/build/final/rtl/*.v))
