# ---------------------------------------------------------------------------
# base.mk  Base revision, compare-and-set only
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT  = base
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.v))

# Global route stage. The base revision's third route (runs/closure.rst,
# section 17) was made with these settings, against the 33 slew pins of its
# second route: three of their four nets had 54 to 59 loads and read more
# than twice their global route estimate on the extracted wires, which no
# slew margin reaches, so the stage splits every net of more than 32 loads;
# the larger margin buffers the other long nets before their wires are
# drawn; and the output buffers move beside their pins, for the fast
# Liberty view's out_valid[0] arc. The stage ended at +30.1 ps of setup on
# its own wire estimate, against +31.4 ps with the shared settings, and the
# routed layout has no pin over the slew limit (run route3-base-741fa9f). The
# final revision keeps the shared settings (config.mk), with which its
# recorded route was made.
export PAU_GRT_SLEW_MARGIN      = 45
export PAU_GRT_MAX_FANOUT       = 32
export PAU_GRT_OUTPUT_BUFFER_UM = 20
