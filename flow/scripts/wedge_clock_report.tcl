# Clock arrivals of the partition by clock gate, leaf and SRAM, at the
# corners of CORNERS, for the database CLOCK_REPORT_ODB
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] wedge_clock_groups.tcl]
source [file join [file dirname [info script]] top_clock_measure.tcl]
set label [file rootname [file tail $::env(CLOCK_REPORT_ODB)]]

# Every leaf on a line of its own with CLOCK_REPORT_LEAVES=1
report_clock_groups $label [expr {[info exists ::env(CLOCK_REPORT_LEAVES)] && $::env(CLOCK_REPORT_LEAVES)}]
report_clock_spread $label

# Hold endpoints under the flow's repair margin
report_hold_by_pin $label $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
