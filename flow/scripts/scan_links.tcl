# Procedures of the scan stitch at both levels, before and after the tree

# Clock port of a flop: back through buffers and clock gates to a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 80} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set next [$driver findITerm $input]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops of each clock port
proc scan_flops_by_clock {block} {
  set flops_of {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops_of [clock_root $inst] $inst
    }
  }
  return $flops_of
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Net that feeds a chain's first scan input: the scan_in port's net, or
# after the port buffers the net behind them
proc chain_start_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] eq "SI" || ![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# A chain must not end on a synchronizer's first stage: the last flop that
# is none moves to the end
proc end_off_synchronizer {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $order $index] getName]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  return $order
}

# Joins a chain from its scan_in port through the flops in order to its
# scan_out port. The RTL ties scan_out low; the port takes the chain's last
# stage through a buffer of its own at the pin, since that stage also
# drives logic (without it, top_final_4 found scan_out[32] and [36] driven
# from logic with no port buffer). Stitched again, the buffer stays and
# takes the new last stage.
proc stitch_chain {block chain order} {
  set previous [chain_start_net $block $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $previous
    return
  }
  set tied [$out_port getNet]
  $out_port disconnect
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $out_port connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
    "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 2.0]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $margin)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # The tie cell that held the port low goes with its net
  set loads [$tied getITerms]
  if {[llength [$tied getBTerms]] == 0 && [llength $loads] <= 1} {
    foreach iterm $loads {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tied
  }
}

# Nets that feed scan inputs, to be swept after a new stitch
proc scan_input_nets {flops} {
  set nets {}
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# Buffers that fed only scan inputs of the old stitch, and so now drive
# nothing, go with their output nets
proc remove_idle_buffers {block names} {
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [net_driver_inst $net]
      if {[llength [$net getITerms]] > 1 || $driver eq "" || ![is_buffer $driver]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  return $removed
}

# Early and late arrival of the rising clock at a pin, in ps
proc clock_times {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    foreach edge {rise fall} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
          lappend found [expr {$time * 1e12}]
        }
      }
    }
    if {![llength $found]} {
      utl::error FLW 180 "no clock arrival at [sta::get_full_name $pin] at $corner"
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return $times
}

# Clock arrivals of the flops at one corner, and the tree above each leaf
# net: the nets up to the clock port with the arrivals at their drivers,
# and the first clock gate. Returns the leaf net of each flop.
proc read_scan_arrivals {flops corner} {
  global scan_tree scan_node_times scan_flop_times scan_credits
  set scan_tree {}
  set scan_node_times {}
  set scan_flop_times {}
  set scan_credits {}
  set leaf_of {}
  sta::worst_slack_cmd max
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_of $inst [$leaf getName]
    dict set scan_flop_times $inst [clock_times [sta::find_pin "[$inst getName]/CLK"] $corner]
    if {[dict exists $scan_tree [$leaf getName]]} {
      continue
    }
    set nets {}
    set gate free
    set net $leaf
    while {$net ne "NULL" && [llength $nets] < 80} {
      lappend nets [$net getName]
      set driver [net_driver_inst $net]
      if {$driver eq ""} {
        dict set scan_node_times [$net getName] {0.0 0.0}
        break
      }
      if {![dict exists $scan_node_times [$net getName]]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
            set output [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"]
            dict set scan_node_times [$net getName] [clock_times $output $corner]
          }
        }
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        if {$gate eq "free"} {
          set gate [$driver getName]
        }
        set net [[$driver findITerm CLK] getNet]
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    dict set scan_tree [$leaf getName] [list $nets $gate]
  }
  return $leaf_of
}

# Credit of the path that two leaves share: the late less the early arrival
# at the last driver above both, which the timer gives back to a link
# between them (common path pessimism)
proc shared_credit {first second} {
  global scan_tree scan_node_times scan_credits
  if {[dict exists $scan_credits $first $second]} {
    return [dict get $scan_credits $first $second]
  }
  set above [lindex [dict get $scan_tree $second] 0]
  set value 0.0
  foreach net [lindex [dict get $scan_tree $first] 0] {
    if {$net in $above} {
      lassign [dict get $scan_node_times $net] early late
      set value [expr {$late - $early}]
      break
    }
  }
  dict set scan_credits $first $second $value
  return $value
}

# Skew tolerance of a link, in ps. SDFHx1 at FF clocks QN out in about 30
# ps at its usual load (28.5 with the 0.95 early derate) and its SI holds
# for about 5 ps, so after the 8 ps uncertainty a link at zero skew keeps
# about 15 ps of hold slack. What the repair's margin leaves of it is the
# tolerance: the late arrival at the capturing flop less the early one at
# the launching flop, less the credit of their shared path.
proc skew_tolerance {} {
  return [expr {15.0 - $::env(HOLD_SLACK_MARGIN)}]
}

# Mean early and late arrival of some flops
proc mean_times {flops} {
  global scan_flop_times
  set early 0.0
  set late 0.0
  foreach inst $flops {
    lassign [dict get $scan_flop_times $inst] first second
    set early [expr {$early + $first}]
    set late [expr {$late + $second}]
  }
  return [list [expr {$early / [llength $flops]}] [expr {$late / [llength $flops]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

# Flops of one leaf from a point, each to the nearest left
proc nearest_walk {flops point} {
  set left [lmap inst $flops {list $inst [center_of $inst]}]
  set walk {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $left {
      set d [distance $point [lindex $item 1]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $left $best] inst point
    lappend walk $inst
    set left [lreplace $left $best $best]
  }
  return $walk
}

# Cost of a link between two leaves of one chain: each ps of skew beyond
# the tolerance, then a link between clock groups
proc link_penalty {from to tolerance times} {
  global scan_tree
  if {$from eq "" || $to eq ""} {
    return 0
  }
  lassign [dict get $times $from] early
  lassign [dict get $times $to] - late
  set excess [expr {$late - $early - [shared_credit $from $to] - $tolerance}]
  set penalty [expr {$excess > 0 ? 1000 * int(ceil($excess)) : 0}]
  if {[lindex [dict get $scan_tree $from] 1] ne [lindex [dict get $scan_tree $to] 1]} {
    incr penalty
  }
  return $penalty
}

# Order of one chain over its share of each leaf (shares: leaf net name to
# flops), from the latest clock at FF to the earliest. Returns the order
# and the counts of links between leaves, between clock groups and beyond
# the tolerance.
#
# The leaves are first taken one by one: the next is one whose clock comes
# within the tolerance of the latest left, one that the link reaches within
# the tolerance if any, then one of the same clock group, then the nearest.
# Taken so, a chain crosses its area at every few ps of arrival, so runs of
# one to three leaves are then moved wherever that shortens the path
# between leaf centres without a link of higher cost (or-opt). Within a
# leaf each flop takes the nearest left.
proc leaf_order {shares start tolerance} {
  global scan_tree scan_flop_times
  set times {}
  set centres {}
  dict for {name flops} $shares {
    dict set times $name [mean_times $flops]
    set points [lmap inst $flops {center_of $inst}]
    dict set centres $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  }

  # Leaves one by one
  set left $shares
  set sequence {}
  set point $start
  set last ""
  while {[dict size $left]} {
    set latest [tcl::mathfunc::max {*}[lmap name [dict keys $left] {
      expr {[tcl::mathop::+ {*}[dict get $times $name]] / 2}
    }]]
    set launch [expr {$last eq "" ? 0.0 : [lindex [dict get $scan_flop_times $last] 0]}]
    set leaf [lindex $sequence end]
    set group [expr {$leaf eq "" ? "" : [lindex [dict get $scan_tree $leaf] 1]}]
    set best ""
    set best_key ""
    dict for {name flops} $left {
      lassign [dict get $times $name] early late
      if {($early + $late) / 2 < $latest - $tolerance} {
        continue
      }
      set skew [expr {$leaf eq "" ? 0.0 : $late - $launch - [shared_credit $leaf $name]}]
      set reach [tcl::mathfunc::min {*}[lmap inst $flops {distance $point [center_of $inst]}]]
      set key [list [expr {$skew > $tolerance ? $skew : 0}] \
        [expr {[lindex [dict get $scan_tree $name] 1] eq $group ? 0 : 1}] $reach]
      if {$best eq "" || [key_less $key $best_key]} {
        set best $name
        set best_key $key
      }
    }
    set walk [nearest_walk [dict get $left $best] $point]
    set point [center_of [lindex $walk end]]
    set last [lindex $walk end]
    lappend sequence $best
    dict unset left $best
  }

  # Runs of leaves moved
  set sequence [shorten_leaf_order $sequence $start $centres $tolerance $times]

  # Flops
  set order {}
  set point $start
  set counts {leaves 0 groups 0 late 0}
  set leaf ""
  foreach name $sequence {
    if {$leaf ne ""} {
      set launch [lindex [dict get $scan_flop_times [lindex $order end]] 0]
      set late [lindex [dict get $times $name] 1]
      dict incr counts leaves
      dict incr counts late [expr {$late - $launch - [shared_credit $leaf $name] > $tolerance}]
      dict incr counts groups [expr {[lindex [dict get $scan_tree $leaf] 1] ne [lindex [dict get $scan_tree $name] 1]}]
    }
    set walk [nearest_walk [dict get $shares $name] $point]
    lappend order {*}$walk
    set point [center_of [lindex $walk end]]
    set leaf $name
  }
  return [list $order $counts]
}

# Or-opt of the leaf order
proc shorten_leaf_order {sequence start centres tolerance times} {
  set cost_of {}
  foreach from $sequence {
    foreach to $sequence {
      if {$from ne $to} {
        dict set cost_of $from $to [list [distance [dict get $centres $from] [dict get $centres $to]] \
          [link_penalty $from $to $tolerance $times]]
      }
    }
    dict set cost_of "" $from [list [distance $start [dict get $centres $from]] 0]
    dict set cost_of $from "" {0 0}
  }
  dict set cost_of "" "" {0 0}
  set improved 1
  for {set round 0} {$improved && $round < 20} {incr round} {
    set improved 0
    foreach size {1 2 3} {
      for {set first 0} {$first + $size <= [llength $sequence]} {incr first} {
        set last [expr {$first + $size - 1}]
        set run [lrange $sequence $first $last]
        set before [expr {$first > 0 ? [lindex $sequence [expr {$first - 1}]] : ""}]
        set after [lindex $sequence [expr {$last + 1}]]
        lassign [dict get $cost_of $before [lindex $run 0]] length_in penalty_in
        lassign [dict get $cost_of [lindex $run end] $after] length_out penalty_out
        lassign [dict get $cost_of $before $after] length_joined penalty_joined
        set saved [expr {$length_in + $length_out - $length_joined}]
        set freed [expr {$penalty_in + $penalty_out - $penalty_joined}]
        set inner 0
        set inner_reversed 0
        foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
          incr inner [lindex [dict get $cost_of $from $to] 1]
          incr inner_reversed [lindex [dict get $cost_of $to $from] 1]
        }
        set rest [lreplace $sequence $first $last]
        set best ""
        set best_gain 1
        for {set place 0} {$place <= [llength $rest]} {incr place} {
          set from [expr {$place > 0 ? [lindex $rest [expr {$place - 1}]] : ""}]
          set to [lindex $rest $place]
          lassign [dict get $cost_of $from $to] length_cut penalty_cut
          foreach candidate [list $run [lreverse $run]] extra [list 0 [expr {$inner_reversed - $inner}]] {
            lassign [dict get $cost_of $from [lindex $candidate 0]] length_a penalty_a
            lassign [dict get $cost_of [lindex $candidate end] $to] length_b penalty_b
            if {$penalty_a + $penalty_b - $penalty_cut + $extra > $freed} {
              continue
            }
            set gain [expr {$saved - ($length_a + $length_b - $length_cut)}]
            if {$gain > $best_gain} {
              set best [list $place $candidate]
              set best_gain $gain
            }
          }
        }
        if {$best ne ""} {
          lassign $best place candidate
          set sequence [linsert $rest $place {*}$candidate]
          set improved 1
        }
      }
    }
  }
  return $sequence
}

# Half perimeter of the nets into the scan inputs of some flops, in um
proc scan_wire {flops} {
  set total 0
  foreach name [scan_input_nets $flops] {
    set net [[ord::get_db_block] findNet $name]
    set points [lmap iterm [$net getITerms] {center_of [$iterm getInst]}]
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    incr total [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [ord::dbu_to_microns $total]
}
