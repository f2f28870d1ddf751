# After the clock tree: each clock gate's registers and each leaf's free
# registers are balanced to the partitions' own insertion delay, then the port budgets move to the mean clock arrival
# at the port registers, so the constraints are read again with the tree
# marked built, and only then is timing repaired. SDC_FILE is no longer
# set at this stage, so the flow passes the path as TOP_CLOCK_SDC.
source /opt/signoff/sdc.tcl
global_connect
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The flow sources this file inside a procedure: what the procedures below
# share is global
global block delay_master stage_delay
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Partition insertion delay at each corner: midway between the view's
# shortest and longest clock tree path
set insertion {}
foreach corner {slow fast} {
  set values {}
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *clu_wedge* $lib]} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      foreach kind {min max} {
        if {[regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" \
               $text -> value]} {
          lappend values $value
        }
      }
    }
  }
  if {[llength $values] != 2} {
    utl::error FLW 70 "no clock tree path in the partition's $corner view"
  }
  dict set insertion $corner [expr {[tcl::mathop::+ {*}$values] / 2 * 1e-12}]
  utl::info FLW 72 [format "partition insertion delay %.0f ps at %s" \
    [expr {[dict get $insertion $corner] * 1e12}] $corner]
}

# Arrival of a pin at one corner, in seconds
proc corner_arrival {name corner} {
  set pin [sta::get_port_pin_error pin $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $found clk $corner]
}

