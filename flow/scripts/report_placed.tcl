# Timing and size of a placed database (REPORT_ODB) at both corners, with
# placement parasitics; written to REPORTS_DIR/placed_*.rpt

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set stem [file rootname [file tail $::env(REPORT_ODB)]]
set report $::env(REPORTS_DIR)/placed_$stem.rpt
set stream [open $report w]

puts $stream "setup WNS slow [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $stream "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $stream "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $stream "setup violators [sta::endpoint_violation_count max]"

set cells 0
set area 0.0
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  regexp {_(SL|L|R)$} [$master getName] -> flavor
  dict incr flavors $flavor
}
puts $stream "cells $cells (no macros, taps)"
puts $stream [format "cell area %.0f um2" $area]
dict for {flavor count} $flavors {
  puts $stream [format "Vt %s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $stream

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/placed_${stem}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/placed_${stem}_hold.rpt
report_tns
report_wns
puts [exec cat $report]
