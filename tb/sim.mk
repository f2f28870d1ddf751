# Icarus runs beside the Verilator bench
#   make -f tb/sim.mk reset-x                     four-state reset runs on the RTL
#   make -f tb/sim.mk reset-x-bad                 the same on RTL with one reset taken out, must fail
#   make -f tb/sim.mk scan-wedge WEDGE_DB=...     shift through the partition's chains
#   make -f tb/sim.mk scan-top TOP_DB=... WEDGE_DB=...
#   make -f tb/sim.mk scan-bad                    a broken chain and a late scan_en, each must fail
#   make -f tb/sim.mk scan-top-bad                pwr_cl_iso and one clamp without their scan terms
#   make -f tb/sim.mk power-cycle-gl TOP_DB=... WEDGE_DB=...      VDD_CL cuts on the final netlists
#   make -f tb/sim.mk power-cycle-gl-bad TOP_DB=... WEDGE_DB=...  the same with one clamp held open, must fail
#   make -f tb/sim.mk bench-lead-bad              Verilator bench on RTL with a short pwr_cl_iso lead, must fail

SIM_DIR     ?= build/sim
SIM_DESIGN  ?= designs/clu_top.json
SIM_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_MODELS  := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v
IVERILOG    := iverilog -g2012

.PHONY: reset-x reset-x-bad scan-wedge scan-top scan-bad scan-top-bad power-cycle-gl power-cycle-gl-bad \
  bench-lead-bad FORCE

# Four-state reset runs

RESET_X_DIR       := $(SIM_DIR)/reset_x
RESET_X_SCENARIOS := both core apb power
RESET_X_CYCLES    ?= 1500
RESET_X_BAD_DIR   := $(SIM_DIR)/reset_x_bad
RESET_X_BAD_PATCH := tests/cases/reset_x_no_read_pointer_reset.patch

$(SIM_DIR)/power_loss.vpi: tb/power_loss.c
	mkdir -p $(SIM_DIR)
	cd $(SIM_DIR) && iverilog-vpi --name=power_loss $(abspath $<) > /dev/null

# Icarus 13 prints a "sorry" line for every constant select in an always_comb
# block. These only widen the block's sensitivity, so a failed build shows
# the other lines.
$(RESET_X_DIR)/sim.vvp: $(SIM_RTL) $(SIM_MODELS) tb/kit_cells.sv tb/reset_x_tb.sv
	mkdir -p $(RESET_X_DIR)
	$(IVERILOG) -o $@ -s clu_reset_x_tb $^ > $(RESET_X_DIR)/build.log 2>&1 \
	  || (grep -v "sorry: constant selects" $(RESET_X_DIR)/build.log | head -n 20; exit 1)

$(RESET_X_DIR)/%.log: $(RESET_X_DIR)/sim.vvp $(SIM_DIR)/power_loss.vpi FORCE
	vvp -M $(SIM_DIR) -mpower_loss $< +scenario=$* +cycles=$(RESET_X_CYCLES) > $@ 2>&1 || true
	@grep -h "^SUMMARY" $@ || true

reset-x: $(RESET_X_SCENARIOS:%=$(RESET_X_DIR)/%.log)
	@failed=0; for scenario in $(RESET_X_SCENARIOS); do \
	  last=$$(tail -n 2 $(RESET_X_DIR)/$$scenario.log | grep "^RESET-X"); \
	  echo "$$scenario: $${last:-no result}"; \
	  [ "$$last" = "RESET-X PASS" ] || failed=1; \
	done; exit $$failed

