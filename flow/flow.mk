# Flow targets for both levels, called from the repository root:
#   make -f flow/flow.mk wedge-synth wedge-place wedge-views top-synth top-place
#   make -f flow/flow.mk wedge-ci-place

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
ROOT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(ROOT_DIR)/build/flow
SCRIPTS   := $(ROOT_DIR)/flow/scripts

# One run at a time on eight threads, with a fixed seed, so that runs repeat
NUM_CORES := 8

# The platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 has
# no scan twin, and SDFH stays usable so that repair can size scan flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# orfs LEVEL WORK TARGETS [VARIABLES]
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT_DIR)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs \
  REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
  NUM_CORES=$(NUM_CORES) OR_SEED=1 'DONT_USE_CELLS=$(DONT_USE)' $(3) $(4)
endef

# check LEVEL WORK ODB SDC CONSTRAINED GRID_FLOORPLAN
define check_placed
$(call orfs,$(1),$(2),run,RUN_SCRIPT=$(SCRIPTS)/check_placed.tcl \
  RUN_LOG_NAME_STEM=check_$(basename $(notdir $(4))) CHECK_ODB=$(3) CHECK_SDC=$(4) \
  CHECK_CONSTRAINED=$(5) CHECK_GRID_FLOORPLAN=$(6))
endef

# Any SDC warning about a name that matches nothing, in the flow's own logs
define check_logs
! grep -H -E 'STA-0[0-9]{3}.*not found' $(1)/logs/[123]_*.log
endef

WEDGE := $(BUILD_DIR)/clu_wedge
TOP   := $(BUILD_DIR)/clu_top
CI    := $(BUILD_DIR)/ci/clu_wedge
WEDGE_SDC := $(ROOT_DIR)/flow/clu_wedge/clu_wedge.sdc $(ROOT_DIR)/flow/clu_wedge/clu_wedge_shift.sdc

.PHONY: wedge-synth wedge-floorplan wedge-place wedge-cts wedge-route wedge-final wedge-eco wedge-eco-run wedge-views-place wedge-views-write wedge-check wedge-report wedge-views \
        wedge-picture wedge-ci-place top-synth top-floorplan top-place top-check top-report \
        top-picture wedge-check-cases top-check-cases wedge-congestion top-congestion \
        top-cts top-route top-final

# Partition
wedge-synth:
	$(call orfs,clu_wedge,$(WEDGE),synth)
	cp $(WEDGE)/results/1_2_yosys.v $(WEDGE)/results/1_synth.v

wedge-floorplan: wedge-synth
	$(call orfs,clu_wedge,$(WEDGE),floorplan)

wedge-place: wedge-floorplan
	$(call orfs,clu_wedge,$(WEDGE),place)

wedge-check: wedge-place
	$(call check_logs,$(WEDGE))
	$(call check_placed,clu_wedge,$(WEDGE),$(WEDGE)/results/3_place.odb,$(word 1,$(WEDGE_SDC)),1,0)
	$(call check_placed,clu_wedge,$(WEDGE),$(WEDGE)/results/3_place.odb,$(word 2,$(WEDGE_SDC)),0,0)
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/check_floorplan.py \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(WEDGE)/results/3_place.odb)

wedge-report: wedge-place
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed REPORT_ODB=$(WEDGE)/results/3_place.odb)

wedge-congestion: wedge-place
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/route_estimate.tcl \
	  RUN_LOG_NAME_STEM=route_estimate ROUTE_ODB=$(WEDGE)/results/3_place.odb)

# Clock tree, routing and the final database with its GDS
wedge-cts: wedge-place
	$(call orfs,clu_wedge,$(WEDGE),cts)

wedge-route: wedge-cts
	$(call orfs,clu_wedge,$(WEDGE),route)

wedge-final: wedge-route
	$(call orfs,clu_wedge,$(WEDGE),finish)

# Hold ECO on the routed partition: the macro inputs with less than
# ECO_HOLD_MARGIN ps of hold at FF, found with extracted parasitics, each get
# a buffer in the globally routed database; detailed routing, fill, the
# finish stage and the GDS then run again in a folder of their own.
WEDGE_ECO       ?= $(BUILD_DIR)/clu_wedge_eco
WEDGE_ECO2      ?= $(BUILD_DIR)/clu_wedge_eco2
ECO_HOLD_MARGIN ?= 10
ECO_SETTINGS    := ECO_RESULTS_DIR=$(WEDGE_ECO)/results ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R

wedge-eco: wedge-final
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) wedge-eco-run

wedge-eco-run:
	mkdir -p $(WEDGE_ECO)/results $(WEDGE_ECO)/logs $(WEDGE_ECO)/reports $(WEDGE_ECO)/objects
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_find \
	  ECO_PHASE=find $(ECO_SETTINGS))
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_patch \
	  ECO_PHASE=patch $(ECO_SETTINGS))
	$(call orfs,clu_wedge,$(WEDGE_ECO),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)

