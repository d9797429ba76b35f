# ---------------------------------------------------------------------------
# config.mk  Flow settings shared by both revisions
# ---------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(FLOW_DIR)/..)
PLATFORM_KIT = $(FLOW_HOME)/platforms/asap7

export PLATFORM         = asap7
export DESIGN_NAME      = pau
export DESIGN_NICKNAME  = pau
export SDC_FILE         = $(PROJECT)/constraints/pau_func.sdc
export PAU_SDC          = $(SDC_FILE)
export PAU_FLOW         = $(FLOW_DIR)

# The stage reports time every path through the clock gates, which took
# about eight minutes after the tree. The stages' own lines and the checks of
# this project report what is needed.
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

# LVT gives the flip-flops, clock buffers and ties. RVT holds the clock gate
# that the RTL instantiates and the port driver of the SDC.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_KIT)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_KIT)/lib/NLDM/fakeram_256x64.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS  = 1111
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =

# Clock gates are inferred ahead of flip-flop mapping (synth.tcl). A group of
# fewer flip-flops keeps its enable multiplexers, which are smaller than a
# gate and its tree branch.
export SYNTH_SCRIPT            = $(FLOW_DIR)/synth.tcl
export PAU_GATE_MIN_FLOPS      = 2

# The reset synchronizers stay whole, so that the test-mode gate at their
# outputs drives the reset net and the flow buffers that net. Flattened, the
# gate was merged into every unit's reset logic and the inverted test_mode
# fanned out from one inverter.
export SYNTH_KEEP_MODULES      = pau_reset_sync

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline from the trial netlist: 51.5 % of the core holds the scan-inserted
# base cells and the 16 SRAMs. Never change it once frozen.
export DIE_AREA            = 0 0 268.974 148.230
export CORE_AREA           = 2.160 2.160 266.814 146.070
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/hooks/post_floorplan.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# At 0.62 the placer packed the crossbar's select logic into the west half of
# the frozen outline's band (41 to 52 % cell cover, 16 to 17 pins a square
# micron) and detailed routing stalled near 20,000 markers on M2 to M4. At
# 0.55 the same regions held 37 and 46 %, near the first outline's, which
# routed clean, and global route still met the setup margin.
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/hooks/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# The first routed layouts read 76 ps (base) and 41 ps (final) of setup below
# their global route. Most of it was one detoured net of 45 loads, which the
# crossbar's register copies removed, so repair after the tree and at global
# route aims 30 ps above zero rather than the whole shortfall. The ECO on the
# routed database repairs what is left.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 30

# Under that margin about 700 endpoints read short at global route, most of
# them port paths whose outside delay leaves nothing to gain, and repair over
# all of them stalled for more than ten minutes without moving the worst
# slack. Repair works on the worst tenth of them.
export TNS_END_PERCENT        = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Layer capacities of global route, and the stage's own steps ahead of its
# repair (reasons in the hooks).
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/hooks/grt_stage.tcl

# The stage's repair counts a pin over the capacitance limit from 20 % under
# it (the slew margin follows below), and a flip-flop more than 70 um from
# its clock driver gets a buffer of its own (hooks/grt_stage.tcl). On the
# placed revisions that
# distance picks the three clock pins that read 60 to 86 ps of slew at the
# slow corner on the routed layouts (the base's reset synchronizer, 94 um;
# the final revision's bank_parent[240], 74 um, and winner_credit[15],
# 96 um), and none of the next ones, at 66 um and less, that read under
# 60 ps there.
export PAU_GRT_CAP_MARGIN    = 20
export PAU_GRT_CLOCK_SINK_UM = 70

# A fanout limit for the stage's repair, a larger slew margin and the
# distance over which an output buffer is moved to its pin
# (hooks/grt_stage.tcl), the same for both revisions:
#   - fanout 32: on the base revision's second route, made without a limit,
#     three of the four nets with pins over the 320 ps slew limit at SS had
#     54 to 59 loads and read more than twice their global route estimate on
#     the extracted wires, which no slew margin reaches (runs/closure.rst,
#     section 16);
#   - slew margin 45 %: with the 30 % margin above, that route had 33 pins
#     over the slew limit at SS; with 45 % and the fanout limit, the base's
#     third route had none (run route3-base-741fa9f, section 17);
#   - output buffers beyond 20 um: out_valid[0]'s buffer stood 84 um from
#     its pin on both second routes, and the fast Liberty view read its
#     clock-to-output arc 5.6 ps (base) and 5.2 ps (final) early, against the
#     view check's 5 ps; the base's third route moved it and passed.
# The final revision's stage with these values read setup +30.3 ps on its
# own wire estimate with no overflow, against +30.2 ps with the shared
# values of its second route (run grt-final-trial).
export PAU_GRT_SLEW_MARGIN      = 45
export PAU_GRT_MAX_FANOUT       = 32
export PAU_GRT_OUTPUT_BUFFER_UM = 20

# Sign-off's slew misses were on long nets drawn on the resistive lower
# layers (M2 and M3 have two to four times the resistance of M6 and M7 per
# micron in the platform's figures). Global route weighs resistance when it
# assigns layers.
export ENABLE_RESISTANCE_AWARE = 1

# Buffers from repair after global routing come without supply connections.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/hooks/pre_detail_route.tcl

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

# Timing ECO with extracted parasitics, ahead of the final database and GDS
# (hooks/pre_final_report.tcl). PAU_ECO selects it:
#   vt      threshold-voltage twins only, every cell and wire kept
#           (eco_vt.tcl; runs/closure.rst, section 10), the default and the
#           one that both recorded layouts were finished with;
#   0       none.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/hooks/pre_final_report.tcl
export PAU_ECO              ?= vt

# The finish stage erases the other stages' variables, so the ECO takes its
# margin, cell list and fill cells under names of its own.
export PAU_HOLD_MARGIN       = $(HOLD_SLACK_MARGIN)
export PAU_DONT_USE          = $(DONT_USE_CELLS)
export PAU_FILL_CELLS        = $(FILL_CELLS)

# Threshold-voltage ECO (PAU_ECO=vt, flow/eco_vt.tcl): targets in ps on the
# extracted wires. The setup and hold targets leave a few ps over sign-off's
# zero, since this stage's view and sign-off's differed by up to 2 ps on the
# same layout (runs/closure.rst, section 9). The clock slew limit is the
# specification's 60 ps at TT, taken here at the slow corner, which is
# stricter.
export PAU_VT_SETUP_TARGET   ?= 5
export PAU_VT_HOLD_TARGET    ?= 3
export PAU_VT_CLOCK_SLEW_LIMIT ?= 60

# Register spread of clk in the threshold-voltage ECO (PAU_VT_SKEW=1,
# flow/eco_skew.tcl): clock cells of the latest and the earliest flip-flops
# take another twin while the spread at the slow corner is above the target,
# in ps. The design plan aims at about 50 ps and make check-skew fails over
# 50. The hold step after it may make a capture register's clock cells
# faster, which it keeps only while the spread stays within the limit; the
# target leaves that step room. On since both revisions were recorded with it
# (runs/closure.rst, section 16).
export PAU_VT_SKEW           ?= 1
export PAU_VT_SKEW_TARGET    ?= 45
export PAU_VT_SKEW_LIMIT     ?= 48