reset-x-bad: $(SIM_DIR)/power_loss.vpi
	rm -rf $(RESET_X_BAD_DIR)
	mkdir -p $(RESET_X_BAD_DIR)
	cp -r rtl $(RESET_X_BAD_DIR)/rtl
	patch -p1 -d $(RESET_X_BAD_DIR) < $(RESET_X_BAD_PATCH)
	$(IVERILOG) -o $(RESET_X_BAD_DIR)/sim.vvp -s clu_reset_x_tb \
	  $(SIM_RTL:%=$(RESET_X_BAD_DIR)/%) $(SIM_MODELS) tb/kit_cells.sv tb/reset_x_tb.sv \
	  > $(RESET_X_BAD_DIR)/build.log 2>&1
	vvp -M $(SIM_DIR) -mpower_loss $(RESET_X_BAD_DIR)/sim.vvp +scenario=core > $(RESET_X_BAD_DIR)/core.log 2>&1 || true
	@grep -m 3 "is unknown" $(RESET_X_BAD_DIR)/core.log || true
	@if tail -n 2 $(RESET_X_BAD_DIR)/core.log | grep -qx "RESET-X FAIL" \
	    && grep -q "is unknown" $(RESET_X_BAD_DIR)/core.log; then \
	  echo "caught: $(RESET_X_BAD_PATCH)"; \
	else echo "MISSED: $(RESET_X_BAD_PATCH)"; exit 1; fi

# Scan shift on netlists written from the databases

SCAN_DIR ?= $(SIM_DIR)/scan
WEDGE_DB ?= build/flow/clu_wedge/results/3_place.odb
TOP_DB   ?= build/flow/clu_top/results/3_place.odb

$(SCAN_DIR)/cells.v: tb/kit_models.py
	mkdir -p $(SCAN_DIR)
	python3 $< --out $@

$(SCAN_DIR)/clu_wedge.v: $(WEDGE_DB) tb/scan_chains.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_DB=$(WEDGE_DB) SCAN_NETLIST=$@ SCAN_CHAIN_FILE=$(SCAN_DIR)/clu_wedge.chains \
	  openroad -no_init -exit tb/scan_chains.tcl > $(SCAN_DIR)/clu_wedge.trace.log 2>&1 \
	  || (grep -m 5 "ERROR" $(SCAN_DIR)/clu_wedge.trace.log; exit 1)
	@grep "FLW-006" $(SCAN_DIR)/clu_wedge.trace.log

$(SCAN_DIR)/clu_top.v: $(TOP_DB) tb/scan_chains.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_DB=$(TOP_DB) SCAN_NETLIST=$@ SCAN_CHAIN_FILE=$(SCAN_DIR)/clu_top.chains \
	  SCAN_PROBE_FILE=$(SCAN_DIR)/clu_top_probes.svh \
	  openroad -no_init -exit tb/scan_chains.tcl > $(SCAN_DIR)/clu_top.trace.log 2>&1 \
	  || (grep -m 5 "ERROR" $(SCAN_DIR)/clu_top.trace.log; exit 1)
	@grep "FLW-006" $(SCAN_DIR)/clu_top.trace.log

# one compile and run: $(1) name, $(2) netlists, $(3) defines, $(4) plusargs
define scan_run
	$(IVERILOG) $(3) -o $(SCAN_DIR)/$(1).vvp -s clu_scan_shift_tb $(SCAN_DIR)/cells.v $(2) $(SIM_MODELS) \
	  tb/scan_shift_tb.sv > $(SCAN_DIR)/$(1).build.log 2>&1 \
	  || (grep -v "ifnone with an edge" $(SCAN_DIR)/$(1).build.log | head -n 20; exit 1)
	vvp $(SCAN_DIR)/$(1).vvp $(4) > $(SCAN_DIR)/$(1).log 2>&1 || true
	@grep -h "^CHAIN\|^PWR_CL_ISO\|^ISOLATION" $(SCAN_DIR)/$(1).log | tail -n 40 || true
	@tail -n 2 $(SCAN_DIR)/$(1).log | grep "^SCAN" || echo "$(1): no result"
endef