# Clock delay ECO on the hold ECO's final database: port registers clocked
# more than ECO_CLOCK_TRIGGER ps before the mean at SS get a chain of stock
# buffers ahead of their clock pin, and the data inputs that this leaves
# under ECO_HOLD_MARGIN ps of hold at FF get hold buffers. Only the nets on
# the new cells are routed again, on M2 to M5, and the M6 shapes, which the
# top's abstract gives exactly, are checked against the old database before
# and after the finish stage.
.PHONY: wedge-eco-clock wedge-eco-clock-run wedge-eco-clock-check wedge-eco-clock-check-case \
        wedge-eco-clock-patch wedge-eco-clear-case wedge-m6-check wedge-m6-check-case

# The second hold buffer (eco_clock_1_1) landed under the end of a held M2
# wire and gave sign-off's one corner spacing error, so the patch moves it to
# the nearest site where no held M1 or M2 corner lies within 0.03 um of its
# pins (one row up and one site over).
ECO_CLEAR_CELLS ?= eco_clock_1_1
ECO_CLEAR_SITES ?= 20
ECO_CLEAR_ROWS  ?= 2

ECO_CLOCK_SETTINGS := ECO_SOURCE=$(WEDGE_ECO)/results ECO_SDC=$(ROOT_DIR)/flow/clu_wedge/clu_wedge.sdc \
  ECO_CLOCK_TRIGGER=35 ECO_CLOCK_TARGET=35 ECO_CLOCK_STAGES=2 \
  ECO_ROUTE_HALO=-1 ECO_ROUTE_SPACING= ECO_ROUTE_PASSES=20 \
  'ECO_CLEAR_CELLS=$(ECO_CLEAR_CELLS)' ECO_CLEAR_MARGIN=0.03 ECO_CLEAR_SITES=$(ECO_CLEAR_SITES) \
  ECO_CLEAR_ROWS=$(ECO_CLEAR_ROWS) \
  'ECO_CLOCK_BUFFERS=BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R' \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_SETUP_FLOOR=15 ECO_HOLD_FLOOR=3

# The router does not hold new routes to the corner spacing rules against
# the held nets' special wiring. ECO_ROUTE_HALO (um) also routes again the
# nets with wires over the new cells, and ECO_ROUTE_SPACING (LAYER:um) gives
# the routed nets a spacing rule in the route session. Both are off: the
# halo of 0.1 um routed 17 more nets and gave four corner spacing errors
# instead of one, and 0.02 um on M2 and M3 stalled at 20 router violations.

# eco_clock PHASE [VARIABLES]
define eco_clock
$(call orfs,clu_wedge,$(WEDGE_ECO2),run,RUN_SCRIPT=$(SCRIPTS)/eco_clock.tcl RUN_LOG_NAME_STEM=eco_clock_$(1) \
  ECO_PHASE=$(1) $(ECO_CLOCK_SETTINGS) $(2))
endef

# check_m6 OLD_ODB NEW_ODB FOLDER
define check_m6
mkdir -p $(3) && \
M6_PHASE=dump M6_ODB=$(1) M6_SHAPES=$(3)/m6_old.txt \
  openroad -no_init -exit -threads $(NUM_CORES) $(SCRIPTS)/check_m6.tcl > $(3)/m6_old.log && \
M6_PHASE=dump M6_ODB=$(2) M6_SHAPES=$(3)/m6_new.txt \
  openroad -no_init -exit -threads $(NUM_CORES) $(SCRIPTS)/check_m6.tcl > $(3)/m6_new.log && \
M6_PHASE=compare M6_OLD=$(3)/m6_old.txt M6_NEW=$(3)/m6_new.txt \
  openroad -no_init -exit $(SCRIPTS)/check_m6.tcl 2>&1 | tee $(3)/m6_compare.log
endef

wedge-eco-clock: wedge-eco
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) wedge-eco-clock-run

wedge-eco-clock-run:
	mkdir -p $(WEDGE_ECO2)/results $(WEDGE_ECO2)/logs $(WEDGE_ECO2)/reports $(WEDGE_ECO2)/objects
	$(call eco_clock,find)
	$(call eco_clock,hold)
	$(call eco_clock,patch)
	$(call eco_clock,route)
	$(call eco_clock,splice)
	$(call check_m6,$(WEDGE_ECO)/results/6_final.odb,$(WEDGE_ECO2)/results/5_2_route.odb,$(WEDGE_ECO2)/m6_route)
	$(call orfs,clu_wedge,$(WEDGE_ECO2),do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) wedge-m6-check wedge-eco-clock-check

