# Scan chains, stitched by location after global placement.
# SCAN_CHAINS gives, for each clock port, the chain numbers that its flops
# fill (for example "clk {0 1 2 3}"). The flops of one clock are cut into
# vertical strips, one chain each, by x. A chain runs north through the west
# half of its strip and back south through the east half, so that it starts
# and ends near the pins on the south edge. SDFH has only QN, so every stage
# inverts; the shift test accounts for that.

source [file join [file dirname [info script]] scan_links.tcl]

set block [ord::get_db_block]

# Serpentine through a half strip in bins of 2 um, one way up or down
proc serpentine {flops upward} {
  set bin [ord::microns_to_dbu 2.0]
  set keyed {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    set row [expr {$y / $bin}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lsort -integer -index 1 $keyed]
  set order [lsort -integer -index 0 $order]
  if {!$upward} {
    set order [lreverse $order]
  }
  return [lmap item $order {lindex $item 2}]
}

set flops_of [scan_flops_by_clock $block]

set stitched 0
dict for {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 20 "no scan flop is clocked from $clock"
  }
  set by_x [lsort -integer -index 0 [lmap inst [dict get $flops_of $clock] {
    list [lindex [center_of $inst] 0] $inst
  }]]
  set total [llength $by_x]
  set count [llength $chains]

  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lmap item [lrange $by_x $first $last] {lindex $item 1}]
    set middle [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $members $middle end] 0]]

    set order [end_off_synchronizer $order]
    set chain [lindex $chains $strip]
    stitch_chain $block $chain $order
    incr stitched [llength $order]
    utl::info FLW 21 "chain $chain: [llength $order] flops from $clock"
  }
}
utl::info FLW 22 "$stitched flops stitched"
