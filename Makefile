# ---------------------------------------------------------------------------
# Makefile  Implementation flow and checks of the PAU block
#
#   make synth | floorplan | place | cts | grt | route | finish   flow stage, REV=base|final
#   make place-global       floorplan and global placement only
#   make final-rtl          final revision RTL: rtl/ patched by eco/pau_final.patch
#   make ci-flow            base revision to global placement, flow checks, early sign-off
#   make check-flow         constraints, SRAMs and supplies of a database (ODB=...)
#   make early              early sign-off of a database (ODB=...)
#   make check-floorplan    placed design and settings against the floorplan and scan plan
#   make check-utilization  starting utilization of the scan-inserted netlist
#   make outline            core and die size from the base trial netlist
#   make unit-sizes         cells, area, flip-flops and clock gates by unit, REV=base|final
#   make pin-table          pin position table of the design plan, from the base layout
#   make check-slvt         SLVT share of the placed cells
#   make check-scan         scan shift through every chain of a database (ODB=...)
#   make check-reset        four-state reset simulation of both revisions
#   make check-pins         pin positions of base against final (BASE_ODB=, FINAL_ODB=)
#   make count-hold         hold buffers ahead of the SRAM inputs (ODB=...)
#   make check-gating       flip-flops behind clock gates and ungated enables (ODB=...)
#   make check-skew         clock arrival and skew by group, mode and corner (ODB=..., SPEF=...)
#   make port-slack         worst setup and hold slack of each port group by mode and corner (ODB=..., SPEF=...)
#   make layout-image       PNG of a database (ODB=..., PNG=...)
#   make grt-slack          setup and hold of a global route database on its own estimate (ODB=..., SDC=...)
#   make eco-summary        the finish stage's ECO: slack before and after, cell changes by kind, REV=base|final
#   make views              hand-off views: GDS, LEF, DEF, Liberty by corner, netlist, SPEF, SDC
#   make views-write        the same views of the finished layout as it stands, no stage rebuilt
#   make check-views        read-back checks of the hand-off views, REV=base|final
#   make congestion         global-route congestion table and map (ODB=..., OUT=...)
#   make final-drop         base against final table for the run record (runs/final_drop_table.rst)
#   make signoff            both revisions to GDS, both sign-off runs and every own check
#   make test               sign-off lock, design, bench, mutants, coverage, then ci-flow and check-floorplan
#   make model              protocol models
#   make clean-STAGE        remove one stage and what follows (synth, floorplan, place, ...)
#
#   REV=base|final, NUM_CORES=8 (global route: GRT_CORES=4, route: ROUTE_CORES=14, finish: FINISH_CORES=14), ODB=... for the checks
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
REV         ?= base
NUM_CORES   ?= 8

# The platform's list plus DFFHQx4, which has no scan twin. It must be given
# on the command line, where it overrides the platform's own assignment.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

WORK        ?= build/$(REV)
RESULTS     := $(WORK)/results/asap7/pau/$(REV)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(REV).mk \
    WORK_HOME=$(CURDIR)/$(WORK) \
    NUM_CORES=$(NUM_CORES) \
    'DONT_USE_CELLS=$(DONT_USE)'

RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

ifeq ($(filter $(REV),base final),)
$(error REV must be base or final)
endif

.PHONY: synth floorplan place-global place cts grt route finish final-rtl ci-flow \
        views signoff check-flow early check-floorplan check-utilization outline unit-sizes pin-table check-slvt check-scan check-reset check-pins count-hold \
        check-gating check-skew layout-image test model views-write port-slack grt-slack eco-summary

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------

ifeq ($(REV),final)
synth: final-rtl
endif

synth:
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

floorplan: synth
	$(ORFS) floorplan

place-global: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# Global route runs on four threads, so that both revisions can take it side
# by side; the repair steps that take its time run on one. Runs repeat
# exactly only at a fixed thread count.
GRT_CORES   ?= 4

grt: cts
	$(ORFS) NUM_CORES=$(GRT_CORES) grt

# Detailed routing takes about 33 GB whatever its thread count, so one router
# runs at a time, on 14 of the machine's 15 cores. The recorded layouts of
# both revisions (route-2bc17f7) were routed on 14 threads.
ROUTE_CORES ?= 14