# Setup at SS and hold at FF on the final database, one corner a session
wedge-eco-clock-check:
	$(call eco_clock,check,ECO_CORNER=slow ECO_CHECK_RESULTS=$(WEDGE_ECO2)/results RUN_LOG_NAME_STEM=eco_clock_check_slow)
	$(call eco_clock,check,ECO_CORNER=fast ECO_CHECK_RESULTS=$(WEDGE_ECO2)/results RUN_LOG_NAME_STEM=eco_clock_check_fast)

# The timing check seen to fail on the hold ECO's database, whose chain-end
# flop is still 48.7 ps early
wedge-eco-clock-check-case:
	if $(call eco_clock,check,ECO_CORNER=slow ECO_CHECK_RESULTS=$(WEDGE_ECO)/results \
	    RUN_LOG_NAME_STEM=eco_clock_check_case) > $(WEDGE_ECO2)/eco_clock_check_case.log 2>&1; then \
	  echo "MISSED: the clock ECO's check passed on the hold ECO's database"; exit 1; fi
	grep -q "ECO CHECK FAIL: port registers spread" $(WEDGE_ECO2)/eco_clock_check_case.log || \
	  { echo "MISSED: no spread failure on the hold ECO's database"; exit 1; }
	echo "caught the hold ECO's clock spread"

wedge-eco-clock-patch:
	$(call eco_clock,patch)

# The clearance step seen to fail where the buffer may not move at all
CLEAR_CASE := $(WEDGE_ECO2)/cases/clear_no_site

wedge-eco-clear-case:
	mkdir -p $(CLEAR_CASE)/results $(CLEAR_CASE)/logs $(CLEAR_CASE)/reports $(CLEAR_CASE)/objects
	cp $(WEDGE_ECO2)/results/eco_clock_plan.txt $(CLEAR_CASE)/results
	if $(MAKE) -f $(lastword $(MAKEFILE_LIST)) wedge-eco-clock-patch WEDGE_ECO2=$(CLEAR_CASE) \
	    ECO_CLEAR_SITES=0 ECO_CLEAR_ROWS=0 > $(CLEAR_CASE)/make.log 2>&1; then \
	  echo "MISSED clear_no_site: the buffer stayed under the held wire"; exit 1; fi
	grep -q "no clear site for eco_clock_1_1" $(CLEAR_CASE)/make.log || \
	  { echo "MISSED clear_no_site: no clearance failure"; exit 1; }
	echo "caught clear_no_site"

wedge-m6-check:
	$(call check_m6,$(WEDGE_ECO)/results/6_final.odb,$(WEDGE_ECO2)/results/6_final.odb,$(WEDGE_ECO2)/m6_final)

# The M6 check seen to fail on a database with one M6 wire added
M6_CASE := $(WEDGE_ECO2)/cases/m6_added_wire

wedge-m6-check-case:
	mkdir -p $(M6_CASE)
	CASE_IN=$(WEDGE_ECO)/results/6_final.odb CASE_OUT=$(M6_CASE)/6_final.odb \
	  openroad -no_init -exit $(ROOT_DIR)/tests/cases/m6_added_wire.tcl > $(M6_CASE)/make.log
	if ( $(call check_m6,$(WEDGE_ECO)/results/6_final.odb,$(M6_CASE)/6_final.odb,$(M6_CASE)) ) \
	    > $(M6_CASE)/check.log 2>&1; then echo "MISSED m6_added_wire: the M6 check passed"; exit 1; fi
	grep -q "M6 CHECK FAIL" $(M6_CASE)/check.log || { echo "MISSED m6_added_wire: no M6 CHECK FAIL"; exit 1; }
	echo "caught m6_added_wire"

# Slew ECO on the hold ECO's routed database: drivers of pins over their
# slew limit take their faster twin of the same footprint, then the finish
# stage and the GDS run again in a folder of their own
WEDGE_ECO3 ?= $(BUILD_DIR)/clu_wedge_eco3

.PHONY: wedge-eco-slew-run
wedge-eco-slew-run:
	mkdir -p $(WEDGE_ECO3)/results $(WEDGE_ECO3)/logs $(WEDGE_ECO3)/reports $(WEDGE_ECO3)/objects
	$(call orfs,clu_wedge,$(WEDGE_ECO),run,RUN_SCRIPT=$(SCRIPTS)/wedge_eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew \
	  ECO_RESULTS_DIR=$(WEDGE_ECO3)/results)
	$(call orfs,clu_wedge,$(WEDGE_ECO3),do-finish do-gds)

# No M6 shape of the final database in the spine band, which the top routes
# its own M6 through; seen to fail on a copy with one M6 wire added there
BAND_ODB ?= $(WEDGE_ECO3)/results/6_final.odb
BAND_DIR ?= $(WEDGE_ECO3)/band

