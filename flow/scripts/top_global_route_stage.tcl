# Global route stage of the top, in place of the flow's own. The flow's
# stage routes again after its repairs without -allow_congestion, and with
# the spine's overflow left for the detailed router that stops it
# (GRT-0116), even with those repairs skipped.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
source [file join [file dirname [info script]] top_clock_cells.tcl]
source [file join [file dirname [info script]] top_clock_measure.tcl]

proc route_design {} {
  set access_args ""
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$access_args
  log_cmd global_route -congestion_report_file $::global_route_congestion_report \
    {*}$::env(GLOBAL_ROUTE_ARGS)
}

proc report_route_timing {label} {
  puts "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach kind {max min} {
    puts "$label: [sta::endpoint_violation_count $kind] endpoints fail [expr {$kind eq "max" ? "setup" : "hold"}]"
  }
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_clock_spread $label
}

# First route
route_design
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
report_route_timing "first route"

# The tree's own cells stay where they stand. Port registers are trimmed
# after routing (top_eco.tcl): trimmed here, between the first route's
# estimate and the repairs, the repairs stopped on stale parasitics
# (EST-0104, top_route_6a and 6b).
set tree_cells [clock_cells]

# Repair on the first route's parasitics. Nets that the repairs change or
# add are estimated from placement, every other net keeps its route, so no
# net is routed again during the repairs: routed incrementally, each
# repaired net took a route of its own and 2,000 nets took 3 minutes
# (top_route_1).
est::set_parasitics_src placement
# The stage loads no dont-use list of its own: without it, hold repair put
# 431 of the kit's HB4xp67 delay cells into top_route_5
set_dont_use $::env(DONT_USE_CELLS)
# Slew and load repair with a margin: the release run signoff_run_3 left 41
# slew violations after the second route and 27 pins over the limit in
# sign-off (0.322 to 0.385 ns at SS against 0.320 ns), all on long nets of
# the top's logic, which the ECO can no longer buffer without routing them
# again (top_eco_5, top_eco_6). Repeaters placed here go through the
# detailed router with every other net.
#
# No wire runs more than 100 um between repeaters. In top_grt_1 the worst
# routed pin (_41742_/B2, 426 ps at SS against 106 ps on the global route)
# sat on a 127 um net (net5319, five loads) that the router took 231 um,
# 137 um of it on M2 and M3, where the global route had used the upper
# layers. The slew margins cover the rest: over the 2,503 pins above 200 ps
# once routed, routed over global-route slew had a median of 1.10, a 90th
# percentile of 1.40 and a 95th of 1.47.
set grt_slew_margin 20
set grt_max_wire_length 100
log_cmd repair_design -verbose -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin \
  -max_wire_length $grt_max_wire_length
repair_timing_helper -setup -max_buffer_percent 20 -skip_pin_swap
repair_timing_helper -hold -max_buffer_percent 50 -skip_pin_swap
legalize_around $tree_cells -max_displacement {1000 200}
global_connect
check_placement

# Second route, from scratch, since the repairs moved or added cells
grt::clear_route_guides
route_design
log_cmd estimate_parasitics -global_routing
report_route_timing "second route"

# Nets that still miss the slew target with a margin on the second route's
# parasitics get their repeaters now. The repairs run on the global route's
# parasitics, so that the resizer routes each net it changes again and
# judges it on that route (the first pass judged its new nets on placement
# estimates, and 36 pins were still over the limit after the second route,
# on nets of 90 to 150 um in the spine that routed longer than estimated,
# top_grt_1). Few nets change here, so the incremental routes are cheap. The
# ECO after detailed routing upsizes but buffers no net.
# These passes set no maximum wire length: measured on the global route's
# own wires, it put 425 and then 170 more buffers on nets already split
# before the second route, and setup went from -37.0 to -167.1 ps on 131
# endpoints (top_grt_3).
set grt_route_slew_margin 30
foreach pass {1 2} {
  log_cmd repair_design -verbose -slew_margin $grt_route_slew_margin -cap_margin $grt_slew_margin
  global_route -start_incremental
  legalize_around $tree_cells -max_displacement {1000 200}
  global_route -end_incremental -allow_congestion -congestion_report_file $::global_route_congestion_report
  global_connect
  log_cmd estimate_parasitics -global_routing
  report_route_timing "slew repair $pass"
}
check_placement

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
