# clu_top scan chains, stitched by location after global placement. Over
# a partition the top has only north-south wiring, so a chain must never
# step from one channel or strip to another at the same height, as an
# ordering by rows would. The flops of each clock are ordered along one
# walk from west to east: up and down the west strip, along the spine, up
# and down each channel where it meets the spine, and row by row through
# the east strip. The walk is then cut into the clock's chains (SCAN_CHAINS,
# for example "clk {32 33 34 35}"), so that each chain covers one group of
# columns. SDFH has only QN, so every stage inverts; the shift test
# accounts for that.

source [file join [file dirname [info script]] scan_links.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Columns and spine, from the partitions. The flow sources this file
# inside a procedure, so what walk_key reads is declared global.
global column_x column_width spine_low spine_high spine_middle east_strip
set column_x {}
set spine_low 0
set spine_high [$core yMax]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clu_wedge"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle_y} {
    lappend column_x [$box xMin]
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set column_x [lsort -integer $column_x]
set column_width [[[$block findInst u_wedge0] getMaster] getWidth]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set east_strip [expr {[lindex $column_x end] + $column_width}]

# Place of a flop on an excursion north and south of the spine through a
# strip or channel from west_x to east_x: up its west half, down its east
# half, down its west half again and back up its east half
proc excursion {x y west_x east_x spine_middle} {
  set east_half [expr {2 * $x > $west_x + $east_x}]
  if {$y >= $spine_middle} {
    return [expr {$east_half ? [list 1 [expr {-$y}]] : [list 0 $y]}]
  }
  return [expr {$east_half ? [list 3 $y] : [list 2 [expr {-$y}]]}]
}

# Key of a flop along the walk: {segment part position}
proc walk_key {inst} {
  global column_x column_width spine_low spine_high spine_middle east_strip
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $east_strip} {
    set bin [expr {$y / [ord::microns_to_dbu 2.0]}]
    return [list 9 $bin [expr {$bin % 2 ? -$x : $x}]]
  }
  if {$x < [lindex $column_x 0]} {
    return [list 0 {*}[excursion $x $y 0 [lindex $column_x 0] $spine_middle]]
  }
  for {set column 0} {$column < 4} {incr column} {
    set west [lindex $column_x $column]
    set east [expr {$west + $column_width}]
    if {$x < $east} {
      return [list [expr {2 * $column + 1}] 0 $x]
    }
    set next [expr {$column < 3 ? [lindex $column_x [expr {$column + 1}]] : $east_strip}]
    if {$x < $next} {
      if {$y > $spine_low && $y < $spine_high} {
        return [list [expr {2 * $column + 1}] 0 $x]
      }
      return [list [expr {2 * $column + 2}] {*}[excursion $x $y $east $next $spine_middle]]
    }
  }
  return [list 9 0 $x]
}

# Clock group of a flop once the tree is built: the top clock gate that
# drives it, or the leaf of its column for the registers behind no gate
proc scan_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clock_leaf(\d|_east)_net$} [$net getName]]} {
      return [$net getName]
    }
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# After the tree (top_post_cts.tcl sets scan_grouped), the flops of each
# clock group follow one another along the walk, the groups in the order of
# their middle flop, so that a link between groups, whose clocks may differ
# by the groups' spread, comes once a group and not at every step: ordered
# by place alone, 2,721 scan inputs missed hold by up to 299 ps at SS
# (top_final_1)
global scan_grouped
set grouped [expr {[info exists scan_grouped] && $scan_grouped}]

set flops_of [scan_flops_by_clock $block]
if {$grouped} {
  set old_inputs [scan_input_nets [concat {*}[dict values $flops_of]]]
}

set stitched 0
dict for {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 20 "no scan flop is clocked from $clock"
  }
  set keyed [lmap inst [dict get $flops_of $clock] {list {*}[walk_key $inst] $inst}]
  foreach index {2 1 0} {
    set keyed [lsort -integer -index $index $keyed]
  }
  set walk [lmap item $keyed {lindex $item 3}]
  if {$grouped} {
    set members {}
    foreach inst $walk {
      dict lappend members [scan_group $inst] $inst
    }
    set index {}
    set step 0
    foreach inst $walk {
      dict set index $inst $step
      incr step
    }
    set middles {}
    dict for {group list} $members {
      lappend middles [list [dict get $index [lindex $list [expr {[llength $list] / 2}]]] $group]
    }
    set walk {}
    foreach item [lsort -integer -index 0 $middles] {
      lappend walk {*}[dict get $members [lindex $item 1]]
    }
    utl::info FLW 23 "$clock: [dict size $members] clock groups along the walk"
    source /opt/signoff/sdc.tcl
    set leaf_of [read_scan_arrivals $walk fast]
    set tolerance [skew_tolerance]
  }
  set total [llength $walk]
  set count [llength $chains]

  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set order [lrange $walk $first $last]
    set chain [lindex $chains $strip]

    # Within each run of one clock group through one segment of the walk,
    # the leaves go from the latest clock at FF to the earliest, as in the
    # partition (leaf_order in scan_links.tcl). Each run keeps its first and
    # last flop of the walk, so that the steps between runs, and so between
    # channels, stay where the walk has them.
    if {$grouped} {
      set runs {}
      set run_key ""
      foreach inst $order {
        set key [list [scan_group $inst] [lindex [walk_key $inst] 0]]
        if {$key ne $run_key} {
          lappend runs {}
          set run_key $key
        }
        lset runs end [concat [lindex $runs end] [list $inst]]
      }
      set order {}
      set totals {leaves 0 groups 0 late 0}
      foreach run $runs {
        if {[llength $run] < 3} {
          lappend order {*}$run
          continue
        }
        set shares {}
        foreach inst [lrange $run 1 end-1] {
          dict lappend shares [dict get $leaf_of $inst] $inst
        }
        lassign [leaf_order $shares [center_of [lindex $run 0]] $tolerance] part counts
        lappend order [lindex $run 0] {*}$part [lindex $run end]
        dict for {name value} $counts {
          dict incr totals $name $value
        }
      }
      utl::info FLW 184 [format "chain %d: %d runs, %d links between leaves within them, %d to a leaf\
        later by more than %.0f ps" $chain [llength $runs] [dict get $totals leaves] \
        [dict get $totals late] $tolerance]
    }

    set order [end_off_synchronizer $order]
    stitch_chain $block $chain $order
    incr stitched [llength $order]
    utl::info FLW 21 "chain $chain: [llength $order] flops from $clock"
  }
}
utl::info FLW 22 "$stitched flops stitched"
if {$grouped} {
  utl::info FLW 185 "[remove_idle_buffers $block $old_inputs] buffers of the old chains removed"
  global port_nets_sourced
  set port_nets_sourced 1
  source [file join [file dirname [info script]] top_port_nets.tcl]
  rename_port_namesakes $block
}
