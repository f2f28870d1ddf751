# Project checks beside sign-off: clamps, flat timing, IR maps, the
# partition's own IR drop and the top's, the pin and bump maps, and the
# faulty inputs that each must fail on. Called from the repository root:
#   make -f flow/checks.mk clamps flat-timing ir-maps ir-partition ir-top
#   make -f flow/checks.mk pin-map bump-map check-cases

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
ROOT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCRIPTS   := $(ROOT_DIR)/flow/scripts
CASES     := $(ROOT_DIR)/tests/cases
CHECKS_DIR ?= $(ROOT_DIR)/build/checks
PYTHON    ?= python3
THREADS   ?= 2

KIT_LEF  := $(FLOW_HOME)/platforms/asap7/lef
TOP_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
WEDGE_VIEWS ?= $(ROOT_DIR)/build/flow/clu_wedge/views

SIGNOFF_TOP   ?= $(ROOT_DIR)/build/signoff/clu_top
SIGNOFF_WEDGE ?= $(ROOT_DIR)/build/signoff/clu_wedge

.PHONY: clamps flat-timing flat-timing-early ir-maps ir-partition ir-top top-bumps pin-map bump-map check-cases clamp-cases \
        flat-cases ir-cases bump-cases ir-partition-cases ir-top-cases map-cases

# Clamps: a database, or a Verilog netlist read with the kit's LEFs and the
# partition's abstract
CLAMP_NETLIST ?= $(ROOT_DIR)/build/flow/clu_top/results/6_final.odb

clamps:
	mkdir -p $(CHECKS_DIR)
	CLAMP_NETLIST=$(CLAMP_NETLIST) CLAMP_LEFS="$(TOP_LEFS) $(WEDGE_VIEWS)/clu_wedge.lef" \
	  openroad -no_init -exit $(SCRIPTS)/check_clamps.tcl | tee $(CHECKS_DIR)/clamps.log

# Flat timing. The cell libraries are the platform's own lists for the
# design's threshold flavors, taken from the flow.
platform_list = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT_DIR)/flow/clu_top/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(CHECKS_DIR)/platform print-$(1) | sed 's/^[^:]*: //')
# Each list is asked for once, on first use
LIBS_SS = $(eval LIBS_SS := $$(call platform_list,WC_NLDM_LIB_FILES))$(LIBS_SS)
LIBS_FF = $(eval LIBS_FF := $$(call platform_list,BC_NLDM_LIB_FILES))$(LIBS_FF)
FLAT = FLAT_LIBS_SS="$(LIBS_SS)" FLAT_LIBS_FF="$(LIBS_FF)" \
  $(PYTHON) $(SCRIPTS)/report_flat_timing.py --jobs $(THREADS)

flat-timing:
	$(FLAT) --top $(SIGNOFF_TOP) --partition $(SIGNOFF_WEDGE) --out $(CHECKS_DIR)/flat

# Before sign-off has run: netlists of any stage, with ideal wires and clocks
FLAT_TOP_NETLIST   ?= $(ROOT_DIR)/build/flow/clu_top/results/1_synth.v
FLAT_WEDGE_NETLIST ?= $(CHECKS_DIR)/clu_wedge_place.v
FLAT_WEDGE_ODB     ?= $(ROOT_DIR)/build/flow/clu_wedge/results/3_place.odb

FLAT_TOP_ODB       ?= $(ROOT_DIR)/build/flow/clu_top/results/3_place.odb
level_odb = $(if $(filter clu_top,$(1)),$(FLAT_TOP_ODB),$(FLAT_WEDGE_ODB))

.SECONDEXPANSION:
$(CHECKS_DIR)/%_place.v: $$(call level_odb,$$*)
	mkdir -p $(CHECKS_DIR)
	echo 'read_db $<; write_verilog $@' > $(CHECKS_DIR)/write_$*.tcl
	openroad -no_init -exit $(CHECKS_DIR)/write_$*.tcl > $(CHECKS_DIR)/write_$*.log

flat-timing-early: $(FLAT_WEDGE_NETLIST)
	$(FLAT) --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_WEDGE_NETLIST) \
	  --no-parasitics --ideal-clocks --out $(CHECKS_DIR)/flat_early

# Bump sites of the top as sign-off's power sources (the specification's
# bump plan), from the top's floorplan with its grid. The output is
# committed; sign-off's configuration includes it.
BUMP_ODB  ?= $(ROOT_DIR)/build/flow/clu_top/results/2_floorplan.odb
BUMP_TOML ?= $(ROOT_DIR)/signoff/clu_top.bumps.toml
top-bumps:
	BUMP_ODB=$(BUMP_ODB) BUMP_TOML=$(BUMP_TOML) openroad -no_init -exit $(SCRIPTS)/top_bumps.tcl \
	  | tee $(CHECKS_DIR)/top_bumps.log | grep '^BUMPS'