# Group of a register: the top clock gate that drives it, or its leaf's
# free registers; and the leaf it hangs on
proc clock_group {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clock_leaf(\d|_east)_net$} [$net getName]]} {
      set leaf [$net getName]
      return [list [expr {$gate eq "" ? "${leaf}_free" : $gate}] $leaf]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

# Mean arrival of each group's registers at each corner, and each group's
# leaf
proc group_means {} {
  set sums {}
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set found [clock_group $pin]
    if {$found ne "" && [dict exists $corners slow] && [dict exists $corners fast]} {
      lassign $found group leaf
      foreach corner {slow fast} {
        dict lappend sums $group $corner [dict get $corners $corner]
      }
      dict set leaves $group $leaf
    }
  }
  set means {}
  dict for {group values} $sums {
    foreach corner {slow fast} {
      set list [lmap {c v} $values {expr {$c eq $corner ? $v : [continue]}}]
      dict set means $group $corner [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    }
  }
  return [list $means $leaves]
}

# Buffer that drives a net
proc net_driver {name} {
  global block
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# Clock cells: clock gates and every cell that drives a clock net
proc clock_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend cells $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Legalization with the given cells held where they stand. Unheld, the
# legalizer moved a leaf buffer 80 um away from its registers to make room
# for hold buffers (top_route_3).
proc legalize_around {held args} {
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement {*}$args
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Delay buffers ahead of one input pin, next to its instance
proc delay_stages {name iterm count} {
  global block delay_master
  set box [[$iterm getInst] getBBox]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $delay_master ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_${stage}_net]
    $output setSigType CLOCK
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $iterm connect $output
  }
}

# One target for the whole die at each corner, so that scan links and buses
# between columns see no skew: the latest of the columns' partition clock
# pins plus their insertion delay, and of the groups' mean arrivals. Each
# column's partition clock gates get delay buffers up to the target. Each
# leaf is moved as a whole, by delay buffers ahead of its root, as far as
# its least early group needs; then each group that is still early gets its
# own, ahead of its clock gate or, for the free registers, ahead of the root
# of their branch. A delay buffer takes about twice as long at SS as at FF,
# while long clock wires keep most of their delay at FF, so a group's count
# is the mean of what each corner asks for: balanced at SS alone, the
# groups were up to 115 ps apart at FF (top_cts_2).
set tree_cells [clock_cells]
utl::info FLW 75 "[llength $tree_cells] clock cells from the tree stage"
set stage_delay {slow 18e-12 fast 9e-12}
proc stage_count {early} {
  global stage_delay
  set stages 0.0
  foreach corner {slow fast} {
    set stages [expr {$stages + [dict get $early $corner] / [dict get $stage_delay $corner] / 2}]
  }
  return [expr {max(0, min(30, int(round($stages))))}]
}
set target ""
for {set round 0} {$round < 5} {incr round} {
  sta::worst_slack_cmd max
  set pins {}
  for {set column 0} {$column < 4} {incr column} {
    foreach corner {slow fast} {
      dict set pins $column $corner [expr {([corner_arrival u_wedge[expr {2 * $column}]/clk $corner] +
        [corner_arrival u_wedge[expr {2 * $column + 1}]/clk $corner]) / 2 + [dict get $insertion $corner]}]
    }
  }
  lassign [group_means] means leaves
  if {$target eq ""} {
    foreach corner {slow fast} {
      set values [concat [lmap {k v} $pins {dict get $v $corner}] [lmap {k v} $means {dict get $v $corner}]]
      dict set target $corner [tcl::mathfunc::max {*}$values]
    }
    utl::info FLW 73 [format "clock target %.0f ps at SS, %.0f ps at FF" \
      [expr {[dict get $target slow] * 1e12}] [expr {[dict get $target fast] * 1e12}]]
  }
  proc early_of {arrival} {
    upvar target target
    return [dict map {corner time} $arrival {expr {[dict get $target $corner] - $time}}]
  }
  set changed 0
  set offsets {slow {} fast {}}
  dict for {column arrival} $pins {
    set count [stage_count [early_of $arrival]]
    if {$count > 0} {
      foreach iterm [[[[$block findInst clock_tap$column] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          delay_stages clock_partition_delay${column}_${round}_[[$iterm getInst] getId] $iterm $count
        }
      }
      incr changed
    }
    foreach corner {slow fast} {
      dict lappend offsets $corner [expr {[dict get $arrival $corner] - [dict get $target $corner]}]
    }
  }
  foreach leaf [lsort -unique [dict values $leaves]] {
    set groups {}
    dict for {g l} $leaves {
      if {$l eq $leaf} {
        lappend groups $g
      }
    }
    set counts [lmap g $groups {stage_count [early_of [dict get $means $g]]}]
    set common [tcl::mathfunc::min {*}$counts]
    if {$common > 0} {
      delay_stages ${leaf}_delay$round [[net_driver $leaf] findITerm A] $common
      incr changed
    }
    foreach g $groups count $counts {
      foreach corner {slow fast} {
        dict lappend offsets $corner [expr {[dict get $means $g $corner] - [dict get $target $corner]}]
      }
      set count [expr {$count - $common}]
      if {$count <= 0} {
        continue
      }
      if {[string match *_free $g]} {
        if {[$block findNet ${leaf}_regs] eq "NULL"} {
          continue
        }
        delay_stages ${leaf}_regs_delay$round [[net_driver ${leaf}_regs] findITerm A] $count
      } else {
        set gate [$block findInst $g]
        delay_stages clock_gate_delay_${round}_[$gate getId] [$gate findITerm CLK] $count
      }
      incr changed
    }
  }
  foreach corner {slow fast} {
    set sorted [lsort -real [dict get $offsets $corner]]
    utl::info FLW 71 [format "round %d, %s: %d groups and columns, %.0f to %.0f ps from target, %d changed" \
      $round $corner [llength $sorted] [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted end] * 1e12}] $changed]
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
legalize_around $tree_cells
global_connect

# Scan chains again, by clock group (top_scan_stitch.tcl)
global scan_grouped
set scan_grouped 1
source [file join [file dirname [info script]] top_scan_stitch.tcl]
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(TOP_CLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan links take part in hold repair. Ordered by place alone, nearly every
# link joined two groups and repairing them took 13,527 buffers
# (top_cts_2); ordered by group, a link between groups comes once a group.
set si_misses 0
foreach pin [get_pins -hierarchical */SI] {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < 0} {
    incr si_misses
  }
}
utl::info FLW 74 "$si_misses scan inputs miss hold before repair"

# Slew and length on the nets that the chains made new (a scan input port
# straight to a partition's scan input 400 um away stayed unbuffered in
# top_route_3)
repair_design_helper
legalize_around [clock_cells]
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 50
legalize_around [clock_cells] -max_displacement {1000 200}
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
