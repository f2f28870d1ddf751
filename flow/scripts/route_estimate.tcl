# Congestion reading of a placed database (ROUTE_ODB): a global route on the
# flow's layers without the clock tree, reported and not kept
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ROUTE_ODB)
source $::env(FASTROUTE_TCL)
set stem [file rootname [file tail $::env(ROUTE_ODB)]]
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
