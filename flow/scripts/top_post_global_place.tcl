# After global placement: clamps and their enable registers at the partition
# pins, router registers free for legalization, scan chains along the top's
# channels and spine, then supplies for the port and repair buffers that
# placement added
source [file join [file dirname [info script]] top_place_clamps.tcl]

foreach inst [[ord::get_db_block] getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[string match u_router.* $plain] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] top_scan_stitch.tcl]
global_connect
