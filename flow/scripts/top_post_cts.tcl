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

# Partition insertion delay at SS: midway between the view's shortest and
# longest clock tree path
set insertion {}
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *clu_wedge* $lib]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    foreach kind {min max} {
      if {[regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" \
             $text -> value]} {
        lappend insertion $value
      }
    }
  }
}
if {[llength $insertion] != 2} {
  utl::error FLW 70 "no clock tree path in the partition's slow view"
}
set insertion [expr {[tcl::mathop::+ {*}$insertion] / 2 * 1e-12}]
utl::info FLW 72 [format "partition insertion delay %.0f ps" [expr {$insertion * 1e12}]]

# Latest arrival of a pin at SS, in seconds
proc slow_arrival {name} {
  set pin [sta::get_port_pin_error pin $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $found clk slow]
}

# Group of a register: the top clock gate that drives it, or its leaf's
# free registers; and the leaf it hangs on
proc clock_group {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clock_leaf(\d|_east)$} [$net getName]]} {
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

# Mean arrival at SS of each group's registers, and each group's leaf
proc group_means {} {
  set sums {}
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set found [clock_group $pin]
    if {$found ne "" && [dict exists $corners slow]} {
      lassign $found group leaf
      dict lappend sums $group [dict get $corners slow]
      dict set leaves $group $leaf
    }
  }
  set means [dict map {group values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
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

# Delay buffers ahead of one input pin, next to its instance
proc delay_stages {name iterm count} {
  global block delay_master
  set box [[$iterm getInst] getBBox]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $delay_master ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_$stage]
    $output setSigType CLOCK
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $iterm connect $output
  }
}

# One target for the whole die, so that scan links and buses between
# columns see no skew: the latest of the columns' partition clock pins plus
# their insertion delay, and of the groups' mean arrivals. Each column's
# partition clock gates get delay buffers up to the target. Each leaf is
# moved as a whole, by delay buffers ahead of its root, until its latest
# group meets it; then each group that is still early gets its own, ahead of
# its clock gate or, for the free registers, ahead of the root of their
# branch. The target is set once, in the first round, so that later rounds
# only close the remaining gaps.
set tolerance 8e-12
set stage_delay 18e-12
proc stage_count {delay} {
  global stage_delay
  return [expr {max(0, min(30, int(round($delay / $stage_delay))))}]
}
set target ""
for {set round 0} {$round < 5} {incr round} {
  sta::worst_slack_cmd max
  set pins {}
  for {set column 0} {$column < 4} {incr column} {
    dict set pins $column [expr {([slow_arrival u_wedge[expr {2 * $column}]/clk] +
                                  [slow_arrival u_wedge[expr {2 * $column + 1}]/clk]) / 2 + $insertion}]
  }
  lassign [group_means] means leaves
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $pins] {*}[dict values $means]]
    utl::info FLW 73 [format "clock target %.0f ps at SS" [expr {$target * 1e12}]]
  }
  set changed 0
  dict for {column arrival} $pins {
    set count [stage_count [expr {$target - $arrival}]]
    if {$target - $arrival > $tolerance && $count > 0} {
      foreach iterm [[[[$block findInst clock_tap$column] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          delay_stages clock_partition_delay${column}_${round}_[[$iterm getInst] getId] $iterm $count
        }
      }
      incr changed
    }
  }
  set offsets [lmap {column arrival} $pins {expr {$arrival - $target}}]
  foreach leaf [lsort -unique [dict values $leaves]] {
    set groups {}
    dict for {g l} $leaves {
      if {$l eq $leaf} {
        lappend groups $g
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap g $groups {dict get $means $g}]]
    foreach g $groups {
      lappend offsets [expr {[dict get $means $g] - $target}]
    }
    set count [stage_count [expr {$target - $latest}]]
    set common 0
    if {$target - $latest > $tolerance && $count > 0} {
      delay_stages ${leaf}_delay$round [[net_driver $leaf] findITerm A] $count
      set common [expr {$count * $stage_delay}]
      incr changed
    }
    foreach g $groups {
      set early [expr {$target - [dict get $means $g] - $common}]
      set count [stage_count $early]
      if {$early <= $tolerance || $count == 0} {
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
  set offsets [lsort -real $offsets]
  utl::info FLW 71 [format "round %d: %d groups and columns, %.0f to %.0f ps from target, %d changed" \
    $round [llength $offsets] [expr {[lindex $offsets 0] * 1e12}] [expr {[lindex $offsets end] * 1e12}] $changed]
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
global_connect
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(TOP_CLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every scan link is a short flop-to-flop path, and the groups stay up to a
# tolerance apart, so hold repair may need more buffers than the resizer's
# default fifth of the instances.
repair_timing_helper -max_buffer_percent 50
detailed_placement -max_displacement {1000 200}
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