# Pin map of the top by edge and its bump map by site, as tables for the
# integration notes. PIN_RUN names the run in the table's first line.
PIN_ODB ?= $(ROOT_DIR)/build/flow/clu_top/results/6_final.odb
PIN_RUN ?= $(PIN_ODB)

pin-map:
	mkdir -p $(CHECKS_DIR)
	PIN_ODB=$(PIN_ODB) PIN_RUN="$(PIN_RUN)" PIN_OUT=$(CHECKS_DIR)/pins.rst \
	  openroad -no_init -exit $(SCRIPTS)/report_pins.tcl | tee $(CHECKS_DIR)/pins.log | grep '^PINS'

bump-map:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) $(SCRIPTS)/report_bumps.py $(BUMP_TOML) --out $(CHECKS_DIR)/bumps.rst

# IR maps of every rail at both levels, and the drop at each partition. The
# partition's own grid is VDD, which the top joins to VDD_CL.
WEDGES := $(shell echo u_wedge{0..7} | tr ' ' ,)
TOP_RAILS := VDD_CL,VDD_AON,VSS
WEDGE_RAILS := VDD_CL,VSS
PARTITION_RAILS := VDD,VSS

ir-maps:
	$(PYTHON) $(SCRIPTS)/report_ir_maps.py $(SIGNOFF_TOP)/ir --nets $(TOP_RAILS) \
	  --instances $(WEDGES) --instance-nets $(WEDGE_RAILS) --out $(CHECKS_DIR)/ir/clu_top
	$(PYTHON) $(SCRIPTS)/report_ir_maps.py $(SIGNOFF_WEDGE)/ir --nets $(PARTITION_RAILS) \
	  --out $(CHECKS_DIR)/ir/clu_wedge

# Static drop inside the partition over its own M6 supply pins, with each
# SRAM at the specification's IR power and every other instance at its power
# in sign-off's workload run. The limit and the SRAM figures come from the
# locked limits. IR_SRAM_POWER=added puts the SRAM figures on top of their
# Liberty power, as sign-off does, to compare the two setups.
WEDGE_LIMITS := $(ROOT_DIR)/signoff/clu_wedge.limits.toml
read_limits = $(shell $(PYTHON) -c 'import tomllib; \
  limits = tomllib.load(open("$(WEDGE_LIMITS)", "rb")); print($(1))')
IR_LIMIT_PCT ?= $(call read_limits,limits["limits"]["ir_drop_pct"])
IR_SRAM_MW   ?= $(call read_limits,*["%s %s" % item for item in limits["power"]["macro_mw"].items()])
IR_ODB       ?= $(ROOT_DIR)/build/flow/clu_wedge_eco3/results/6_final.odb
IR_POWER     ?= $(SIGNOFF_WEDGE)/power/instances.tsv
IR_SUPPLY    ?= 0.7
IR_SRAM_POWER ?= budget
IR_DIR       ?= $(CHECKS_DIR)/ir_partition
# report_ir ODB OUT_DIR LIMIT_PCT
report_ir = IR_ODB=$(1) IR_OUT=$(2) IR_LIMIT_PCT=$(3) IR_POWER=$(IR_POWER) \
  IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_SUPPLY=$(IR_SUPPLY) \
  IR_SRAM_MW="$(IR_SRAM_MW)" IR_SRAM_POWER=$(IR_SRAM_POWER) IR_THREADS=$(THREADS) \
  openroad -no_init -exit $(SCRIPTS)/report_ir.tcl

ir-partition:
	mkdir -p $(IR_DIR)
	$(call report_ir,$(IR_ODB),$(IR_DIR),$(IR_LIMIT_PCT)) | tee $(IR_DIR)/ir.log
	grep -q '^IR PASS' $(IR_DIR)/ir.log

# Static drop of the top, fed at the bump sites of the specification, with
# each partition's power spread evenly over the contacts of the top grid on
# its supply pins. Cell power comes from a top sign-off folder's workload
# table (IR_TOP_SIGNOFF; make signoff passes its own). Each partition draws
# the locked limits' macro power of clu_wedge, the specification's figure;
# with IR_TOP_PARTITION_MW set empty, sign-off's macro power is shared out
# equally between them instead.
TOP_LIMITS       := $(ROOT_DIR)/signoff/clu_top.limits.toml
IR_TOP_ODB       ?= $(ROOT_DIR)/build/flow/clu_top/results/6_final.odb
IR_TOP_SIGNOFF   ?= $(ROOT_DIR)/build/signoff/clu_top
IR_TOP_BUMPS     ?= $(ROOT_DIR)/signoff/clu_top.bumps.toml
IR_TOP_LIMIT_PCT ?= $(shell $(PYTHON) -c 'import tomllib; \
  print(tomllib.load(open("$(TOP_LIMITS)", "rb"))["limits"]["ir_drop_pct"])')