.PHONY: wedge-band-check wedge-band-check-case
wedge-band-check:
	mkdir -p $(BAND_DIR)
	M6_PHASE=dump M6_ODB=$(BAND_ODB) M6_SHAPES=$(BAND_DIR)/m6.txt \
	  openroad -no_init -exit -threads $(NUM_CORES) $(SCRIPTS)/check_m6.tcl > $(BAND_DIR)/m6.log
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/wedge_band_check.tcl \
	  RUN_LOG_NAME_STEM=band_check BAND_ODB=$(BAND_ODB) BAND_SHAPES=$(BAND_DIR)/m6.txt)

BAND_CASE := $(WEDGE_ECO3)/cases/band_added_wire

wedge-band-check-case:
	mkdir -p $(BAND_CASE)
	CASE_IN=$(BAND_ODB) CASE_OUT=$(BAND_CASE)/6_final.odb \
	  openroad -no_init -exit $(ROOT_DIR)/tests/cases/m6_added_wire.tcl > $(BAND_CASE)/make.log
	if $(MAKE) -f $(lastword $(MAKEFILE_LIST)) wedge-band-check BAND_ODB=$(BAND_CASE)/6_final.odb \
	    BAND_DIR=$(BAND_CASE) > $(BAND_CASE)/check.log 2>&1; then \
	  echo "MISSED band_added_wire: the band check passed"; exit 1; fi
	grep -q "BAND CHECK FAIL" $(BAND_CASE)/check.log || { echo "MISSED band_added_wire: no BAND CHECK FAIL"; exit 1; }
	echo "caught band_added_wire"

# Views of the partition for the top, each corner in a session of its own:
# wedge-views from the routed database, wedge-views-place from the placed
# one (estimates, used by CI and for an early start of the top)
WEDGE_VIEW_STAGE ?= final

wedge-views-place: wedge-place
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) wedge-views-write WEDGE_VIEW_STAGE=place

wedge-views: wedge-eco
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) wedge-eco-slew-run
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) wedge-views-write WEDGE_VIEW_STAGE=final WEDGE_VIEW_DB=$(WEDGE_ECO3)

WEDGE_VIEW_DB ?= $(WEDGE)

wedge-views-write:
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/wedge_views.tcl \
	  RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow VIEW_STAGE=$(WEDGE_VIEW_STAGE) \
	  VIEW_RESULTS=$(WEDGE_VIEW_DB)/results)
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/wedge_views.tcl \
	  RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical VIEW_STAGE=$(WEDGE_VIEW_STAGE) \
	  VIEW_RESULTS=$(WEDGE_VIEW_DB)/results)
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/wedge_views.tcl \
	  RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast VIEW_STAGE=$(WEDGE_VIEW_STAGE) \
	  VIEW_RESULTS=$(WEDGE_VIEW_DB)/results)

# Placement pictures for runs/
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach m,fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(KIT_LEF)/$(m).lef)

wedge-picture: wedge-place
	$(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  PICTURE_ODB=$(WEDGE)/results/3_place.odb PICTURE_DEF=$(WEDGE)/objects/3_place.def)
	python3 $(SCRIPTS)/layout_png.py $(WEDGE)/objects/3_place.def $(ROOT_DIR)/runs/wedge_place.png \
	  400 1040 $(CELL_LEFS) $(SRAM_LEFS)

# CI: the partition through global placement, then the constraint, legality,
# supply, floorplan and scan checks
wedge-ci-place:
	$(call orfs,clu_wedge,$(CI),synth)
	$(call orfs,clu_wedge,$(CI),3_3_place_gp)
	$(call check_logs,$(CI))
	$(call check_placed,clu_wedge,$(CI),$(CI)/results/3_3_place_gp.odb,$(word 1,$(WEDGE_SDC)),1,1)
	$(call check_placed,clu_wedge,$(CI),$(CI)/results/3_3_place_gp.odb,$(word 2,$(WEDGE_SDC)),0,1)
	$(call orfs,clu_wedge,$(CI),run,RUN_SCRIPT=$(SCRIPTS)/check_floorplan.py \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CI)/results/3_3_place_gp.odb CHECK_LEGAL=0)

# Each check seen to fail on a faulty input: CASE:CHECK:WORDS, where CHECK is
# placed (check_placed.tcl with the functional SDC), floorplan
# (check_floorplan.py) or sdc_FILE (check_placed.tcl with that SDC)
CASES_DIR := $(BUILD_DIR)/cases/clu_wedge
WEDGE_CASES := macro_outside:placed:outside macro_overlap:placed:overlap \
  macro_offgrid:placed:off_the_site macro_offtrack:placed:off_the_M4_tracks macro_rotated:placed:rotated supply_open:placed:unconnected \
  macro_rotated:floorplan:not_R0 keepout_cell:floorplan:keep-out pin_side:floorplan:south_edge \
  plain_flop:floorplan:not_a_scan_flop utilization:floorplan:starting_utilization \
  slvt_share:floorplan:above_32% chain_end:floorplan:does_not_end

