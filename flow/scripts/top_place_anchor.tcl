# Before global placement: clamps and enable registers at the partition pins,
# held there through global placement

# Left free, global placement drew each partition's clamps about one column
# east of its pins, after its merge stage, so every partition output ran a
# column's length in the spine on a net that repair may not buffer. Held at
# the pins, the clamps keep those nets short, and the placer builds the
# merge stages around them. top_post_global_place.tcl places them again and
# frees them for legalization.
source [file join [file dirname [info script]] top_place_clamps.tcl]

set held 0
foreach inst [[ord::get_db_block] getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_iso\[\d+\]\.u_wedge_iso\.(u_clamp_|clamp_enable_q|ready_clamp_enable_q)} $plain]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 147 "$held clamps and enable registers held for global placement"

# Router state next to the input registers, held through global placement.
# Left free, the placer put the router's registers 80 to 130 um up the
# channel between columns 2 and 3 (top_route_5, top_place_11), so that the cell lanes ran
# about 390 um from the input registers through the router's logic in one
# cycle, and bits of one occupancy counter hung on leaves of two columns and
# took hold buffers on that path (-104.7 ps, top_final_4). Next to the input
# registers, the logic stays short and the router's registered outputs take
# the long wires to the spine FIFOs in a cycle of their own. The drop flags
# stay free, since they feed the drop counters in the east strip through an
# adder: held here too, they left that path 26 ps at placement (top_place_12).
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set router {}
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_router\.(occupancy_q|cap_q|write0|write1|buffers_q|banks_q|admit_ok_q|run_q|first_q|admitted_q|gap_q|inflight_q)\[?} $plain]} {
    lappend router $inst
  }
}
if {[llength $router] == 0} {
  utl::error FLW 148 "no router state register found"
}

# Six columns in the west strip, every second row, centred on the spine
set columns 6
set column_step [ord::microns_to_dbu 2.16]
set row_step [expr {2 * $row_height}]
set rows [expr {([llength $router] + $columns - 1) / $columns}]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]
set first_row [expr {[$core yMin] + (($spine_y - $rows / 2 * $row_step - [$core yMin]) / $row_height) * $row_height}]
set first_x [expr {[$core xMin] + [ord::microns_to_dbu 1.08]}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $router] {
  set x [expr {$first_x + ($index % $columns) * $column_step}]
  set x [expr {($x / $site_width) * $site_width}]
  set y [expr {$first_row + ($index / $columns) * $row_step}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 149 "[llength $router] router registers held in the west strip, [ord::dbu_to_microns $first_row] to\
  [ord::dbu_to_microns [expr {$first_row + ($rows - 1) * $row_step}]] um"
