# Partition scan chains, stitched again once the clock tree is built and
# before timing repair. The flow times the scan paths at the core clock with
# scan_en free, so a link into a flop whose clock comes later than its
# launcher's needs hold buffers, and the stitch by location after global
# placement (scan_stitch.tcl) knows nothing of the tree. Here each chain
# takes whole leaves and walks them from the latest clock at FF to the
# earliest (leaf_order in scan_links.tcl), with its ports and its length
# kept.

source [file join [file dirname [info script]] scan_links.tcl]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

# Clock arrivals at FF on the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flops_of [scan_flops_by_clock $block]
set flops [concat {*}[dict values $flops_of]]
set leaf_of [read_scan_arrivals $flops fast]
set old_inputs [scan_input_nets $flops]
set wire_before [scan_wire $flops]
set tolerance [skew_tolerance]

# Flops cut into parts of equal size along x (axis 0) or y (axis 1), whole
# leaves by their centre, the flops of a leaf in order along the axis
proc cut_by_leaves {flops leaf_of axis parts} {
  set members {}
  foreach inst $flops {
    dict lappend members [dict get $leaf_of $inst] [list [lindex [center_of $inst] $axis] $inst]
  }
  set keyed {}
  dict for {leaf list} $members {
    set middle [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 0}]] / [llength $list]}]
    lappend keyed [list $middle [lmap item [lsort -integer -index 0 $list] {lindex $item 1}]]
  }
  set along {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend along {*}[lindex $item 1]
  }
  set total [llength $along]
  set cut {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend cut [lrange $along [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
  }
  return $cut
}

set stitched 0
dict for {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 20 "no scan flop is clocked from $clock"
  }

  # The chains take cells of a grid, whole leaves by the centre of each:
  # columns by x, then rows by y, in the shape that makes the cells nearest
  # to square. A chain sweeps its cell once for every few ps of arrival, so
  # a square cell keeps the links between leaves shortest.
  set count [llength $chains]
  set core [$block getCoreArea]
  set columns 1
  set best_aspect inf
  for {set divisor 1} {$divisor <= $count} {incr divisor} {
    if {$count % $divisor == 0} {
      set width [expr {double([$core dx]) / $divisor}]
      set height [expr {double([$core dy]) * $divisor / $count}]
      set aspect [expr {max($width / $height, $height / $width)}]
      if {$aspect < $best_aspect} {
        set columns $divisor
        set best_aspect $aspect
      }
    }
  }
  set cells {}
  foreach column [cut_by_leaves [dict get $flops_of $clock] $leaf_of 0 $columns] {
    lappend cells {*}[cut_by_leaves $column $leaf_of 1 [expr {$count / $columns}]]
  }

  foreach cell $cells chain $chains {
    set shares {}
    foreach inst $cell {
      dict lappend shares [dict get $leaf_of $inst] $inst
    }
    set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set start [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    lassign [leaf_order $shares $start $tolerance] order counts
    set order [end_off_synchronizer $order]
    stitch_chain $block $chain $order
    incr stitched [llength $order]
    utl::info FLW 181 [format "chain %d: %d flops on %d leaves, %d links between leaves, %d between\
      clock groups, %d to a leaf later by more than %.0f ps" $chain [llength $order] [dict size $shares] \
      [dict get $counts leaves] [dict get $counts groups] [dict get $counts late] $tolerance]
  }
}
set removed [remove_idle_buffers $block $old_inputs]
utl::info FLW 182 "$stitched flops stitched by clock arrival, $removed buffers of the old chains removed"
utl::info FLW 183 [format "scan wire %.0f um before, %.0f um after" $wire_before [scan_wire $flops]]
estimate_parasitics -placement
