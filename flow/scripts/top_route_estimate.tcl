# Congestion reading of the placed top (ROUTE_ODB): a global route on the
# flow's layers, with the top's own layer settings, reported and not kept.
# The clock is not built yet, so its unbuffered nets are left out.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ROUTE_ODB)
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set stem [file rootname [file tail $::env(ROUTE_ODB)]]
global_route -skip_large_fanout_nets 1000 -allow_congestion -verbose \
  -congestion_iterations $::env(ROUTE_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