scan-wedge: $(SCAN_DIR)/cells.v $(SCAN_DIR)/clu_wedge.v
	$(call scan_run,wedge,$(SCAN_DIR)/clu_wedge.v,,+chains=$(SCAN_DIR)/clu_wedge.chains)
	@tail -n 2 $(SCAN_DIR)/wedge.log | grep -qx "SCAN PASS"

scan-top: $(SCAN_DIR)/cells.v $(SCAN_DIR)/clu_wedge.v $(SCAN_DIR)/clu_top.v
	$(call scan_run,top,$(SCAN_DIR)/clu_top.v $(SCAN_DIR)/clu_wedge.v,-DSCAN_TOP -I$(SCAN_DIR),\
	  +chains=$(SCAN_DIR)/clu_top.chains +partition_chains=$(SCAN_DIR)/clu_wedge.chains)
	@tail -n 2 $(SCAN_DIR)/top.log | grep -qx "SCAN PASS"

# The broken netlist keeps the chain list of the good database.
scan-bad: $(SCAN_DIR)/cells.v $(SCAN_DIR)/clu_wedge.v
	python3 tests/cases/scan_broken_chain.py $(SCAN_DIR)/clu_wedge.v $(SCAN_DIR)/clu_wedge_broken.v
	$(call scan_run,wedge_broken,$(SCAN_DIR)/clu_wedge_broken.v,,+chains=$(SCAN_DIR)/clu_wedge.chains)
	@tail -n 2 $(SCAN_DIR)/wedge_broken.log | grep -qx "SCAN FAIL" && grep -q "chain [0-9]*, shift" $(SCAN_DIR)/wedge_broken.log \
	  && echo "caught: broken chain" || { echo "MISSED: broken chain"; exit 1; }
	$(call scan_run,wedge_late,$(SCAN_DIR)/clu_wedge.v,,+chains=$(SCAN_DIR)/clu_wedge.chains \
	  $(shell cat tests/cases/scan_en_late.args))
	@tail -n 2 $(SCAN_DIR)/wedge_late.log | grep -qx "SCAN FAIL" && grep -q "scan_en changed" $(SCAN_DIR)/wedge_late.log \
	  && echo "caught: late scan_en" || { echo "MISSED: late scan_en"; exit 1; }

# Shortened runs on faulty copies of the top netlist, each judged by its own
# message: pwr_cl_iso fails at the first strobe, the clamp once the pattern
# has passed partition 2's chain 1 (chain 9).
scan-top-bad: $(SCAN_DIR)/cells.v $(SCAN_DIR)/clu_wedge.v $(SCAN_DIR)/clu_top.v
	python3 tests/cases/scan_top_faults.py iso $(SCAN_DIR)/clu_top.v $(SCAN_DIR)/clu_top_iso.v
	$(call scan_run,top_iso,$(SCAN_DIR)/clu_top_iso.v $(SCAN_DIR)/clu_wedge.v,-DSCAN_TOP -I$(SCAN_DIR),\
	  +chains=$(SCAN_DIR)/clu_top.chains +partition_chains=$(SCAN_DIR)/clu_wedge.chains +max_shifts=20)
	@grep -q "pwr_cl_iso is" $(SCAN_DIR)/top_iso.log && tail -n 2 $(SCAN_DIR)/top_iso.log | grep -qx "SCAN FAIL" \
	  && echo "caught: pwr_cl_iso without scan_mode" || { echo "MISSED: pwr_cl_iso without scan_mode"; exit 1; }
	python3 tests/cases/scan_top_faults.py clamp $(SCAN_DIR)/clu_top.v $(SCAN_DIR)/clu_top_clamp.v
	$(call scan_run,top_clamp,$(SCAN_DIR)/clu_top_clamp.v $(SCAN_DIR)/clu_wedge.v,-DSCAN_TOP -I$(SCAN_DIR),\
	  +chains=$(SCAN_DIR)/clu_top.chains +partition_chains=$(SCAN_DIR)/clu_wedge.chains +max_shifts=1600)
	@grep -q "chain 9, shift" $(SCAN_DIR)/top_clamp.log && tail -n 2 $(SCAN_DIR)/top_clamp.log | grep -qx "SCAN FAIL" \
	  && echo "caught: clamp without scan_en" || { echo "MISSED: clamp without scan_en"; exit 1; }