wedge-check-cases: wedge-place
	set -e; for entry in $(WEDGE_CASES); do \
	  IFS=: read -r name check words <<< "$$entry"; \
	  CASE=$$name CASE_IN=$(WEDGE)/results/3_place.odb CASE_DIR=$(CASES_DIR) \
	    openroad -no_init -exit $(ROOT_DIR)/tests/cases/flow_bad_partition.tcl > /dev/null; \
	  if [ $$check = placed ]; then \
	    script="RUN_SCRIPT=$(SCRIPTS)/check_placed.tcl CHECK_SDC=$(word 1,$(WEDGE_SDC)) CHECK_CONSTRAINED=1 CHECK_GRID_FLOORPLAN=0"; \
	  else script="RUN_SCRIPT=$(SCRIPTS)/check_floorplan.py"; fi; \
	  if $(call orfs,clu_wedge,$(CASES_DIR)/$$name,run,$$script RUN_LOG_NAME_STEM=check \
	      CHECK_ODB=$(CASES_DIR)/$$name/3_place.odb) \
	      > $(CASES_DIR)/$$name.$$check.log 2>&1; then \
	    echo "MISSED $$name: $$check passed"; exit 1; fi; \
	  grep -q "CHECK FAIL.*$${words//_/ }" $(CASES_DIR)/$$name.$$check.log || \
	    { echo "MISSED $$name: $$check failed without '$${words//_/ }'"; exit 1; }; \
	  echo "caught $$name by $$check"; \
	done
	set -e; for sdc in flow_sdc_unmatched:SDC flow_sdc_unconstrained:check_setup; do \
	  IFS=: read -r name words <<< "$$sdc"; \
	  if $(call check_placed,clu_wedge,$(WEDGE),$(WEDGE)/results/3_place.odb,$(ROOT_DIR)/tests/cases/$$name.sdc,1,0) \
	      > $(CASES_DIR)/$$name.log 2>&1; then echo "MISSED $$name"; exit 1; fi; \
	  grep -q "CHECK FAIL: $$words" $(CASES_DIR)/$$name.log || { echo "MISSED $$name"; exit 1; }; \
	  echo "caught $$name"; \
	done
	if $(call orfs,clu_wedge,$(WEDGE),run,RUN_SCRIPT=$(SCRIPTS)/check_floorplan.py RUN_LOG_NAME_STEM=check_layers \
	    CHECK_ODB=$(WEDGE)/results/3_place.odb MAX_ROUTING_LAYER=M7) > $(CASES_DIR)/layers.log 2>&1; then \
	  echo "MISSED routing layers"; exit 1; fi
	grep -q "CHECK FAIL: MAX_ROUTING_LAYER" $(CASES_DIR)/layers.log && echo "caught routing layers"

# Top
top-synth:
	$(call orfs,clu_top,$(TOP),synth)
	cp $(TOP)/results/1_2_yosys.v $(TOP)/results/1_synth.v

top-floorplan: top-synth
	$(call orfs,clu_top,$(TOP),floorplan)

top-place: top-floorplan
	$(call orfs,clu_top,$(TOP),place)

TOP_SDC := $(foreach mode,clu_top clu_top_shift clu_top_cl_off,$(ROOT_DIR)/flow/clu_top/$(mode).sdc)

# In shift and cl_off some clock gates have a constant input, so OpenSTA
# passes no clock through them and their registers look unclocked: those
# modes are checked for unmatched names, macros and supplies alone.
top-check: top-place
	$(call check_logs,$(TOP))
	$(call check_placed,clu_top,$(TOP),$(TOP)/results/3_place.odb,$(word 1,$(TOP_SDC)),1,0)
	$(call check_placed,clu_top,$(TOP),$(TOP)/results/3_place.odb,$(word 2,$(TOP_SDC)),0,0)
	$(call check_placed,clu_top,$(TOP),$(TOP)/results/3_place.odb,$(word 3,$(TOP_SDC)),0,0)
	$(call orfs,clu_top,$(TOP),run,RUN_SCRIPT=$(SCRIPTS)/check_floorplan.py \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(TOP)/results/3_place.odb)

TOP_CASES_DIR := $(BUILD_DIR)/cases/clu_top
TOP_CASES := partition_orient:not_MX keepout_open:PLL_keep-out clock_pin:clk wide_channel:channel_of

