# clu_wedge partition on OpenROAD-flow-scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))))/..)
ROOT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR  := $(FLOW_HOME)/platforms/asap7

export PLATFORM        = asap7
export DESIGN_NAME     = clu_wedge
export DESIGN_NICKNAME = clu_wedge

# Sources
WEDGE_MODULES = clu_pkg clu_wedge clu_wedge_input clu_fill clu_hist_banks clu_cell_buffers \
  clu_seed_finder clu_assign clu_distance clu_min_tree clu_accumulate clu_record_store \
  clu_readout clu_wedge_output clu_clock_gate clu_sram_256x64 clu_regfile_128x64 clu_regfile_32x46
RTL_DIR ?= $(ROOT_DIR)/rtl
WEDGE_FILES ?= $(foreach m,$(WEDGE_MODULES),$(RTL_DIR)/$(m).sv)
export VERILOG_FILES      = $(WEDGE_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_DIR)/clu_wedge/clu_wedge.sdc

# Macros
MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(KIT_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
# ABC's area script maps for delay. The default script keeps a path's depth
# only to the full period, so the accumulate adders came out as ripple chains
# 60 ps short of the stage budget.
export ABC_AREA               ?= 1
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL     = 0

# Corners for repair: slow for setup, fast for hold, macros in both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Sized for 54% utilization from the synthesized area (standard cells after
# the scan swap, macros and taps). The width is a multiple of 0.432 um and
# the height of 8.64 um, so that sites, rows and M5 to M7 tracks repeat
# across the die and the mirrored copies at the top stay on grid.
export DIE_AREA          ?= 0 0 78.192 216.000
export CORE_AREA         ?= 0.432 1.080 77.760 214.920
# The strip along the spine edge (y = 0 here, mirrored in the lower row) is
# kept free of M6, supply and signal alike, for the top's east-west M6. It
# holds the port registers and the readout rows; every macro stands above it.
export SPINE_BAND_HEIGHT  = 21.6
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/wedge_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/wedge_macros.tcl
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 1.08
export TAP_ROW_MIN_WIDTH  = 14
export TAPCELL_TCL        = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/scripts/wedge_pdn.tcl
export PRE_PDN_TCL        = $(FLOW_DIR)/scripts/wedge_band.tcl
# pdngen's M4-M5 vias over the SRAMs' supply bars, made legal on their own
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/wedge_sram_vias.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supply_connect.tcl
export SCAN_CHAINS = clk {0 1 2 3}
# Hold repair margin over the 8 ps uncertainty: near the margin, hold slack
# lost up to 9.9 ps from the tree stage's estimate to the routed extraction
# on release 1.0's tree and up to 8.4 ps on the balanced one (hold_drift_1)
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree: repair waits for the tree, since the port budgets follow it
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export TIMING_SDC             = $(SDC_FILE)

# Routing
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/scripts/wedge_band_release.tcl