# Power-cycle simulation on the final netlists

PCYCLE_DIR  ?= $(SIM_DIR)/power_cycle_gl
PCYCLE_CASE ?= tests/cases/power_cycle
PCYCLE_RUNS ?= fill,readout restore,alert ready,unwarned late
PCYCLE_VPI  := $(PCYCLE_DIR)/power_loss.vpi $(PCYCLE_DIR)/power_cycle_gl.vpi
PCYCLE_VVP  := vvp -M $(PCYCLE_DIR) -mpower_loss -mpower_cycle_gl

# The scan section's defaults are the placed databases, so these runs take
# their databases from the command line only.
pcycle_databases = $(if $(filter file,$(origin TOP_DB) $(origin WEDGE_DB)),\
  $(error power-cycle-gl needs TOP_DB and WEDGE_DB of the final databases))

$(PCYCLE_DIR)/cells.v: tb/kit_models.py
	mkdir -p $(PCYCLE_DIR)
	python3 $< --out $@

$(PCYCLE_DIR)/%.vpi: tb/%.c
	mkdir -p $(PCYCLE_DIR)
	cd $(PCYCLE_DIR) && iverilog-vpi --name=$* $(abspath $<) > /dev/null

# $(1) database
define pcycle_netlist
	$(pcycle_databases)
	mkdir -p $(PCYCLE_DIR)
	rm -f $@
	printf 'read_db %s\nwrite_verilog %s\nexit\n' $(1) $@ | openroad -no_init > $@.log 2>&1
	@test -s $@ || (grep -m 5 "ERROR" $@.log; echo "no netlist from $(1)"; exit 1)
endef

$(PCYCLE_DIR)/clu_top.v: $(TOP_DB)
	$(call pcycle_netlist,$(TOP_DB))

$(PCYCLE_DIR)/clu_wedge.v: $(WEDGE_DB)
	$(call pcycle_netlist,$(WEDGE_DB))

# $(1) name, $(2) top netlist
define pcycle_build
	$(IVERILOG) -o $(PCYCLE_DIR)/$(1).vvp -s clu_power_cycle_gl_tb $(PCYCLE_DIR)/cells.v $(2) $(PCYCLE_DIR)/clu_wedge.v \
	  $(SIM_MODELS) tb/power_cycle_gl_tb.sv > $(PCYCLE_DIR)/$(1).build.log 2>&1 \
	  || (grep -v "ifnone with an edge" $(PCYCLE_DIR)/$(1).build.log | head -n 20; exit 1)
endef

$(PCYCLE_DIR)/sim.vvp: $(PCYCLE_DIR)/cells.v $(PCYCLE_DIR)/clu_top.v $(PCYCLE_DIR)/clu_wedge.v $(SIM_MODELS) tb/power_cycle_gl_tb.sv
	$(call pcycle_build,sim,$(PCYCLE_DIR)/clu_top.v)

