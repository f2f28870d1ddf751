# Stages of make signoff, each run again only when what it reads changes
#   make signoff
#   make -f flow/signoff.mk STAGE        one stage and the stages before it

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
ROOT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCRIPTS   := $(ROOT_DIR)/flow/scripts
PYTHON    ?= python3
BUILD_DIR ?= $(ROOT_DIR)/build/flow
RUN_DIR   ?= $(ROOT_DIR)/build/signoff_run
SIGNOFF_DIR ?= $(ROOT_DIR)/build/signoff
CHECKS_DIR  ?= $(ROOT_DIR)/build/checks
SIM_DIR     ?= $(ROOT_DIR)/build/sim
VIEWS_DIR   ?= $(ROOT_DIR)/build/views

# Threads. At most four stages run at once (make -j 4), and the plan keeps
# them within 15 cores: a flow stage of either level (8) beside the
# partition's sign-off (5) and two one-thread simulations or checks, or the
# top's sign-off (11) beside three of those.
FLOW_CORES          ?= 8
SIGNOFF_WEDGE_CORES ?= 5
SIGNOFF_TOP_CORES   ?= 11
CHECK_THREADS       ?= 1
FLAT_THREADS        ?= 2
WORST_THREADS       ?= 2

# Extra arguments of both sign-off runs, for example --record
SIGNOFF_ARGS ?=

WEDGE      := $(BUILD_DIR)/clu_wedge
WEDGE_ECO  := $(BUILD_DIR)/clu_wedge_eco
WEDGE_ECO3 := $(BUILD_DIR)/clu_wedge_eco3
TOP        := $(BUILD_DIR)/clu_top
WEDGE_DB   := $(WEDGE_ECO3)/results/6_final.odb
TOP_DB     := $(TOP)/results/6_final.odb

FLOW = make --no-print-directory -j1 -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(FLOW_CORES) \
  WEDGE_VIEWS=$(WEDGE)/views WEDGE_GDS=$(WEDGE_ECO3)/results/6_final.gds
FLOW_CHECK = $(FLOW) NUM_CORES=$(CHECK_THREADS)