route: grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

# The finish stage's ECO changes threshold-voltage twins only (PAU_ECO=vt)
# and draws no wire; it takes about 5 GB and four cores on average.
FINISH_CORES ?= 14

finish: route
	$(ORFS) NUM_CORES=$(FINISH_CORES) finish

clean-%:
	$(ORFS) clean_$*

# ---------------------------------------------------------------------------
# Final revision RTL
# ---------------------------------------------------------------------------

# The patch holds paths from the repository root, as git diff writes them
# (a/rtl/NAME.v). The copy is replaced only when its contents change, so that
# an unchanged patch does not restart synthesis.
FINAL_PATCH ?= eco/pau_final.patch

final-rtl:
	@test -f $(FINAL_PATCH) || { echo "final-rtl: $(FINAL_PATCH) is missing" >&2; exit 1; }
	rm -rf build/final/rtl.new
	mkdir -p build/final/rtl.new
	cp rtl/*.v build/final/rtl.new/
	patch --batch --forward -p2 -d build/final/rtl.new < $(FINAL_PATCH)
	if diff -rq build/final/rtl.new build/final/rtl > /dev/null 2>&1; then \
	    rm -rf build/final/rtl.new; \
	else \
	    rm -rf build/final/rtl && mv build/final/rtl.new build/final/rtl; \
	fi

# ---------------------------------------------------------------------------
# CI flow: base revision through global placement
# ---------------------------------------------------------------------------

ci-flow:
	$(MAKE) --no-print-directory REV=base place-global
	$(MAKE) --no-print-directory REV=base check-flow ODB=$(CURDIR)/build/base/results/asap7/pau/base/3_3_place_gp.odb
	$(MAKE) --no-print-directory REV=base early ODB=build/base/results/asap7/pau/base/3_3_place_gp.odb

check-flow:
	@test -n "$(ODB)" || { echo "check-flow: give ODB=" >&2; exit 1; }
	ODB_FILE=$(ODB) PAU_MODE=func  $(call RUN,scripts/check_flow.tcl,check_flow_func)
	ODB_FILE=$(ODB) PAU_MODE=shift $(call RUN,scripts/check_flow.tcl,check_flow_shift)

SIGNOFF_CONFIG := $(if $(filter final,$(REV)),signoff/pau_final.toml,signoff/pau.toml)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(ODB) --out build/signoff/$(REV).early

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

ODB ?= $(CURDIR)/$(RESULTS)/3_3_place_gp.odb

check-floorplan:
	ODB_FILE=$(ODB) $(call RUN,scripts/check_floorplan.tcl,check_floorplan)

check-utilization:
	ODB_FILE=$(CURDIR)/$(RESULTS)/2_1_floorplan.odb $(call RUN,scripts/start_utilization.tcl,start_utilization)

# The pin table of the design plan, from the base layout
pin-table:
	ODB_FILE=$(CURDIR)/$(RESULTS)/3_place.odb TABLE_FILE=$(CURDIR)/doc/pin_positions.rst \
	    $(call RUN,scripts/pin_table.tcl,pin_table)

outline:
	ODB_FILE=$(CURDIR)/$(RESULTS)/2_1_floorplan.odb $(call RUN,scripts/outline.tcl,outline)

# The flow's own synthesis with every module kept (SYNTH_MINIMUM_KEEP_SIZE=0),
# in a work folder of its own. The flow's netlist is flat, so its logic cells
# cannot be traced to a unit. The final revision is patched here, apart from
# the flow's copy.
UNIT_WORK    := build/unit_sizes/$(REV)
UNIT_RESULTS := $(CURDIR)/$(UNIT_WORK)/results/asap7/pau/$(REV)
UNIT_RTL     := $(if $(filter final,$(REV)),$(CURDIR)/$(UNIT_WORK)/rtl,$(CURDIR)/rtl)

UNIT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(REV).mk \
    WORK_HOME=$(CURDIR)/$(UNIT_WORK) \
    NUM_CORES=3 \
    'DONT_USE_CELLS=$(DONT_USE)' \
    SYNTH_MINIMUM_KEEP_SIZE=0 \
    'VERILOG_FILES=$(addprefix $(UNIT_RTL)/,$(notdir $(sort $(wildcard rtl/*.v))))'

unit-sizes:
	rm -rf $(UNIT_WORK)
	mkdir -p $(UNIT_WORK)
ifeq ($(REV),final)
	mkdir -p $(UNIT_RTL)
	cp rtl/*.v $(UNIT_RTL)/
	patch --batch --forward -p2 -d $(UNIT_RTL) < $(FINAL_PATCH)
endif
	$(UNIT_FLOW) $(UNIT_RESULTS)/1_2_yosys.v
	$(UNIT_FLOW) run-yosys 'RUN_YOSYS_ARGS=-c $(CURDIR)/scripts/unit_sizes.tcl' \
	    UNIT_NETLIST=$(UNIT_RESULTS)/1_2_yosys.v UNIT_STAT=$(CURDIR)/$(UNIT_WORK)/unit_sizes.txt \
	    > $(UNIT_WORK)/unit_sizes.log 2>&1 || { tail -n 20 $(UNIT_WORK)/unit_sizes.log >&2; exit 1; }
	cat $(UNIT_WORK)/unit_sizes.txt

check-slvt:
	ODB_FILE=$(ODB) $(call RUN,scripts/slvt_share.tcl,slvt_share)

check-scan:
	@test -n "$(ODB)" || { echo "check-scan: give ODB=" >&2; exit 1; }
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(ODB)

check-reset: final-rtl
	scripts/reset_xcheck.sh rtl base
	scripts/reset_xcheck.sh build/final/rtl final

BASE_ODB  ?= build/base/results/asap7/pau/base/6_final.odb
FINAL_ODB ?= build/final/results/asap7/pau/final/6_final.odb

check-pins:
	BASE_ODB=$(BASE_ODB) FINAL_ODB=$(FINAL_ODB) PIN_LIST_DIR=build/xcheck/pins \
	    openroad -no_init -no_splash -threads 2 -exit scripts/compare_pins.tcl

count-hold:
	ODB_FILE=$(ODB) $(call RUN,scripts/sram_hold_buffers.tcl,sram_hold_buffers)

check-gating:
	ODB_FILE=$(ODB) $(call RUN,scripts/clock_gating.tcl,clock_gating)

# One corner a session, so each mode and corner is a run of its own. Every
# run is made before the target fails.
SKEW_LIMIT_PS ?= 50
SPEF          ?=

# Worst setup and hold slack of each port group, by mode and corner, for the
# integration notes (ODB=..., SPEF=...).
port-slack:
	@test -n "$(ODB)" -a -n "$(SPEF)" || { echo "port-slack: give ODB= and SPEF=" >&2; exit 1; }
	@failed=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        ODB_FILE=$(ODB) SPEF_FILE=$(SPEF) PAU_MODE=$$mode PAU_CORNER=$$corner \
	            $(call RUN,scripts/port_slack.tcl,port_slack_$${mode}_$${corner}) || failed=1; \
	    done; \
	done; \
	exit $$failed

# Slack of a global route database on the stage's own wire estimate, with
# the SDC that the stage wrote (ODB=..., SDC=...).
grt-slack:
	@test -n "$(ODB)" -a -n "$(SDC)" || { echo "grt-slack: give ODB= and SDC=" >&2; exit 1; }
	ODB_FILE=$(abspath $(ODB)) GRT_SDC_FILE=$(abspath $(SDC)) $(call RUN,scripts/grt_slack.tcl,grt_slack)

# The finish stage's ECO from its log and change list.
ECO_LOG     ?= $(WORK)/logs/asap7/pau/$(REV)/6_report.log
ECO_CHANGES ?= $(RESULTS)/eco/vt_changes.txt

eco-summary:
	python3 scripts/eco_summary.py --log $(ECO_LOG) --changes $(ECO_CHANGES)

check-skew:
	@failed=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        ODB_FILE=$(ODB) SPEF_FILE=$(SPEF) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) PAU_MODE=$$mode PAU_CORNER=$$corner \
	            $(call RUN,scripts/clock_skew.tcl,clock_skew_$${mode}_$${corner}) || failed=1; \
	    done; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Hand-off views and sign-off
# ---------------------------------------------------------------------------

VIEW_DIR := $(CURDIR)/build/views/$(if $(filter final,$(REV)),pau_final,pau)

views: finish
	$(MAKE) --no-print-directory REV=$(REV) views-write

# The views of the finished layout as it stands, without make's stage
# dependencies (for a layout finished by hand, such as a second route).
views-write:
	@test -f $(RESULTS)/6_final.odb || { echo "views-write: $(RESULTS)/6_final.odb is missing" >&2; exit 1; }
	ODB_FILE=$(CURDIR)/$(RESULTS)/6_final.odb VIEW=layout VIEW_DIR=$(VIEW_DIR) $(call RUN,scripts/views.tcl,views_layout)
	ODB_FILE=$(CURDIR)/$(RESULTS)/6_final.odb VIEW=slow VIEW_DIR=$(VIEW_DIR) $(call RUN,scripts/views.tcl,views_slow)
	ODB_FILE=$(CURDIR)/$(RESULTS)/6_final.odb VIEW=typ VIEW_DIR=$(VIEW_DIR) $(call RUN,scripts/views.tcl,views_typ)
	ODB_FILE=$(CURDIR)/$(RESULTS)/6_final.odb VIEW=fast VIEW_DIR=$(VIEW_DIR) $(call RUN,scripts/views.tcl,views_fast)
	cp $(RESULTS)/6_final.gds $(VIEW_DIR)/pau.gds
	cp constraints/pau_func.sdc constraints/pau_shift.sdc $(VIEW_DIR)/

# Both revisions to GDS and views, then every sign-off run and own check. A
# failing step does not stop the others, and the target fails at the end if
# any did.
SIGNOFF_STEPS := \
    "signoff run signoff/pau.toml --out build/signoff/pau" \
    "signoff run signoff/pau_final.toml --out build/signoff/pau_final" \
    "$(MAKE) --no-print-directory check-pins" \
    "$(MAKE) --no-print-directory check-reset" \
    "$(MAKE) --no-print-directory REV=base check-scan ODB=$(CURDIR)/build/base/results/asap7/pau/base/6_final.odb" \
    "$(MAKE) --no-print-directory REV=final check-scan ODB=$(CURDIR)/build/final/results/asap7/pau/final/6_final.odb" \
    "$(MAKE) --no-print-directory REV=base check-utilization" \
    "$(MAKE) --no-print-directory REV=final check-utilization" \
    "$(MAKE) --no-print-directory REV=base check-slvt ODB=$(CURDIR)/build/base/results/asap7/pau/base/6_final.odb" \
    "$(MAKE) --no-print-directory REV=final check-slvt ODB=$(CURDIR)/build/final/results/asap7/pau/final/6_final.odb" \
    "$(MAKE) --no-print-directory REV=base count-hold ODB=$(CURDIR)/build/base/results/asap7/pau/base/6_final.odb" \
    "$(MAKE) --no-print-directory REV=final count-hold ODB=$(CURDIR)/build/final/results/asap7/pau/final/6_final.odb" \
    "$(MAKE) --no-print-directory REV=base check-gating ODB=$(CURDIR)/build/base/results/asap7/pau/base/6_final.odb" \
    "$(MAKE) --no-print-directory REV=final check-gating ODB=$(CURDIR)/build/final/results/asap7/pau/final/6_final.odb" \
    "$(MAKE) --no-print-directory REV=base check-skew ODB=$(CURDIR)/build/base/results/asap7/pau/base/6_final.odb SPEF=$(CURDIR)/build/base/results/asap7/pau/base/6_final.spef" \
    "$(MAKE) --no-print-directory REV=final check-skew ODB=$(CURDIR)/build/final/results/asap7/pau/final/6_final.odb SPEF=$(CURDIR)/build/final/results/asap7/pau/final/6_final.spef" \
    "$(MAKE) --no-print-directory REV=base check-views" \
    "$(MAKE) --no-print-directory REV=final check-views"

# Both revisions are taken to global route side by side. Detailed routing
# takes about 34 GB and 12 of the 15 cores, so one router runs at a time: the
# base revision's route, then the final revision's. The finish stage draws no
# wire (about 5 GB), so the base revision is finished and its views written
# while the final revision is routed. Stages that are already built are
# kept, so a run that is stopped goes on from the last stage that it
# completed.
signoff:
	@mkdir -p build; pids=""; \
	for rev in base final; do \
	    $(MAKE) --no-print-directory REV=$$rev grt > build/signoff_grt_$$rev.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 20 build/signoff_grt_*.log >&2; exit 1; fi
	$(MAKE) --no-print-directory REV=base route
	@$(MAKE) --no-print-directory REV=base views > build/signoff_views_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory REV=final route || { wait $$base; exit 1; }; \
	wait $$base || { tail -n 20 build/signoff_views_base.log >&2; exit 1; }
	$(MAKE) --no-print-directory REV=final views
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    if ! eval "$$step"; then echo "signoff: FAILED $$step"; failed=1; fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Hand-off view checks and congestion
# ---------------------------------------------------------------------------

.PHONY: check-views congestion

CHECK_DIR := $(CURDIR)/build/handoff/$(REV)
CHECK_RUN  = $(ORFS) WORK_HOME=$(CHECK_DIR) NUM_CORES=2 run \
    RUN_SCRIPT=$(abspath scripts/check_views.tcl) RUN_LOG_NAME_STEM=check_views_$(1)

# The liberty check of a corner reads the port times that the netlist check
# of that corner writes. Every step runs before the target fails.
CHECK_VIEWS_STEPS := layout sdc netlist:slow liberty:slow netlist:typ liberty:typ netlist:fast liberty:fast

check-views:
	@failed=0; \
	for step in $(CHECK_VIEWS_STEPS); do \
	    CHECK=$${step%%:*} VIEW_CORNER=$${step#*:} VIEW_DIR=$(VIEW_DIR) CHECK_DIR=$(CHECK_DIR) \
	        $(call CHECK_RUN,$${step/:/_}) || { echo "check-views: FAILED $$step"; failed=1; }; \
	done; \
	exit $$failed

# Global route is made again on the database, on its own work folder.
congestion:
	@test "$(origin ODB)" != file -a -n "$(OUT)" || { echo "congestion: give ODB= and OUT=" >&2; exit 1; }
	ODB_FILE=$(abspath $(ODB)) CONGESTION_OUT=$(abspath $(OUT)) \
	    $(ORFS) WORK_HOME=$(CURDIR)/build/handoff/congestion NUM_CORES=4 run \
	    RUN_SCRIPT=$(abspath scripts/congestion.tcl) RUN_LOG_NAME_STEM=congestion
	python3 scripts/congestion_map.py $(abspath $(OUT))

# ---------------------------------------------------------------------------
# Base against final
# ---------------------------------------------------------------------------

.PHONY: final-drop

# Reads both sign-off folders and runs its own sessions on the routed
# databases, three at a time, in build/final_drop.
BASE_SIGNOFF     ?= build/signoff/pau
FINAL_SIGNOFF    ?= build/signoff/pau_final
FINAL_DROP_TABLE ?= runs/final_drop_table.rst

final-drop:
	python3 scripts/final_drop.py --base-signoff $(BASE_SIGNOFF) --final-signoff $(FINAL_SIGNOFF) \
	    --base-odb $(BASE_ODB) --final-odb $(FINAL_ODB) --work build/final_drop --table $(FINAL_DROP_TABLE) --jobs 3

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

KIT_LEF   := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef,$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,$(KIT_LEF)/fakeram_256x64.lef
PNG       ?= $(basename $(ODB)).png

layout-image:
	ODB_FILE=$(ODB) DEF_FILE=$(basename $(ODB)).def $(call RUN,$(FLOW_HOME)/scripts/write_def.tcl,write_def)
	klayout -zz -r scripts/layout_png.py -rd def_file=$(basename $(ODB)).def -rd lef=$(IMAGE_LEF) -rd out=$(PNG)

# ---------------------------------------------------------------------------
# Test, as run by CI
# ---------------------------------------------------------------------------

test:
	signoff run signoff/pau.toml --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory REV=base check-floorplan

# ---------------------------------------------------------------------------
# Protocol models
# ---------------------------------------------------------------------------

ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model: model/murphi/model.mk is missing" >&2
	@exit 1
endif