# Each word of PCYCLE_RUNS is one run with its cuts in order, and two runs go
# side by side. The run ready,unwarned has a latch-up late in the wait for
# ready, then a cut there without an alert, which the regulator must refuse.
# The run late cuts VDD_CL in the last cycle of pwr_cl_iso high and lowers
# pwr_cl_good ISO_LEAD - 3 cycles later, one more than the regulator contract
# allows, for the pin's late settling.
power-cycle-gl: $(PCYCLE_DIR)/sim.vvp $(PCYCLE_VPI)
	$(pcycle_databases)
	@printf '%s\n' $(PCYCLE_RUNS) | xargs -P 2 -I RUN sh -c 'log=$(PCYCLE_DIR)/$$(echo RUN | tr , _).log; \
	  start=$$(date +%s); $(PCYCLE_VVP) $(PCYCLE_DIR)/sim.vvp +case=$(PCYCLE_CASE) +cuts=RUN > $$log 2>&1; \
	  echo "WALL $$(( $$(date +%s) - start )) s" >> $$log'
	@failed=0; for run in $(PCYCLE_RUNS); do \
	  log=$(PCYCLE_DIR)/$$(echo $$run | tr , _).log; \
	  grep -h "^RESTORE\|^SUMMARY\|^WALL" $$log; \
	  last=$$(grep "^POWER-CYCLE" $$log | tail -n 1); \
	  echo "$$run: $${last:-no result}"; \
	  [ "$$last" = "POWER-CYCLE PASS" ] || failed=1; \
	done; exit $$failed

# One cut on a copy of the top netlist whose clamp on partition 5's
# cell_buffer_free is held open. The run is cut short, so it can only fail,
# and it must fail on an always-on flop that goes unknown.
power-cycle-gl-bad: $(PCYCLE_DIR)/cells.v $(PCYCLE_DIR)/clu_top.v $(PCYCLE_DIR)/clu_wedge.v $(PCYCLE_VPI)
	$(pcycle_databases)
	python3 tests/cases/power_cycle_gl_bypass.py $(PCYCLE_DIR)/clu_top.v $(PCYCLE_DIR)/clu_top_bypass.v
	$(call pcycle_build,bypass,$(PCYCLE_DIR)/clu_top_bypass.v)
	$(PCYCLE_VVP) $(PCYCLE_DIR)/bypass.vvp +case=$(PCYCLE_CASE) +cuts=fill +max_slots=900 \
	  > $(PCYCLE_DIR)/bypass.log 2>&1 || true
	@grep -m 3 "always-on flops and latches unknown\|^UNKNOWN" $(PCYCLE_DIR)/bypass.log || true
	@if grep -q "always-on flops and latches unknown" $(PCYCLE_DIR)/bypass.log \
	    && grep "^POWER-CYCLE" $(PCYCLE_DIR)/bypass.log | tail -n 1 | grep -qx "POWER-CYCLE FAIL"; then \
	  echo "caught: clamp of u_wedge5 cell_buffer_free held open"; \
	else echo "MISSED: clamp of u_wedge5 cell_buffer_free held open"; exit 1; fi

# Bench run power_cycle on copies of the RTL whose pwr_cl_iso falls 8 and 6
# cycles before the ready clamps open. Each must fail on the lead dated from
# the run state's start and on a cut that reached the controller after the
# ready clamps had opened.
LEAD_BAD_DIR     := $(SIM_DIR)/lead_bad
LEAD_BAD_PATCHES := tests/cases/power_lead_8.patch tests/cases/power_lead_6.patch

bench-lead-bad:
	@failed=0; for patch in $(LEAD_BAD_PATCHES); do \
	  dir=$(LEAD_BAD_DIR)/$$(basename $$patch .patch); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -s -p1 -d $$dir < $$patch || exit 1; \
	  $(MAKE) --no-print-directory -f tb/bench.mk $$dir/run.power_cycle.log BENCH_DIR=$$dir \
	    BENCH_RTL="$(SIM_RTL:%=$$dir/%)" > $$dir/make.log 2>&1 || { tail -n 5 $$dir/make.log; exit 1; }; \
	  log=$$dir/run.power_cycle.log; \
	  grep -m 2 "ready clamps opened" $$log; \
	  if grep -v "^- \|^$$" $$log | tail -n 1 | grep -q "^BENCH FAIL power_cycle" \
	      && grep -q "after pwr_cl_iso fell, not" $$log \
	      && grep -q "after the ready clamps had opened" $$log; then \
	    echo "caught: $$patch"; \
	  else echo "MISSED: $$patch"; failed=1; fi; \
	done; exit $$failed

FORCE:
