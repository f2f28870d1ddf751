# Gated groups, leaves and SRAM clocks balanced against the free registers
source [file join [file dirname [info script]] wedge_clock_balance.tcl]

# Scan chains again, by leaf and clock arrival
source [file join [file dirname [info script]] wedge_scan_order.tcl]

# Timing repair after the tree. The port budgets count from the mean clock
# arrival at the port registers, so the SDC is read again once the tree
# exists; SDC_FILE is unset at this stage, hence TIMING_SDC.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