IR_TOP_DIR       ?= $(CHECKS_DIR)/ir_top
IR_TOP_PARTITION_MW ?= $(shell $(PYTHON) -c 'import tomllib; \
  print(tomllib.load(open("$(TOP_LIMITS)", "rb"))["power"]["macro_mw"]["clu_wedge"])')
top_figure = $(shell $(PYTHON) -c 'import json; \
  print(json.load(open("$(IR_TOP_SIGNOFF)/report.json"))["figures"]["$(1)"])')
IR_TOP_SOURCES = $(shell $(PYTHON) -c 'import tomllib; \
  sources = tomllib.load(open("$(IR_TOP_BUMPS)", "rb"))["power"]["sources"]; \
  print(" ".join("%s %s %s %s" % (net, *point) for net, points in sources.items() for point in points))')

ir-top:
	mkdir -p $(IR_TOP_DIR)
	@test -f $(IR_TOP_SIGNOFF)/report.json || \
	  { echo "IR FAIL: no top sign-off report in $(IR_TOP_SIGNOFF) (set IR_TOP_SIGNOFF)" | tee $(IR_TOP_DIR)/ir.log; exit 1; }
	IR_TOP_ODB=$(IR_TOP_ODB) IR_TOP_POWER=$(IR_TOP_SIGNOFF)/power/instances.tsv \
	  IR_TOP_POWER_MW=$(call top_figure,power_mw) IR_TOP_MACRO_MW=$(call top_figure,macro_power_mw) \
	  IR_TOP_PARTITION_MW=$(IR_TOP_PARTITION_MW) IR_TOP_SOURCES="$(IR_TOP_SOURCES)" \
	  IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_SUPPLY=$(IR_SUPPLY) IR_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) \
	  IR_OUT=$(IR_TOP_DIR) IR_THREADS=$(THREADS) \
	  openroad -no_init -exit $(SCRIPTS)/top_ir.tcl | tee $(IR_TOP_DIR)/ir.log
	grep -q '^IR PASS' $(IR_TOP_DIR)/ir.log

# Faulty inputs. Each run must fail, and with the expected words.
# expect_fail LOG WORDS COMMAND
define expect_fail
if $(3) > $(1) 2>&1; then echo "MISSED: $(1) passed"; exit 1; fi; \
grep -q -- "$(2)" $(1) || { echo "MISSED: $(1) failed without '$(2)'"; exit 1; }; \
echo "caught: $(notdir $(basename $(1)))"
endef

# The supply case needs a database with its supplies connected
CLAMP_CASE_ODB ?= $(ROOT_DIR)/build/flow/clu_top/results/1_synth.odb
CLAMP_SUPPLY_CASE_ODB ?= $(ROOT_DIR)/build/flow/clu_top/results/3_place.odb
CASE_DIR := $(CHECKS_DIR)/cases

clamp-cases:
	mkdir -p $(CASE_DIR)
	@set -e; for name in clamp_bypass clamp_buffer; do \
	  CASE=$$name CASE_IN=$(CLAMP_CASE_ODB) CASE_DIR=$(CASE_DIR) \
	    openroad -no_init -exit $(CASES)/checks_bad_netlist.tcl > $(CASE_DIR)/$$name.make.log; \
	  for netlist in $$name.odb $$name.v; do \
	    $(call expect_fail,$(CASE_DIR)/$$netlist.log,CHECK FAIL: clamps: 1 unclamped,\
	      $(MAKE) --no-print-directory -f $(ROOT_DIR)/flow/checks.mk clamps CLAMP_NETLIST=$(CASE_DIR)/$$netlist \
	        CHECKS_DIR=$(CASE_DIR)/$$netlist.run); \
	  done; \
	done
	CASE=clamp_supply CASE_IN=$(CLAMP_SUPPLY_CASE_ODB) CASE_DIR=$(CASE_DIR) \
	  openroad -no_init -exit $(CASES)/checks_bad_netlist.tcl > $(CASE_DIR)/clamp_supply.make.log
	@$(call expect_fail,$(CASE_DIR)/clamp_supply.log,supplied from VDD_CL,\
	  $(MAKE) --no-print-directory -f $(ROOT_DIR)/flow/checks.mk clamps CLAMP_NETLIST=$(CASE_DIR)/clamp_supply.odb \
	    CHECKS_DIR=$(CASE_DIR)/clamp_supply.run)

# Estimated parasitics of both placed levels, and a partition copy that
# lacks one net in a hundred. The top netlist must be the placed one here,
# so that the names in its SPEF match.
FLAT_CASE_TOP_NETLIST ?= $(CHECKS_DIR)/clu_top_place.v
FLAT_CASE_TOP_SPEF ?= $(CASE_DIR)/clu_top_estimate.spef
FLAT_CASE_WEDGE_SPEF := $(CASE_DIR)/clu_wedge_estimate.spef

$(CASE_DIR)/%_estimate.spef: $$(call level_odb,$$*)
	mkdir -p $(CASE_DIR)
	SPEF_ODB=$< \
	  SPEF_LIBS="$(LIBS_SS) $(if $(filter clu_top,$*),$(WEDGE_VIEWS)/clu_wedge_ss.lib)" \
	  SPEF_OUT=$@ openroad -no_init -exit $(CASES)/checks_estimate_spef.tcl > $(CASE_DIR)/$*_estimate.log

FLAT_CASE = $(FLAT) --top-netlist $(FLAT_CASE_TOP_NETLIST) --modes func --corners SS --ideal-clocks

flat-cases: $(FLAT_WEDGE_NETLIST) $(FLAT_CASE_TOP_NETLIST) $(FLAT_CASE_TOP_SPEF) $(FLAT_CASE_WEDGE_SPEF)
	CASE=flat_unconnected CASE_IN=$(FLAT_WEDGE_ODB) CASE_DIR=$(CASE_DIR) \
	  openroad -no_init -exit $(CASES)/checks_bad_netlist.tcl > $(CASE_DIR)/flat_unconnected.make.log
	@$(call expect_fail,$(CASE_DIR)/flat_unconnected.log,cell inputs are not driven,\
	  $(FLAT_CASE) --partition-netlist $(CASE_DIR)/flat_unconnected.v --no-parasitics \
	    --out $(CASE_DIR)/flat_unconnected)
	@$(call expect_fail,$(CASE_DIR)/flat_missing_spef.log,missing_wedge.spef does not exist,\
	  $(FLAT_CASE) --partition-netlist $(FLAT_WEDGE_NETLIST) \
	    --spef SS:$(FLAT_CASE_TOP_SPEF):$(CASE_DIR)/missing_wedge.spef --out $(CASE_DIR)/flat_missing_spef)
	@$(call expect_fail,$(CASE_DIR)/flat_partial_spef.log,loaded nets have no parasitics,\
	  $(FLAT_CASE) --partition-netlist $(FLAT_WEDGE_NETLIST) \
	    --spef SS:$(FLAT_CASE_TOP_SPEF):$(basename $(FLAT_CASE_WEDGE_SPEF))_partial.spef \
	    --out $(CASE_DIR)/flat_partial_spef)
	@$(call expect_fail,$(CASE_DIR)/flat_no_spef.log,parasitics are given for,\
	  $(FLAT_CASE) --partition-netlist $(FLAT_WEDGE_NETLIST) --out $(CASE_DIR)/flat_no_spef)
	@$(call expect_fail,$(CASE_DIR)/flat_signoff_folder.log,final.v does not exist,\
	  $(FLAT) --top $(CASE_DIR)/no_signoff_top --partition $(CASE_DIR)/no_signoff_wedge \
	    --out $(CASE_DIR)/flat_signoff_folder)