top-check-cases: top-place
	set -e; for entry in $(TOP_CASES); do \
	  IFS=: read -r name words <<< "$$entry"; \
	  CASE=$$name CASE_IN=$(TOP)/results/3_place.odb CASE_DIR=$(TOP_CASES_DIR) \
	    openroad -no_init -exit $(ROOT_DIR)/tests/cases/flow_bad_top.tcl > /dev/null; \
	  if $(call orfs,clu_top,$(TOP_CASES_DIR)/$$name,run,RUN_SCRIPT=$(SCRIPTS)/check_floorplan.py \
	      RUN_LOG_NAME_STEM=check CHECK_ODB=$(TOP_CASES_DIR)/$$name/3_place.odb) \
	      > $(TOP_CASES_DIR)/$$name.log 2>&1; then echo "MISSED $$name"; exit 1; fi; \
	  grep -q "CHECK FAIL.*$${words//_/ }" $(TOP_CASES_DIR)/$$name.log || \
	    { echo "MISSED $$name: no '$${words//_/ }'"; exit 1; }; \
	  echo "caught $$name"; \
	done

top-congestion: top-place
	$(call orfs,clu_top,$(TOP),run,RUN_SCRIPT=$(SCRIPTS)/top_route_estimate.tcl \
	  RUN_LOG_NAME_STEM=route_estimate ROUTE_ODB=$(TOP)/results/3_place.odb ROUTE_ITERATIONS=30)

top-picture: top-place
	$(call orfs,clu_top,$(TOP),run,RUN_SCRIPT=$(SCRIPTS)/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  PICTURE_ODB=$(TOP)/results/3_place.odb PICTURE_DEF=$(TOP)/objects/3_place.def)
	python3 $(SCRIPTS)/layout_png.py $(TOP)/objects/3_place.def $(ROOT_DIR)/runs/top_place.png \
	  800 826 $(CELL_LEFS) $(WEDGE)/views/clu_wedge.lef

# Picture of the routed top, from its final DEF
top-route-picture:
	python3 $(SCRIPTS)/layout_png.py $(TOP)/results/6_final.def $(ROOT_DIR)/runs/top_route.png \
	  800 856 $(CELL_LEFS) $(WEDGE)/views/clu_wedge.lef

top-report: top-place
	$(call orfs,clu_top,$(TOP),run,RUN_SCRIPT=$(SCRIPTS)/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed REPORT_ODB=$(TOP)/results/3_place.odb)

top-cts: top-place
	$(call orfs,clu_top,$(TOP),cts)

top-route: top-cts
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-route-run