# Inputs
json_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT_DIR)/designs/$(1).json"))["files"]))')
WEDGE_RTL := $(call json_files,clu_wedge)
TOP_RTL   := $(call json_files,clu_top)
WEDGE_CONFIG := flow/clu_wedge/config.mk
TOP_CONFIG   := flow/clu_top/config.mk
WEDGE_SDC := flow/clu_wedge/clu_wedge.sdc flow/clu_wedge/clu_wedge_shift.sdc
TOP_SDC   := flow/clu_top/clu_top.sdc flow/clu_top/clu_top_shift.sdc flow/clu_top/clu_top_cl_off.sdc
BENCH     := tb/clu_top_tb.sv tb/models/*.v tests/cases/*
SCAN_BENCH := tb/scan_shift_tb.sv tb/scan_chains.tcl tb/kit_models.py tb/models/*.v

# Settings of each level's config.mk by the first stage that reads them.
# Any setting not named here counts for synthesis, so that a new one reruns
# the whole level until it is listed.
FLOORPLAN_SETTINGS := DIE_AREA CORE_AREA SPINE_BAND_HEIGHT FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_ROW_MIN_WIDTH TAPCELL_TCL PRE_PDN_TCL PDN_TCL POST_PDN_TCL
PLACE_SETTINGS := PLACE_DENSITY TOP_CHANNEL_REACH PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL DETAIL_PLACEMENT_ARGS POST_DETAIL_PLACE_TCL \
  SCAN_CHAINS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
CTS_SETTINGS := CTS_BUF_LIST PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL TOP_CLOCK_SDC TIMING_SDC
GLOBAL_ROUTE_SETTINGS := PRE_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR
ROUTE_SETTINGS := DETAILED_ROUTE_END_ITERATION PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
FINISH_SETTINGS := PRE_FINAL_REPORT_TCL PWR_NETS_VOLTAGES GND_NETS_VOLTAGES
LATER_SETTINGS := $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(GLOBAL_ROUTE_SETTINGS) \
  $(ROUTE_SETTINGS) $(FINISH_SETTINGS)
settings = $(1):$(subst $(eval) ,$(comma),$(strip $(2)))
comma := ,

# stage NAME AFTER OPTIONS COMMAND: run COMMAND unless the stamp of NAME
# matches; AFTER names the upstream stages, OPTIONS are stage_stamp.py's
# (--inputs, --settings, --rule, --clean, --touch, --outputs)
define stage
$(PYTHON) $(SCRIPTS)/stage_stamp.py run $(1) --stamp $(STAMP_$(1)) --record $(RECORD) --log $(RUN_DIR)/logs/$(1).log \
  --after $(foreach name,$(2),$(STAMP_$(name))) $(3) -- $(4)
endef
RECORD := $(RUN_DIR)/stages.tsv

# Stamps, each beside its stage's outputs
STAMP_wedge-synth      := $(WEDGE)/results/wedge-synth.stamp
STAMP_wedge-floorplan  := $(WEDGE)/results/wedge-floorplan.stamp
STAMP_wedge-place      := $(WEDGE)/results/wedge-place.stamp
STAMP_wedge-cts        := $(WEDGE)/results/wedge-cts.stamp
STAMP_wedge-route      := $(WEDGE)/results/wedge-route.stamp
STAMP_wedge-final      := $(WEDGE)/results/wedge-final.stamp
STAMP_wedge-eco        := $(WEDGE_ECO)/wedge-eco.stamp
STAMP_wedge-eco-slew  := $(WEDGE_ECO3)/wedge-eco-slew.stamp
STAMP_wedge-views      := $(WEDGE)/views/wedge-views.stamp
STAMP_top-synth        := $(TOP)/results/top-synth.stamp
STAMP_top-floorplan    := $(TOP)/results/top-floorplan.stamp
STAMP_top-place        := $(TOP)/results/top-place.stamp
STAMP_top-cts          := $(TOP)/results/top-cts.stamp
STAMP_top-global-route := $(TOP)/results/top-global-route.stamp
STAMP_top-route        := $(TOP)/results/top-route.stamp
STAMP_top-port-nets    := $(TOP)/results/top-port-nets.stamp
STAMP_top-eco          := $(TOP)/results/top-eco.stamp
STAMP_top-eco-vt       := $(TOP)/results/top-eco-vt.stamp
STAMP_top-final        := $(TOP)/results/top-final.stamp
STAMP_signoff-wedge    := $(SIGNOFF_DIR)/clu_wedge.stamp
STAMP_signoff-top      := $(SIGNOFF_DIR)/clu_top.stamp
STAMP_reset-x          := $(SIM_DIR)/reset_x.stamp
STAMP_scan-wedge       := $(SIM_DIR)/scan_wedge.stamp
STAMP_scan-top         := $(SIM_DIR)/scan_top.stamp
STAMP_power-cycle-gl   := $(SIM_DIR)/power_cycle_gl.stamp
STAMP_floorplan-wedge  := $(WEDGE)/logs/floorplan-wedge.stamp
STAMP_floorplan-top    := $(TOP)/logs/floorplan-top.stamp
STAMP_floorplan-final  := $(CHECKS_DIR)/final/floorplan-final.stamp
STAMP_spine-band       := $(WEDGE_ECO3)/band/spine-band.stamp
STAMP_clamps           := $(CHECKS_DIR)/clamps/clamps.stamp
STAMP_ir-partition     := $(CHECKS_DIR)/ir_partition/ir-partition.stamp
STAMP_ir-top           := $(CHECKS_DIR)/ir_top/ir-top.stamp
STAMP_flat-timing      := $(CHECKS_DIR)/flat/flat-timing.stamp
STAMP_worst-paths      := $(CHECKS_DIR)/worst/worst-paths.stamp
STAMP_hold-report      := $(CHECKS_DIR)/hold/hold-report.stamp
STAMP_views            := $(VIEWS_DIR)/views.stamp

WEDGE_STAGES := wedge-synth wedge-floorplan wedge-place wedge-cts wedge-route wedge-final wedge-eco \
  wedge-eco-slew wedge-views
TOP_STAGES := top-synth top-floorplan top-place top-cts top-global-route top-route top-port-nets top-eco top-eco-vt top-final
CHECK_STAGES := reset-x scan-wedge scan-top power-cycle-gl floorplan-wedge floorplan-top floorplan-final \
  spine-band clamps ir-partition ir-top flat-timing worst-paths hold-report views

.PHONY: all record summary $(WEDGE_STAGES) $(TOP_STAGES) signoff-wedge signoff-top $(CHECK_STAGES)

all: $(WEDGE_STAGES) $(TOP_STAGES) signoff-wedge signoff-top $(CHECK_STAGES)

# A fresh record for each invocation; history.tsv beside it keeps them all
record:
	mkdir -p $(RUN_DIR)/logs
	printf 'stage\tstart\tend\tseconds\tresult\n' > $(RECORD)

# Verdict of both levels and of every script, over this invocation's record
summary:
	$(PYTHON) $(SCRIPTS)/stage_stamp.py summary --record $(RECORD) --out $(RUN_DIR)/summary.txt \
	  --levels clu_wedge=signoff-wedge:$(SIGNOFF_DIR)/clu_wedge clu_top=signoff-top:$(SIGNOFF_DIR)/clu_top \
	  --checks $(CHECK_STAGES)

# Partition. Each ORFS stage is called with the stage before it marked
# old (make -o), since flow.mk chains them as phony targets, and the work
# folder's dates are made equal first (stage_stamp.py --touch).
# orfs_stage NAME AFTER SETTINGS CLEAN OUTPUTS
define orfs_stage
$(call stage,$(1),$(2),--settings $(3) --rule flow/flow.mk:$(1) --touch $(dir $(patsubst %/,%,$(dir $(STAMP_$(1))))) \
  --clean $(4) --outputs $(5),$(FLOW) $(1) -o $(2))
endef

wedge-synth: record
	$(call stage,$@,,--settings $(WEDGE_CONFIG):* --others "$(LATER_SETTINGS)" --rule flow/flow.mk:$@ \
	  --inputs $(WEDGE_RTL) $(WEDGE_SDC) --touch $(WEDGE) --clean '$(WEDGE)/results/1_*' '$(WEDGE)/logs/1_*' \
	  --outputs $(WEDGE)/results/1_synth.v,$(FLOW) $@)

wedge-floorplan: wedge-synth
	$(call orfs_stage,$@,wedge-synth,$(call settings,$(WEDGE_CONFIG),$(FLOORPLAN_SETTINGS)),\
	  '$(WEDGE)/results/2_*' '$(WEDGE)/logs/2_*',$(WEDGE)/results/2_floorplan.odb)

wedge-place: wedge-floorplan
	$(call orfs_stage,$@,wedge-floorplan,$(call settings,$(WEDGE_CONFIG),$(PLACE_SETTINGS)),\
	  '$(WEDGE)/results/3_*' '$(WEDGE)/logs/3_*',$(WEDGE)/results/3_place.odb)

wedge-cts: wedge-place
	$(call orfs_stage,$@,wedge-place,$(call settings,$(WEDGE_CONFIG),$(CTS_SETTINGS)),\
	  '$(WEDGE)/results/4_*' '$(WEDGE)/logs/4_*',$(WEDGE)/results/4_cts.odb)

wedge-route: wedge-cts
	$(call orfs_stage,$@,wedge-cts,$(call settings,$(WEDGE_CONFIG),$(GLOBAL_ROUTE_SETTINGS) $(ROUTE_SETTINGS)),\
	  '$(WEDGE)/results/5_*' '$(WEDGE)/logs/5_*' $(WEDGE)/results/route.guide,$(WEDGE)/results/5_route.odb)

wedge-final: wedge-route
	$(call orfs_stage,$@,wedge-route,$(call settings,$(WEDGE_CONFIG),$(FINISH_SETTINGS)),\
	  '$(WEDGE)/results/6_*' '$(WEDGE)/logs/6_*',$(WEDGE)/results/6_final.odb $(WEDGE)/results/6_final.gds)

# The ECOs work in folders of their own, which are made again whole
wedge-eco: wedge-final
	$(call stage,$@,wedge-final,--rule flow/flow.mk:wedge-eco-run --inputs $(SCRIPTS)/eco_hold.tcl \
	  --clean $(WEDGE_ECO) --outputs $(WEDGE_ECO)/results/6_final.odb,$(FLOW) wedge-eco-run)

wedge-eco-slew: wedge-eco
	$(call stage,$@,wedge-eco,--rule flow/flow.mk:wedge-eco-slew-run \
	  --inputs $(SCRIPTS)/wedge_eco_slew.tcl --clean $(WEDGE_ECO3) \
	  --outputs $(WEDGE_DB) $(WEDGE_ECO3)/results/6_final.gds,$(FLOW) wedge-eco-slew-run)

# Views for the top, from the database after both ECOs
wedge-views: wedge-eco-slew
	$(call stage,$@,wedge-eco-slew,--rule flow/flow.mk:wedge-views-write \
	  --inputs $(SCRIPTS)/wedge_views.tcl $(WEDGE_SDC) --clean $(WEDGE)/views \
	  --outputs $(foreach view,clu_wedge.lef clu_wedge_ss.lib clu_wedge_tt.lib clu_wedge_ff.lib,$(WEDGE)/views/$(view)),\
	  $(FLOW) wedge-views-write WEDGE_VIEW_STAGE=final WEDGE_VIEW_DB=$(WEDGE_ECO3))

# Top
top-synth: wedge-views
	$(call stage,$@,wedge-views,--settings $(TOP_CONFIG):* --others "$(LATER_SETTINGS)" \
	  --rule flow/flow.mk:$@ --inputs $(TOP_RTL) $(TOP_SDC) --touch $(TOP) \
	  --clean '$(TOP)/results/1_*' '$(TOP)/logs/1_*' --outputs $(TOP)/results/1_synth.v,$(FLOW) $@)

top-floorplan: top-synth
	$(call orfs_stage,$@,top-synth,$(call settings,$(TOP_CONFIG),$(FLOORPLAN_SETTINGS)),\
	  '$(TOP)/results/2_*' '$(TOP)/logs/2_*',$(TOP)/results/2_floorplan.odb)

top-place: top-floorplan
	$(call orfs_stage,$@,top-floorplan,$(call settings,$(TOP_CONFIG),$(PLACE_SETTINGS)),\
	  '$(TOP)/results/3_*' '$(TOP)/logs/3_*',$(TOP)/results/3_place.odb)

# From the placed database on, flow.mk runs each stage as the flow's own
# step, so no dates are compared
top-cts: top-place
	$(call stage,$@,top-place,--settings $(call settings,$(TOP_CONFIG),$(CTS_SETTINGS)) \
	  --rule flow/flow.mk:top-cts-run --inputs $(TOP_SDC) --clean '$(TOP)/results/4_*' '$(TOP)/logs/4_*' \
	  --outputs $(TOP)/results/4_cts.odb,$(FLOW) top-cts-run)

top-global-route: top-cts
	$(call stage,$@,top-cts,--settings $(call settings,$(TOP_CONFIG),$(GLOBAL_ROUTE_SETTINGS)) \
	  --rule flow/flow.mk:$@ --inputs $(SCRIPTS)/top_global_route_stage.tcl \
	  --clean '$(TOP)/results/5_1_*' '$(TOP)/logs/5_1_*' $(TOP)/results/route.guide \
	  --outputs $(TOP)/results/5_1_grt.odb,$(FLOW) $@)

top-route: top-global-route
	$(call stage,$@,top-global-route,--settings $(call settings,$(TOP_CONFIG),$(ROUTE_SETTINGS)) \
	  --rule flow/flow.mk:top-route-run --clean '$(TOP)/results/5_[23]_*' '$(TOP)/results/5_route.*' \
	  '$(TOP)/logs/5_[23]_*' --outputs $(TOP)/results/5_route.odb,$(FLOW) top-route-run -o top-global-route)

# The renaming works on the routed database in place
top-port-nets: top-route
	$(call stage,$@,top-route,--rule flow/flow.mk:$@ --inputs $(SCRIPTS)/top_port_nets.tcl \
	  --outputs $(TOP)/results/5_route.odb,$(FLOW) $@)

# The top's post-route ECO
top-eco: top-port-nets
	$(call stage,$@,top-port-nets,--rule flow/flow.mk:$@ --inputs $(SCRIPTS)/top_eco.tcl \
	  $(SCRIPTS)/top_eco_report.tcl $(SCRIPTS)/top_eco_upsize.tcl $(SCRIPTS)/top_port_trim.tcl \
	  $(SCRIPTS)/top_eco_gate_skew.tcl $(SCRIPTS)/top_eco_reset_fanout.tcl --outputs $(TOP)/results/5_route.odb,$(FLOW) $@)

# Setup by threshold voltage alone on the ECO's result, nothing routed again
top-eco-vt: top-eco
	$(call stage,$@,top-eco,--rule flow/flow.mk:$@ --inputs $(SCRIPTS)/top_eco_vt.tcl \
	  $(SCRIPTS)/top_eco_upsize.tcl $(SCRIPTS)/top_eco_report.tcl --outputs $(TOP)/results/5_route.odb,$(FLOW) $@)

top-final: top-eco-vt
	$(call stage,$@,top-eco-vt,--settings $(call settings,$(TOP_CONFIG),$(FINISH_SETTINGS)) \
	  --rule flow/flow.mk:top-final-run --clean '$(TOP)/results/6_*' '$(TOP)/logs/6_*' \
	  --outputs $(TOP_DB) $(TOP)/results/6_final.gds,$(FLOW) top-final-run)

# The rows of signoff/pending that sign-off reads for a level (NAME:CHECK
# with NAME matching the level), so that a change to the other level's rows
# or to the project's own rows does not run a level's sign-off again
define level_pending
mkdir -p $(RUN_DIR)/pending
$(PYTHON) -c 'import fnmatch, sys; [sys.stdout.write(line) for line in open("signoff/pending") if ":" in line.split(" ")[0] and fnmatch.fnmatch("$(1)", line.split(":")[0].split("-")[0])]' \
  > $(RUN_DIR)/pending/$(1)
endef

# Sign-off of each level, whole, so that its verdict is a sign-off. The
# top's levels check reads the partition's run, which must come first.
signoff-wedge: wedge-synth wedge-eco-slew
	$(call level_pending,clu_wedge)
	$(call stage,$@,wedge-synth wedge-eco-slew,--inputs signoff/clu_wedge.toml \
	  signoff/clu_wedge.limits.toml $(RUN_DIR)/pending/clu_wedge designs/clu_wedge.json $(TOP_RTL) $(BENCH) $(WEDGE_SDC) \
	  --clean $(SIGNOFF_DIR)/clu_wedge --outputs $(SIGNOFF_DIR)/clu_wedge/report.json,\
	  signoff run signoff/clu_wedge.toml -j $(SIGNOFF_WEDGE_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/clu_wedge)

signoff-top: top-synth top-final signoff-wedge
	$(call level_pending,clu_top)
	$(call stage,$@,top-synth top-final signoff-wedge,--inputs signoff/clu_top.toml \
	  signoff/clu_top.limits.toml signoff/clu_top.bumps.toml $(RUN_DIR)/pending/clu_top designs/clu_top.json $(TOP_RTL) \
	  $(BENCH) $(TOP_SDC) --clean $(SIGNOFF_DIR)/clu_top --outputs $(SIGNOFF_DIR)/clu_top/report.json,\
	  signoff run signoff/clu_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/clu_top)

# Simulations
reset-x: record
	$(call stage,$@,,--rule tb/sim.mk:$@ --inputs $(TOP_RTL) tb/reset_x_tb.sv tb/kit_cells.sv \
	  tb/power_loss.c tb/models/*.v --clean $(SIM_DIR)/reset_x,make -j1 -f tb/sim.mk $@ SIM_DIR=$(SIM_DIR))

scan-wedge: wedge-eco-slew
	$(call stage,$@,wedge-eco-slew,--rule tb/sim.mk:$@ --inputs $(SCAN_BENCH) \
	  --clean $(SIM_DIR)/scan_wedge,make -j1 -f tb/sim.mk $@ SCAN_DIR=$(SIM_DIR)/scan_wedge WEDGE_DB=$(WEDGE_DB))

scan-top: wedge-eco-slew top-final
	$(call stage,$@,wedge-eco-slew top-final,--rule tb/sim.mk:$@ --inputs $(SCAN_BENCH) \
	  --clean $(SIM_DIR)/scan_top,\
	  make -j1 -f tb/sim.mk $@ SCAN_DIR=$(SIM_DIR)/scan_top WEDGE_DB=$(WEDGE_DB) TOP_DB=$(TOP_DB))

# The power-cycle simulation on the final netlists, a target of tb/sim.mk
# written apart from this file; the stage fails while there is none
power-cycle-gl: wedge-eco-slew top-final
	$(call stage,$@,wedge-eco-slew top-final,--rule tb/sim.mk:$@ --inputs tb/*.sv tb/*.c \
	  tb/kit_models.py tb/models/*.v tests/cases --clean $(SIM_DIR)/power_cycle_gl,\
	  make -j1 -f tb/sim.mk $@ SIM_DIR=$(SIM_DIR) WEDGE_DB=$(WEDGE_DB) TOP_DB=$(TOP_DB))

# Floorplan, scan and SLVT targets: both placed databases, as CI holds
# them, and both final databases. The partition's final check reads its
# starting utilization from the floorplan beside the database, which the
# ECO folders lack, so both are linked into the check's folder.
define final_check
make --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT_DIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports \
  OBJECTS_DIR=$(2)/objects WEDGE_VIEWS=$(WEDGE)/views NUM_CORES=$(CHECK_THREADS) run RUN_SCRIPT=$(SCRIPTS)/check_floorplan.py \
  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(3)
endef
FINAL_CHECK := $(CHECKS_DIR)/final

floorplan-wedge: wedge-place
	$(call stage,$@,wedge-place,--rule flow/flow.mk:wedge-check \
	  --inputs $(SCRIPTS)/check_placed.tcl $(SCRIPTS)/check_floorplan.py $(WEDGE_SDC),\
	  $(FLOW_CHECK) wedge-check -o wedge-place)

floorplan-top: top-place
	$(call stage,$@,top-place,--rule flow/flow.mk:top-check \
	  --inputs $(SCRIPTS)/check_placed.tcl $(SCRIPTS)/check_floorplan.py $(TOP_SDC),\
	  $(FLOW_CHECK) top-check -o top-place)

floorplan-final: wedge-floorplan wedge-eco-slew top-final
	$(call stage,$@,wedge-floorplan wedge-eco-slew top-final,--inputs $(SCRIPTS)/check_floorplan.py \
	  --clean '$(FINAL_CHECK)/clu_*',bash -c 'mkdir -p $(FINAL_CHECK)/clu_wedge/results && \
	  ln -s $(WEDGE_DB) $(WEDGE)/results/2_floorplan.odb $(FINAL_CHECK)/clu_wedge/results/ && \
	  $(call final_check,clu_wedge,$(FINAL_CHECK)/clu_wedge,$(FINAL_CHECK)/clu_wedge/results/6_final.odb) && \
	  $(call final_check,clu_top,$(FINAL_CHECK)/clu_top,$(TOP_DB))')

# The partition's spine band free of M6, on its final database
spine-band: wedge-eco-slew
	$(call stage,$@,wedge-eco-slew,--rule flow/flow.mk:wedge-band-check \
	  --inputs $(SCRIPTS)/check_m6.tcl $(SCRIPTS)/wedge_band_check.tcl,$(FLOW_CHECK) wedge-band-check)

# The project's own checks
CHECKS = make --no-print-directory -j1 -f flow/checks.mk CHECKS_DIR=$(CHECKS_DIR) WEDGE_VIEWS=$(WEDGE)/views \
  SIGNOFF_WEDGE=$(SIGNOFF_DIR)/clu_wedge SIGNOFF_TOP=$(SIGNOFF_DIR)/clu_top THREADS=$(CHECK_THREADS)

clamps: top-final
	$(call stage,$@,top-final,--rule flow/checks.mk:$@ --inputs $(SCRIPTS)/check_clamps.tcl,\
	  $(CHECKS) $@ CLAMP_NETLIST=$(TOP_DB))

ir-partition: signoff-wedge
	$(call stage,$@,signoff-wedge,--rule flow/checks.mk:$@ --inputs $(SCRIPTS)/report_ir.tcl \
	  signoff/clu_wedge.limits.toml,$(CHECKS) $@ IR_ODB=$(WEDGE_DB))

ir-top: signoff-top
	$(call stage,$@,signoff-top,--rule flow/checks.mk:$@ --inputs $(SCRIPTS)/top_ir.tcl \
	  signoff/clu_top.limits.toml signoff/clu_top.bumps.toml,\
	  $(CHECKS) $@ IR_TOP_ODB=$(TOP_DB) IR_TOP_SIGNOFF=$(SIGNOFF_DIR)/clu_top)

flat-timing: signoff-wedge signoff-top
	$(call stage,$@,signoff-wedge signoff-top,--rule flow/checks.mk:$@ \
	  --inputs $(SCRIPTS)/report_flat_timing.py $(SCRIPTS)/report_flat_timing.tcl,\
	  $(CHECKS) $@ THREADS=$(FLAT_THREADS))

# Worst paths of both final databases on the wires that sign-off extracted,
# in every sign-off mode, with the excerpt of each level for runs/
WORST_PATHS = $(CHECKS) worst-paths THREADS=$(WORST_THREADS) WORST_LEVEL=$(1) WORST_ODB=$(2) \
  WORST_SIGNOFF=$(SIGNOFF_DIR)/$(1) WORST_OUT=$(CHECKS_DIR)/worst/$(1)

worst-paths: signoff-wedge signoff-top
	$(call stage,$@,signoff-wedge signoff-top,--rule flow/checks.mk:$@ \
	  --inputs $(SCRIPTS)/report_worst_paths.py $(SCRIPTS)/report_worst_paths.tcl $(SCRIPTS)/report_flat_timing.py \
	  signoff/clu_wedge.toml signoff/clu_top.toml --clean $(CHECKS_DIR)/worst/clu_wedge $(CHECKS_DIR)/worst/clu_top \
	  --outputs $(CHECKS_DIR)/worst/clu_wedge/worst_paths_excerpt.txt $(CHECKS_DIR)/worst/clu_top/worst_paths_excerpt.txt,\
	  bash -c '$(call WORST_PATHS,clu_wedge,$(WEDGE_DB)) && $(call WORST_PATHS,clu_top,$(TOP_DB))')

# Hold buffers by class on both levels' tree-stage and final databases, the
# final ones with power by group from sign-off's workload table, and the
# hold drift of each level from the tree stage's estimate to the routed
# extraction
HOLD_REPORT = $(CHECKS) hold-report THREADS=$(WORST_THREADS) HOLD_LEVEL=$(1) HOLD_ODB=$(2) \
  HOLD_OUT=$(CHECKS_DIR)/hold/$(1)_$(3) $(4)
HOLD_DRIFT = $(CHECKS) hold-drift THREADS=$(WORST_THREADS) HOLD_DRIFT_LEVEL=$(1) HOLD_DRIFT_TREE_ODB=$(2) \
  HOLD_DRIFT_ODB=$(3) HOLD_DRIFT_DIR=$(CHECKS_DIR)/hold/$(1)_drift

hold-report: signoff-wedge signoff-top
	$(call stage,$@,signoff-wedge signoff-top,--rule flow/checks.mk:$@ --inputs $(SCRIPTS)/report_hold_buffers.tcl \
	  $(SCRIPTS)/report_hold_buffers.py $(SCRIPTS)/report_hold_endpoints.tcl $(SCRIPTS)/report_hold_drift.py \
	  --clean '$(CHECKS_DIR)/hold/clu_*',bash -c '\
	  $(call HOLD_REPORT,clu_wedge,$(WEDGE)/results/4_cts.odb,tree) && \
	  $(call HOLD_REPORT,clu_wedge,$(WEDGE_DB),final,HOLD_SPEF=$(WEDGE_ECO3)/results/6_final.spef \
	    HOLD_POWER_TABLE=$(SIGNOFF_DIR)/clu_wedge/power/instances.tsv) && \
	  $(call HOLD_REPORT,clu_top,$(TOP)/results/4_cts.odb,tree) && \
	  $(call HOLD_REPORT,clu_top,$(TOP_DB),final,HOLD_SPEF=$(TOP)/results/6_final.spef \
	    HOLD_POWER_TABLE=$(SIGNOFF_DIR)/clu_top/power/instances.tsv) && \
	  $(call HOLD_DRIFT,clu_wedge,$(WEDGE)/results/4_cts.odb,$(WEDGE)/results/6_final.odb) && \
	  $(call HOLD_DRIFT,clu_top,$(TOP)/results/4_cts.odb,$(TOP_DB))')

# Hand-off views (flow/views.mk)
views: wedge-views top-final
	$(call stage,$@,wedge-views wedge-eco-slew top-final,--rule flow/views.mk:views \
	  --inputs flow/views.mk $(SCRIPTS)/write_views_*.tcl $(SCRIPTS)/check_views_gds.py $(SCRIPTS)/check_upf.tcl \
	  flow/clu_top.upf $(WEDGE_SDC) $(TOP_SDC) --clean $(VIEWS_DIR)/gds $(VIEWS_DIR)/lib $(VIEWS_DIR)/sdc \
	  $(VIEWS_DIR)/spef $(VIEWS_DIR)/netlist $(VIEWS_DIR)/lef $(VIEWS_DIR)/upf,\
	  make --no-print-directory -j1 -f flow/views.mk views VIEWS_DIR=$(VIEWS_DIR) TOP_RESULTS=$(TOP)/results \
	    WEDGE_RESULTS=$(WEDGE_ECO3)/results WEDGE_ABSTRACT=$(WEDGE)/views/clu_wedge.lef VIEW_THREADS=$(CHECK_THREADS))