ir-cases:
	rm -rf $(CASE_DIR)/ir_missing_column
	mkdir -p $(CASE_DIR)/ir_missing_column
	cp $(CASES)/ir_top/*.csv $(CASE_DIR)/ir_missing_column/
	cp $(CASES)/ir_missing_column/*.csv $(CASE_DIR)/ir_missing_column/
	$(PYTHON) $(SCRIPTS)/report_ir_maps.py $(CASES)/ir_top --nets $(TOP_RAILS) \
	  --instances $(WEDGES) --instance-nets $(WEDGE_RAILS) --out $(CASE_DIR)/ir_top > $(CASE_DIR)/ir_top.log
	@$(call expect_fail,$(CASE_DIR)/ir_missing_column.log,IR FAIL: .*VSS.voltage.csv: header,\
	  $(PYTHON) $(SCRIPTS)/report_ir_maps.py $(CASE_DIR)/ir_missing_column --nets $(TOP_RAILS) \
	    --instances $(WEDGES) --instance-nets $(WEDGE_RAILS) --out $(CASE_DIR)/ir_missing_column_maps)

# Bump sites on the floorplan before its grid, which has no supply nets yet
BUMP_CASE_ODB ?= $(ROOT_DIR)/build/flow/clu_top/results/2_3_floorplan_tapcell.odb
bump-cases:
	mkdir -p $(CASE_DIR)
	@$(call expect_fail,$(CASE_DIR)/bumps_no_grid.log,no supply net VDD_CL,\
	  BUMP_ODB=$(BUMP_CASE_ODB) BUMP_TOML=$(CASE_DIR)/bumps_no_grid.toml \
	    openroad -no_init -exit $(SCRIPTS)/top_bumps.tcl)

# The synthesized top, whose pins are not placed yet, and the bump file
# without its VDD_AON sources
PIN_CASE_ODB ?= $(ROOT_DIR)/build/flow/clu_top/results/1_synth.odb

map-cases:
	mkdir -p $(CASE_DIR)
	@$(call expect_fail,$(CASE_DIR)/pins_unplaced.log,PINS FAIL: .* has 0 placed pin shapes,\
	  $(MAKE) --no-print-directory -f $(ROOT_DIR)/flow/checks.mk pin-map PIN_ODB=$(PIN_CASE_ODB) \
	    CHECKS_DIR=$(CASE_DIR)/pins_unplaced)
	$(PYTHON) $(CASES)/ir_top_bumps.py $(BUMP_TOML) $(CASE_DIR)/bumps_no_aon.toml --net VDD_AON
	@$(call expect_fail,$(CASE_DIR)/bumps_no_aon.log,BUMPS FAIL: .* no bump source for VDD_AON,\
	  $(MAKE) --no-print-directory -f $(ROOT_DIR)/flow/checks.mk bump-map BUMP_TOML=$(CASE_DIR)/bumps_no_aon.toml \
	    CHECKS_DIR=$(CASE_DIR)/bumps_no_aon)

check-cases: clamp-cases flat-cases ir-cases ir-partition-cases ir-top-cases bump-cases map-cases hold-report-case \
  worst-paths-case hold-drift-case

# A partition copy without the VSS pins, and one without its core M5 straps
# of VDD in the east half. The straps case runs both copies at 1.5 %, since
# the intact partition already misses 0.45 %. The intact one must pass there
# and the copy must fail.
IR_CASE_LIMIT_PCT := 1.5

ir-partition-cases:
	mkdir -p $(CASE_DIR)
	@set -e; for name in ir_no_pins ir_east_straps; do \
	  CASE=$$name CASE_IN=$(IR_ODB) CASE_OUT=$(CASE_DIR)/$$name.odb \
	    openroad -no_init -exit $(CASES)/ir_bad_grid.tcl > $(CASE_DIR)/$$name.make.log; \
	done
	@$(call expect_fail,$(CASE_DIR)/ir_no_pins.log,IR FAIL: VSS has no placed pin shape,\
	  $(call report_ir,$(CASE_DIR)/ir_no_pins.odb,$(CASE_DIR)/ir_no_pins,$(IR_LIMIT_PCT)))
	$(call report_ir,$(IR_ODB),$(CASE_DIR)/ir_intact,$(IR_CASE_LIMIT_PCT)) > $(CASE_DIR)/ir_intact.log 2>&1 \
	  && grep -q '^IR PASS' $(CASE_DIR)/ir_intact.log \
	  || { echo "MISSED: the intact partition fails at $(IR_CASE_LIMIT_PCT) %"; exit 1; }
	@$(call expect_fail,$(CASE_DIR)/ir_east_straps.log,IR FAIL: worst drop,\
	  $(call report_ir,$(CASE_DIR)/ir_east_straps.odb,$(CASE_DIR)/ir_east_straps,$(IR_CASE_LIMIT_PCT)))

# Faulty inputs of the top's check: the bump file without the VDD_AON
# sources, a database copy without the M7 straps over u_wedge3, and the bump
# file without the VDD_CL sources east of x = 200 um. The last runs both the
# intact top and the faulty bumps at 3 %, between the intact top's 0.87 %
# and the faulty bumps' 6.02 % (top_route_6 after its ECO). The intact top
# must pass there and the faulty bumps must fail.
IR_TOP_CASE_LIMIT_PCT := 3
IR_TOP_CASE = $(MAKE) --no-print-directory -f $(ROOT_DIR)/flow/checks.mk ir-top

ir-top-cases:
	mkdir -p $(CASE_DIR)
	$(PYTHON) $(CASES)/ir_top_bumps.py $(IR_TOP_BUMPS) $(CASE_DIR)/ir_top_no_aon.toml --net VDD_AON
	$(PYTHON) $(CASES)/ir_top_bumps.py $(IR_TOP_BUMPS) $(CASE_DIR)/ir_top_east_bumps.toml --net VDD_CL --east-of 200
	CASE_IN=$(IR_TOP_ODB) CASE_OUT=$(CASE_DIR)/ir_top_no_straps.odb CASE_PARTITION=u_wedge3 \
	  openroad -no_init -exit $(CASES)/ir_top_bad_grid.tcl > $(CASE_DIR)/ir_top_no_straps.make.log
	@$(call expect_fail,$(CASE_DIR)/ir_top_no_aon.log,IR FAIL: no bump source for VDD_AON,\
	  $(IR_TOP_CASE) IR_TOP_BUMPS=$(CASE_DIR)/ir_top_no_aon.toml IR_TOP_DIR=$(CASE_DIR)/ir_top_no_aon)
	@$(call expect_fail,$(CASE_DIR)/ir_top_no_straps.log,IR FAIL: u_wedge3/.* has no contact with the .* grid,\
	  $(IR_TOP_CASE) IR_TOP_ODB=$(CASE_DIR)/ir_top_no_straps.odb IR_TOP_DIR=$(CASE_DIR)/ir_top_no_straps)
	$(IR_TOP_CASE) IR_TOP_LIMIT_PCT=$(IR_TOP_CASE_LIMIT_PCT) IR_TOP_DIR=$(CASE_DIR)/ir_top_intact \
	  > $(CASE_DIR)/ir_top_intact.log 2>&1 \
	  || { echo "MISSED: the intact top fails at $(IR_TOP_CASE_LIMIT_PCT) %"; exit 1; }
	@$(call expect_fail,$(CASE_DIR)/ir_top_east_bumps.log,IR FAIL: worst drop,\
	  $(IR_TOP_CASE) IR_TOP_LIMIT_PCT=$(IR_TOP_CASE_LIMIT_PCT) IR_TOP_BUMPS=$(CASE_DIR)/ir_top_east_bumps.toml \
	    IR_TOP_DIR=$(CASE_DIR)/ir_top_east_bumps)

# Hold buffers of one database by the path that each chain fixes, at FF on
# the level's functional flow SDC, and its cells by function. Power at TT
# by the same groups comes from sign-off's table of the workload's power by
# instance (HOLD_POWER_TABLE, power/instances.tsv of a sign-off folder), or
# from the workload's activity, a VCD or SAIF with the scope of the level's
# instance in it.
HOLD_LEVEL          ?= clu_wedge
HOLD_ODB            ?= $(ROOT_DIR)/build/flow/$(HOLD_LEVEL)/results/4_cts.odb
HOLD_SDC            ?= $(ROOT_DIR)/flow/$(HOLD_LEVEL)/$(HOLD_LEVEL).sdc
HOLD_SPEF           ?=
HOLD_OUT            ?= $(CHECKS_DIR)/hold/$(HOLD_LEVEL)
HOLD_ACTIVITY       ?=
HOLD_ACTIVITY_SCOPE ?=
HOLD_POWER_TABLE    ?=

.PHONY: hold-report hold-report-case

# hold_session PHASE: one corner in an ORFS session of its own
define hold_session
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT_DIR)/flow/$(HOLD_LEVEL)/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(HOLD_OUT)/work RESULTS_DIR=$(HOLD_OUT)/work LOG_DIR=$(HOLD_OUT) \
  REPORTS_DIR=$(HOLD_OUT)/work OBJECTS_DIR=$(HOLD_OUT)/work NUM_CORES=$(THREADS) WEDGE_VIEWS=$(WEDGE_VIEWS) \
  run RUN_SCRIPT=$(SCRIPTS)/report_hold_buffers.tcl RUN_LOG_NAME_STEM=$(1) HOLD_PHASE=$(1) \
  HOLD_LEVEL=$(HOLD_LEVEL) HOLD_ODB=$(HOLD_ODB) HOLD_SDC=$(HOLD_SDC) HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(HOLD_OUT) \
  HOLD_ACTIVITY=$(HOLD_ACTIVITY) HOLD_ACTIVITY_SCOPE=$(HOLD_ACTIVITY_SCOPE) HOLD_POWER_TABLE=$(HOLD_POWER_TABLE)
endef

# A session that stops leaves its marker out, and the report then fails
# with the session's error
hold-report:
	mkdir -p $(HOLD_OUT)
	rm -f $(HOLD_OUT)/*.csv $(HOLD_OUT)/*.done $(HOLD_OUT)/*.txt $(HOLD_OUT)/*.log
	$(call hold_session,timing) > /dev/null || true
	$(if $(HOLD_ACTIVITY)$(HOLD_POWER_TABLE),$(call hold_session,power) > /dev/null || true)
	$(PYTHON) $(SCRIPTS)/report_hold_buffers.py $(HOLD_OUT) $(if $(HOLD_ACTIVITY)$(HOLD_POWER_TABLE),--power) \
	  | tee $(HOLD_OUT)/report.txt

# The report seen to fail on a copy of the database in which one chain's
# last hold buffer drives nothing
HOLD_CASE_DIR := $(CASE_DIR)/hold_report

hold-report-case:
	mkdir -p $(HOLD_CASE_DIR)
	CASE_IN=$(HOLD_ODB) CASE_OUT=$(HOLD_CASE_DIR)/open_chain.odb \
	  openroad -no_init -exit $(CASES)/hold_report_bad.tcl > $(HOLD_CASE_DIR)/open_chain.make.log
	@$(call expect_fail,$(HOLD_CASE_DIR)/open_chain.log,HOLD REPORT FAIL: 1 chain ends without a sink,\
	  $(MAKE) --no-print-directory -f $(ROOT_DIR)/flow/checks.mk hold-report HOLD_ODB=$(HOLD_CASE_DIR)/open_chain.odb \
	    HOLD_OUT=$(HOLD_CASE_DIR)/open_chain)

# Hold slack at FF on the same endpoints, from the estimate that the tree
# stage's repair used to the extracted wires of the routed database, for the
# endpoints that repair left near its margin; the margin of each level is
# set from it (HOLD_DRIFT_LEVEL clu_wedge or clu_top)
HOLD_DRIFT_LEVEL    ?= clu_wedge
HOLD_DRIFT_TREE_ODB ?= $(ROOT_DIR)/build/flow/$(HOLD_DRIFT_LEVEL)/results/4_cts.odb
HOLD_DRIFT_ODB      ?= $(ROOT_DIR)/build/flow/$(HOLD_DRIFT_LEVEL)/results/6_final.odb
HOLD_DRIFT_SPEF     ?= $(basename $(HOLD_DRIFT_ODB)).spef
HOLD_DRIFT_MARGIN   ?= 10
HOLD_DRIFT_DIR      ?= $(CHECKS_DIR)/hold_drift/$(HOLD_DRIFT_LEVEL)
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HOLD_DRIFT_LIBS = $(LIBS_FF) $(if $(filter clu_top,$(HOLD_DRIFT_LEVEL)),$(WEDGE_VIEWS)/clu_wedge_ff.lib,\
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(KIT_LIB)/$(macro).lib))
HOLD_DRIFT_CLOCK_WIRE = $(if $(filter clu_top,$(HOLD_DRIFT_LEVEL)),-layers {M2 M3 M4 M5},-layer M5)
# hold_endpoints ODB SPEF OUT
hold_endpoints = HOLD_ENDPOINT_ODB=$(1) HOLD_ENDPOINT_SPEF=$(2) HOLD_ENDPOINT_OUT=$(3) \
  HOLD_ENDPOINT_SDC=$(ROOT_DIR)/flow/$(HOLD_DRIFT_LEVEL)/$(HOLD_DRIFT_LEVEL).sdc \
  HOLD_ENDPOINT_LIBS="$(HOLD_DRIFT_LIBS)" HOLD_ENDPOINT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  HOLD_ENDPOINT_CLOCK_WIRE="$(HOLD_DRIFT_CLOCK_WIRE)" \
  openroad -no_init -exit -threads $(THREADS) $(SCRIPTS)/report_hold_endpoints.tcl

.PHONY: hold-drift hold-drift-case
hold-drift:
	mkdir -p $(HOLD_DRIFT_DIR)
	$(call hold_endpoints,$(HOLD_DRIFT_TREE_ODB),,$(HOLD_DRIFT_DIR)/tree.csv) > $(HOLD_DRIFT_DIR)/tree.log
	$(call hold_endpoints,$(HOLD_DRIFT_ODB),$(HOLD_DRIFT_SPEF),$(HOLD_DRIFT_DIR)/routed.csv) > $(HOLD_DRIFT_DIR)/routed.log
	$(PYTHON) $(SCRIPTS)/report_hold_drift.py $(HOLD_DRIFT_DIR)/tree.csv $(HOLD_DRIFT_DIR)/routed.csv \
	  --margin $(HOLD_DRIFT_MARGIN) | tee $(HOLD_DRIFT_DIR)/drift.txt
	grep -q '^HOLD DRIFT PASS' $(HOLD_DRIFT_DIR)/drift.txt


# Worst paths of one level's database: five setup paths at SS and five hold
# paths at FF in each of the modes of signoff/LEVEL.toml, with the clock
# arrival at launch and capture, one openroad session a mode and corner.
# WORST_ODB defaults to the database that sign-off reads. The parasitics are
# WORST_SIGNOFF/parasitics/SS.spef and FF.spef, which sign-off extracts from
# that database, unless WORST_SPEF names one SPEF for both corners. Before
# routing, WORST_ESTIMATE=1 times a placed database on estimated wires
# (labelled as such). WORST_RUN names the run in the excerpt for runs/.
WORST_LEVEL    ?= clu_wedge
WORST_ODB      ?=
WORST_SPEF     ?=
WORST_SIGNOFF  ?= $(ROOT_DIR)/build/signoff/$(WORST_LEVEL)
WORST_ESTIMATE ?=
WORST_RUN      ?=
WORST_OUT      ?= $(CHECKS_DIR)/worst/$(WORST_LEVEL)
WORST = FLAT_LIBS_SS="$(LIBS_SS)" FLAT_LIBS_FF="$(LIBS_FF)" \
  $(PYTHON) $(SCRIPTS)/report_worst_paths.py --threads $(THREADS)
worst_inputs = --level $(1) $(if $(WORST_ODB),--odb $(WORST_ODB)) \
  $(if $(filter clu_top,$(1)),--var wedge_views=$(WEDGE_VIEWS)) \
  $(if $(WORST_ESTIMATE),--estimate,$(if $(WORST_SPEF),--spef $(WORST_SPEF),--signoff $(WORST_SIGNOFF)))

.PHONY: worst-paths worst-paths-case

worst-paths:
	mkdir -p $(WORST_OUT)
	$(WORST) $(call worst_inputs,$(WORST_LEVEL)) $(if $(WORST_RUN),--run "$(WORST_RUN)") --out $(WORST_OUT) \
	  | tee $(WORST_OUT)/worst.log
	grep -q '^WORST PATHS PASS' $(WORST_OUT)/worst.log

# A SPEF that is not there, an SDC without a clock, and one whose clock
# constrains no path, each on the partition's database placed after its tree
# with estimated wires
WORST_CASE_ODB ?= $(ROOT_DIR)/build/flow/clu_wedge/results/4_cts.odb
WORST_CASE = $(WORST) --level clu_wedge --odb $(WORST_CASE_ODB) --corners SS

worst-paths-case:
	mkdir -p $(CASE_DIR)
	printf '# no clock\nset_load 10 [all_outputs]\n' > $(CASE_DIR)/worst_no_clock.sdc
	printf '# clk with every path from it false\ncreate_clock -name clk -period 941 [get_ports clk]\nset_false_path -from [get_clocks clk]\n' \
	  > $(CASE_DIR)/worst_no_path.sdc
	for name in no_clock no_path; do \
	  printf '[[mode]]\nname = "func"\nsdc = ["%s"]\n' $(CASE_DIR)/worst_$$name.sdc > $(CASE_DIR)/worst_$$name.toml; \
	done
	@$(call expect_fail,$(CASE_DIR)/worst_missing_spef.log,WORST PATHS FAIL: SPEF .*worst_missing.spef does not exist,\
	  $(WORST_CASE) --spef $(CASE_DIR)/worst_missing.spef --out $(CASE_DIR)/worst_missing_spef)
	@$(call expect_fail,$(CASE_DIR)/worst_no_clock.log,WORST PATHS FAIL: func SS: the SDC defines no clock,\
	  $(WORST_CASE) --config $(CASE_DIR)/worst_no_clock.toml --estimate --out $(CASE_DIR)/worst_no_clock)
	@$(call expect_fail,$(CASE_DIR)/worst_no_path.log,WORST PATHS FAIL: func SS: 0 setup paths found,\
	  $(WORST_CASE) --config $(CASE_DIR)/worst_no_path.toml --estimate --out $(CASE_DIR)/worst_no_path)

# The drift seen to fail when the routed database shares too few endpoints
# with the tree stage (here the routed table holds one endpoint)
hold-drift-case:
	mkdir -p $(CASE_DIR)/hold_drift
	$(call hold_endpoints,$(HOLD_DRIFT_TREE_ODB),,$(CASE_DIR)/hold_drift/tree.csv) > $(CASE_DIR)/hold_drift/tree.log
	head -n 2 $(CASE_DIR)/hold_drift/tree.csv > $(CASE_DIR)/hold_drift/one_endpoint.csv
	@$(call expect_fail,$(CASE_DIR)/hold_drift/one_endpoint.log,HOLD DRIFT FAIL: only .* endpoints near the margin,\
	  $(PYTHON) $(SCRIPTS)/report_hold_drift.py $(CASE_DIR)/hold_drift/tree.csv $(CASE_DIR)/hold_drift/one_endpoint.csv)