# Global route by the project's own stage script, then the flow's detailed
# route and fill
top-route-run: top-global-route
	$(call orfs,clu_top,$(TOP),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Clock spread at the port registers, clock slew and slack on the global
# route's parasitics, one corner a session
.PHONY: top-clock-report
top-clock-report:
	for corner in slow typical fast; do \
	  $(call orfs,clu_top,$(TOP),run,RUN_SCRIPT=$(SCRIPTS)/top_clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_report_$$corner CLOCK_REPORT_CORNER=$$corner \
	    CLOCK_REPORT_ODB=$(TOP)/results/5_1_grt.odb CLOCK_REPORT_PARASITICS=route) || exit 1; \
	done

.PHONY: top-global-route
top-global-route:
	$(call orfs,clu_top,$(TOP),run,RUN_SCRIPT=$(SCRIPTS)/top_global_route_stage.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt)

top-final: top-route
	$(call orfs,clu_top,$(TOP),finish)

# The top's stages from the placed database on, each run as the flow's own
# step so that a change to the configuration does not send the flow back to
# synthesis: the tree, the global and detailed route, the finish and the GDS
.PHONY: top-cts-run top-final-run top-from-place
top-cts-run:
	$(call orfs,clu_top,$(TOP),do-cts)

top-final-run:
	$(call orfs,clu_top,$(TOP),do-finish do-gds)

# Nets that bear a scan_out port's name after the chains were stitched
# again, renamed on the routed database (top_port_nets.tcl). The tree stage
# renames them itself from the next tree stage on; top_cts_4 ran before.
.PHONY: top-port-nets
top-port-nets:
	PORT_NETS_IN=$(TOP)/results/5_route.odb PORT_NETS_OUT=$(TOP)/results/5_route.odb \
	  openroad -no_init -exit $(SCRIPTS)/top_port_nets.tcl | grep FLW

# Post-route ECO of the top (top_eco.tcl), after the port-net renaming and
# before the finish, in ECO_ROUNDS rounds. The routed database is kept as
# 5_4_eco_in.odb, and is taken again from 5_route.odb only when that is not
# an ECO's result (5_4_eco.odb of the one-round ECO included), so that a
# second run starts from the routed database too. Before each round its
# input's parasitics are extracted, and its result is measured, by
# top_eco_report.tcl, one corner a session:
# setup and slew at SS, hold at FF. Round n writes 5_4_eco_n.odb; the last
# becomes 5_route.odb, which top-final-run reads. One round serves: in
# signoff_run_3 the first round's database signed off at +5.9 ps of setup
# and +7.0 ps of hold (top_final_7), and the second round's route ended with
# 922 markers after a DRT-1231 retry.
ECO_ROUNDS ?= 1
ECO_ROUTE_ATTEMPTS ?= 4
# Nets that the markers of the input's route name are routed with guides
# on these layers over their pins grown by this halo (um), and nets of the
# markers that the round's route leaves are routed again so with the halo
# doubled at each attempt (top_eco.tcl)
ECO_RETRY_LAYERS ?= M5 M6 M7
ECO_RETRY_HALO ?= 10
# Port registers more than this many ps early get delay buffers, and
# those more than ECO_PORT_LATE late lose stages of their own chain (ps)
ECO_PORT_EARLY ?= 30
ECO_PORT_LATE ?= 40
# Repair margins on the extracted wires: slew and load (%), setup (ps)
ECO_SLEW_MARGIN ?= 0
ECO_SETUP_MARGIN ?= 20
# Drivers of pins above this slew are upsized (ps, limit 320)
ECO_UPSIZE_SLEW ?= 272
# Passes of that upsizing, one step of drive strength each
ECO_UPSIZE_STEPS ?= 3
# Nets with a pin still above this slew after the upsizing (ps), at least
# this many loads and a span within ECO_LONG_NET get repeaters from
# repair_design at this slew margin (%), every other net kept from it,
ECO_SPLIT_SLEW ?= 300
ECO_SPLIT_FANOUT ?= 16
ECO_SPLIT_MARGIN ?= 5
# and a wire length limit (um), which spreads the repeaters along the wire
ECO_SPLIT_WIRE ?= 15
# Scale of the signal wire estimate for nets that a round changes: the
# upper quartiles of routed over estimated resistance (1.18) and
# capacitance (1.40) on the 725 nets above 10 fF that top_eco_4 routed
# again (eco_calibration_1)
ECO_WIRE_SCALE_R ?= 1.2
ECO_WIRE_SCALE_C ?= 1.4
# Scan-enable nets of flops within this distance of a changed cell are
# routed again (um). At 10 um, 268 of them (40 to 57 pins each) were routed
# again in the spine of signoff_run_4 and the route stuck at 325 markers
# for its last 23 iterations, nearly all on those nets against the rails.
ECO_SE_HALO ?= 2
# Repeaters from repair_design and repair_timing (1), or none (0)
ECO_REPEATERS ?= 0
# Reset feed: gate inputs grouped within this distance, repeaters at this
# step (um)
ECO_RESET_CLUSTER ?= 40
ECO_RESET_STEP ?= 60
# Clock gate skew: hold kept at the gate and its registers, guard for the
# next stage (ps), and stages at most
ECO_GATE_HOLD_MARGIN ?= 10
ECO_GATE_GUARD ?= 10
ECO_GATE_STAGES ?= 6
# Nets longer than this keep their routes: no upsizing of their drivers,
# no setup or hold repair on them (um)
ECO_LONG_NET ?= 50
# Setup repairs in the ECO round: reset feed, clock gate skew and
# repair_timing (1), or slew, load and hold only (0), leaving setup to
# top-eco-vt, which moves nothing (top_eco_10 tried 0)
ECO_SETUP ?= 0
# Detailed route of the ECO: every signal net again from its guides (1),
# or only the changed nets around the others (0), which ended with markers
# or on pins without access point in top_eco_8, 9 and 10
ECO_ROUTE_ALL ?= 1

ECO_LAST := 5_4_eco_$(ECO_ROUNDS)

# eco_report STAGE CORNER
define eco_report
$(call orfs,clu_top,$(TOP),run,RUN_SCRIPT=$(SCRIPTS)/top_eco_report.tcl RUN_LOG_NAME_STEM=$(1)_report_$(2) \
  ECO_REPORT_LABEL=$(1) ECO_REPORT_CORNER=$(2) ECO_REPORT_ODB=$(1).odb ECO_REPORT_SDC=5_route.sdc \
  ECO_REPORT_SPEF=$(TOP)/objects/$(1).spef)
endef

.PHONY: top-eco
top-eco:
	routed=1; for result in $(TOP)/results/5_4_eco.odb $(TOP)/results/5_4_eco_[0-9].odb $(TOP)/results/5_4_eco_vt.odb; do \
	  if [ -f $$result ] && cmp -s $(TOP)/results/5_route.odb $$result; then routed=0; fi; \
	done; \
	if [ $$routed = 1 ]; then cp $(TOP)/results/5_route.odb $(TOP)/results/5_4_eco_in.odb; fi
	rm -f $(TOP)/objects/5_4_eco*.spef $(TOP)/results/5_4_eco_[0-9]*.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  input=5_4_eco_$$((round - 1)); drc=$(TOP)/reports/$${input}_drc.rpt; \
	  [ $$round -gt 1 ] || { input=5_4_eco_in; drc=$(TOP)/reports/5_route_drc.rpt; }; \
	  $(call eco_report,$${input},slow) && \
	  $(call eco_report,$${input},fast) && \
	  $(call orfs,clu_top,$(TOP),run,RUN_SCRIPT=$(SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    ECO_IN=$$input ECO_OUT=5_4_eco_$$round ECO_SPEF=$(TOP)/objects/$$input.spef \
	    ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) 'ECO_RETRY_LAYERS=$(ECO_RETRY_LAYERS)' ECO_RETRY_HALO=$(ECO_RETRY_HALO) \
	    ECO_IN_DRC=$$drc \
	    ECO_PORT_EARLY=$(ECO_PORT_EARLY) ECO_PORT_LATE=$(ECO_PORT_LATE) \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_UPSIZE_SLEW=$(ECO_UPSIZE_SLEW) ECO_UPSIZE_STEPS=$(ECO_UPSIZE_STEPS) \
	    ECO_SPLIT_SLEW=$(ECO_SPLIT_SLEW) ECO_SPLIT_FANOUT=$(ECO_SPLIT_FANOUT) ECO_SPLIT_MARGIN=$(ECO_SPLIT_MARGIN) ECO_SPLIT_WIRE=$(ECO_SPLIT_WIRE) ECO_WIRE_SCALE_R=$(ECO_WIRE_SCALE_R) \
	    ECO_WIRE_SCALE_C=$(ECO_WIRE_SCALE_C) ECO_SE_HALO=$(ECO_SE_HALO) \
	    ECO_REPEATERS=$(ECO_REPEATERS) ECO_RESET_CLUSTER=$(ECO_RESET_CLUSTER) ECO_RESET_STEP=$(ECO_RESET_STEP) \
	    ECO_GATE_HOLD_MARGIN=$(ECO_GATE_HOLD_MARGIN) ECO_GATE_GUARD=$(ECO_GATE_GUARD) \
	    ECO_GATE_STAGES=$(ECO_GATE_STAGES) ECO_LONG_NET=$(ECO_LONG_NET) ECO_SETUP=$(ECO_SETUP) \
	    ECO_ROUTE_ALL=$(ECO_ROUTE_ALL)) || exit 1; \
	done
	$(call eco_report,$(ECO_LAST),slow)
	$(call eco_report,$(ECO_LAST),fast)
	cp $(TOP)/results/$(ECO_LAST).odb $(TOP)/results/5_route.odb

# Setup by threshold voltage alone on the ECO's result (top_eco_vt.tcl):
# no cell moves and nothing is routed again. Endpoints below the setup
# margin (ps) get their path's cells swapped, and swaps on paths below the
# hold margin (ps) at FF go back. 5_route.odb becomes this stage's result,
# which top-eco knows as one of its own, so a rerun of top-eco without a
# new route starts from 5_4_eco_in.odb.
ECO_VT_SETUP_MARGIN ?= 20
ECO_VT_HOLD_MARGIN ?= 10
# Port registers later than this after the mean get the fastest threshold
# voltage on their own clock chain (ps; the limit is 47.05), and drivers of
# pins above this slew get it too (ps; the limit is 320)
ECO_VT_PORT_LATE ?= 40
ECO_VT_SLEW ?= 300
# Clock gates whose enables have less setup than this take the next faster
# threshold voltage (ps)
ECO_VT_GATE_MARGIN ?= 5
# Passes of the setup swaps, each over the worst path of every endpoint
# still below the setup margin
ECO_VT_PASSES ?= 4

.PHONY: top-eco-vt
top-eco-vt:
	rm -f $(TOP)/objects/5_4_eco_vt.spef $(TOP)/results/5_4_eco_vt.odb
	$(call orfs,clu_top,$(TOP),run,RUN_SCRIPT=$(SCRIPTS)/top_eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
	  ECO_VT_IN=$(ECO_LAST) ECO_VT_OUT=5_4_eco_vt ECO_VT_SPEF=$(TOP)/objects/$(ECO_LAST).spef \
	  ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) \
	  ECO_VT_PORT_LATE=$(ECO_VT_PORT_LATE) ECO_VT_SLEW=$(ECO_VT_SLEW) ECO_VT_GATE_MARGIN=$(ECO_VT_GATE_MARGIN) \
	  ECO_VT_PASSES=$(ECO_VT_PASSES))
	$(call eco_report,5_4_eco_vt,slow)
	$(call eco_report,5_4_eco_vt,fast)
	cp $(TOP)/results/5_4_eco_vt.odb $(TOP)/results/5_route.odb

top-from-place:
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-cts-run
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-route-run
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-port-nets
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-eco
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-eco-vt
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-final-run
