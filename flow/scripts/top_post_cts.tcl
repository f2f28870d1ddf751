# After the clock tree: each clock gate's registers and each leaf's free
# registers are balanced to the partitions' own insertion delay, then the port budgets move to the mean clock arrival
# at the port registers, so the constraints are read again with the tree
# marked built, and only then is timing repaired. SDC_FILE is no longer
# set at this stage, so the flow passes the path as TOP_CLOCK_SDC.
source /opt/signoff/sdc.tcl
global_connect

# The tree builder clones the driver of a clock root net whose sinks lie in
# separate clusters (clone_N_NAME), and in top_cts_7 it left the input of
# the port leaf's clone unconnected, so that its registers had no clock.
# Each such input takes the net of its original's pin.
set tree_block [ord::get_db_block]
set rejoined 0
foreach inst [$tree_block getInsts] {
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$tree_block findInst $original_name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$original eq "NULL" || [[$original findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 160 "[$inst getName]/$pin is unconnected and has no original to follow"
    }
    $iterm connect [[$original findITerm $pin] getNet]
    utl::info FLW 161 "[$inst getName]/$pin joined to [[[$original findITerm $pin] getNet] getName], as $original_name/$pin"
    incr rejoined
  }
}

# On 1.0's placement the tree builder left one FIFO entry's clock gate
# (g_column[1].g_fifo[0] entry 1) with its clock input open, and its 50
# registers without a clock. Such a gate takes back the net that it had
# before the tree; the balance below then delays it to its group's target.
set reclocked 0
foreach inst [$tree_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![info exists ::gate_clock_nets] || ![dict exists $::gate_clock_nets $name]} {
    utl::error FLW 162 "clock gate $name has no clock, and its net before the tree is not known"
  }
  set net [$tree_block findNet [dict get $::gate_clock_nets $name]]
  if {$net eq "NULL"} {
    utl::error FLW 163 "clock gate $name has no clock, and its net [dict get $::gate_clock_nets $name] is gone"
  }
  [$inst findITerm CLK] connect $net
  utl::info FLW 164 "clock gate $name joined again to [$net getName], its net before the tree"
  incr reclocked
}
utl::info FLW 165 "$reclocked clock gates joined again to their nets before the tree"

set_wire_rc -clock -layers {M2 M3 M4 M5}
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

# Group of a register: the top clock gate that drives it, the port leaf
# of its column, or its leaf's free registers; and the leaf it hangs on
proc clock_group {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {$gate eq "" && [regexp {^(clock_ports_\w+)_net$} [$net getName]]} {
      set gate [lindex [regexp -inline {^(clock_ports_\w+)_net$} [$net getName]] 1]
    }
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

source [file join [file dirname [info script]] top_clock_cells.tcl]

# Leaf nets cut by location. The tree builder gives a clock gate's registers
# up to four leaves whatever their spread, and a FIFO entry's registers
# stand along 96 um of channel, so one leaf net spanned up to 40 x 98 um
# with 18 registers (224 ps of slew at TT on estimated wires). The
# registers of every leaf are cut into squares of 16 um, at most 12 to a
# square, which keeps a leaf near 15 fF. Each square gets a leaf buffer of
# its own at its centroid, driven from the old leaf buffer's input, so the
# depth of the tree is unchanged. BUFx12 drives such a leaf well and loads
# the level above with half the input of a BUFx24. A leaf that stays whole
# gets its buffer moved to its centroid: the tree builder leaves a leaf
# buffer at its branch point, up to 78 um from its registers.
set square [ord::microns_to_dbu 16]
set square_count 12
set square_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set moved {}
set drivers {}
foreach inst [clock_cells] {
  dict set drivers [$inst getName] 1
}

# Registers that the tree builder hung on a net of clock buffers get a
# leaf buffer of their own, one level down like their neighbours (one such
# register had 282 ps of slew at TT)
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      if {[dict exists $drivers [[$iterm getInst] getName]]} {
        incr buffers
      } else {
        lappend registers $iterm
      }
    }
  }
  if {!$buffers || ![llength $registers]} {
    continue
  }
  set name clock_mixed_[$net getId]
  set buffer [odb::dbInst_create $block $square_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set xs {}
  set ys {}
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $output
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setLocation [expr {$x - [$square_master getWidth] / 2}] \
    [expr {$core_y + $row_height * round(double($y - $core_y) / $row_height)}]
  $buffer setPlacementStatus PLACED
  dict set drivers $name 1
  lappend moved $buffer
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock] || [dict exists $drivers [[$iterm getInst] getName]]} {
        set sinks {}
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || [[$driver getMaster] isBlock] ||
      [string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  set x_min [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set y_min [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
  set squares {}
  foreach sink [lsort -integer -index 2 $sinks] {
    lassign $sink iterm x y
    dict lappend squares [list [expr {($x - $x_min) / $square}] [expr {($y - $y_min) / $square}]] $sink
  }
  set groups {}
  dict for {key members} $squares {
    for {set first 0} {$first < [llength $members]} {incr first $square_count} {
      lappend groups [lrange $members $first [expr {$first + $square_count - 1}]]
    }
  }
  set input [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  if {$input eq "NULL"} {
    utl::error FLW 78 "clock net [$net getName] is driven by [$driver getName] ([$master getName]), whose input is unconnected"
  }
  if {[llength $groups] > 1} {
    $driver swapMaster $square_master
    set master $square_master
  }
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set y [expr {$core_y + $row_height * round(double($y - $core_y) / $row_height)}]
    if {$index == 0} {
      set buffer $driver
    } else {
      set name clock_split_[$net getId]_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $output
      }
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
    incr index
  }
}
global_connect
set held [lmap inst [clock_cells] {expr {$inst in $moved ? [continue] : $inst}}]
legalize_around $held
utl::info FLW 77 "leaf nets cut: [llength $moved] leaf buffers after the cut"
estimate_parasitics -placement

# Nets above the cut leaves. The cut hangs each square's buffer on the net
# that fed the old leaf buffer, so that net now reaches every square of the
# old leaf. In the tree of release 1.0 one such net took 118 ps at FF from
# its driver to its last load. Wire delay keeps nearly all of its value at
# FF, where delay buffers lose half of theirs, so no count of them balances
# it at both corners. A net below the trunk whose wire delay is over 20 ps
# at FF gets its loads regrouped, by halving the longer side until a group
# spans at most 24 um and eight loads, each group behind a buffer at its
# centroid. Every load of the net goes one level down alike.
proc split_places {places span count} {
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $places] <= 1 || ($width + $height <= $span && [llength $places] <= $count)} {
    return [list $places]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_places [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
    [split_places [lrange $sorted $half end] $span $count]]
}
proc pin_arrival {iterm corner} {
  set pin [sta::get_port_pin_error pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict exists $found clk $corner] ? [dict get $found clk $corner] : ""}]
}
sta::worst_slack_cmd max
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || [string match clock_* [$net getName]]} {
    continue
  }
  if {[llength [lmap iterm $loads {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : 1}}]]} {
    continue
  }
  set start [pin_arrival $driver fast]
  set ends [lmap iterm $loads {pin_arrival $iterm fast}]
  if {$start eq "" || "" in $ends} {
    continue
  }
  set wire [expr {[tcl::mathfunc::max {*}$ends] - $start}]
  if {$wire > 20e-12} {
    lappend long_nets [list $net $loads $wire]
  }
}
set regroup_span [ord::microns_to_dbu 24]
set regrouped {}
foreach item $long_nets {
  lassign $item net loads wire
  set places [lmap iterm $loads {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set index 0
  foreach group [split_places $places $regroup_span 8] {
    set name clock_regroup_[$net getId]_$index
    set buffer [odb::dbInst_create $block $square_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach place $group {
      [lindex $place 0] disconnect
      [lindex $place 0] connect $output
    }
    set x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]] / [llength $group]}]
    $buffer setLocation [expr {$x - [$square_master getWidth] / 2}] \
      [expr {$core_y + $row_height * round(double($y - $core_y) / $row_height)}]
    $buffer setPlacementStatus PLACED
    lappend regrouped $buffer
    incr index
  }
  utl::info FLW 81 [format "%s: %d loads, %.0f ps of wire at FF, regrouped under %d buffers" \
    [$net getName] [llength $loads] [expr {$wire * 1e12}] $index]
}
global_connect
set held [lmap inst [clock_cells] {expr {$inst in $regrouped ? [continue] : $inst}}]
legalize_around $held
utl::info FLW 82 "[llength $long_nets] clock nets regrouped under [llength $regrouped] buffers"
estimate_parasitics -placement

# Delay buffers ahead of a pin, and their count for an early arrival
source [file join [file dirname [info script]] clock_balance.tcl]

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

# Mean arrival of each leaf's registers at each corner, and the leaf's
# group; a leaf is the cell that drives a register's clock pin
proc leaf_means {} {
  set sums {}
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set found [clock_group $pin]
    if {$found eq "" || ![dict exists $corners slow] || ![dict exists $corners fast]} {
      continue
    }
    set leaf [[net_driver [[[sta::sta_to_db_pin $pin] getNet] getName]] getName]
    foreach corner {slow fast} {
      dict lappend sums $leaf $corner [dict get $corners $corner]
    }
    dict set groups $leaf [lindex $found 0]
  }
  set means [dict map {leaf values} $sums {
    set mean {}
    foreach corner {slow fast} {
      set list [lmap {c v} $values {expr {$c eq $corner ? $v : [continue]}}]
      dict set mean $corner [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    }
    set mean
  }]
  return [list $means $groups]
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
        set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
        delay_stages clock_gate_delay_${round}_[$gate getId] $input $count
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
# Late leaves. A leaf whose registers are late against its group's mean
# (one far from the branch that feeds it, such as the register 120 um below
# the spine that the tree of column 1 reaches through 170 um of wire) hangs
# instead on the net of one of its own ancestors, below the group's clock
# gate or the column's leaf root, the one whose skipped buffers best match
# its lateness at both corners. Only the buffers' own delay counts, since
# the wire to a far leaf stays about as long from any of them. A buffer left
# with no load goes.
lassign [group_means] means leaves
lassign [leaf_means] leaf_arrivals leaf_groups
set lifted 0
set emptied 0
set moves {}
dict for {leaf group} $leaf_groups {
  if {![dict exists $means $group]} {
    continue
  }
  set late [dict map {corner time} [dict get $leaf_arrivals $leaf] {expr {$time - [dict get $means $group $corner]}}]
  if {[dict get $late fast] < 15e-12} {
    continue
  }
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  if {$inst eq "NULL" || $input eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set parent [net_driver [[$input getNet] getName]]
  if {$parent eq "" || [string match ICG* [[$parent getMaster] getName]]} {
    continue
  }
  set best ""
  set best_worst [expr {max(abs([dict get $late slow]), abs([dict get $late fast]))}]
  set gain {slow 0.0 fast 0.0}
  set driver $parent
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach corner {slow fast} {
      set out [pin_arrival [$driver findITerm Y] $corner]
      set in [pin_arrival [$driver findITerm A] $corner]
      if {$out eq "" || $in eq ""} {
        set gain ""
        break
      }
      dict set gain $corner [expr {[dict get $gain $corner] + $out - $in}]
    }
    if {$gain eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set above [net_driver [$net getName]]
    if {$above eq "" || [string match clock_leaf* [$above getName]] || [string match clock_tap* [$above getName]]} {
      break
    }
    set worst [expr {max(abs([dict get $late slow] - [dict get $gain slow]), abs([dict get $late fast] - [dict get $gain fast]))}]
    if {$worst < $best_worst - 5e-12} {
      set best $net
      set best_worst $worst
    }
    if {[string match ICG* [[$above getMaster] getName]]} {
      break
    }
    set driver $above
  }
  if {$best ne ""} {
    lappend moves [list $input $best]
  }
}
set olds {}
foreach move $moves {
  lassign $move input best
  lappend olds [[$input getNet] getName]
  $input disconnect
  $input connect $best
  incr lifted
}
foreach name [lsort -unique $olds] {
  set old [$block findNet $name]
  while {$old ne "NULL" && [llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
    set driver [net_driver [$old getName]]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    set tree_cells [lmap cell $tree_cells {expr {$cell eq $driver ? [continue] : $cell}}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr emptied
    set old $next
  }
}
utl::info FLW 87 "$lifted late leaves hung higher on their own path, $emptied buffers left without load removed"
estimate_parasitics -placement

# Port registers on their own leaves, against the mean arrival of every
# register, which is what the port budgets count from. The registers on
# input and on output port paths
proc port_sides {} {
  set sides {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in $clock_ports} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        dict set sides [$inst getName] input 1
      }
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} {
      continue
    }
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        dict set sides [$inst getName] output 1
      }
    }
  }
  return $sides
}
set ::port_side_cells [port_sides]

# Port registers on their leaves with their arrivals, and the mean arrival
# of every register at each corner. Registers that only share a port leaf,
# fed by an input register (top_clock_trunk.tcl), are left out.
proc port_spread {} {
  set sums {}
  set ports {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
    if {[dict exists $::port_side_cells [[[sta::sta_to_db_pin $pin] getInst] getName]] &&
        [string match clock_ports_* [lindex [clock_group $pin] 0]]} {
      dict set ports $pin $corners
    }
  }
  set means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  return [list $means $ports]
}
proc report_port_spread {label} {
  lassign [port_spread] means ports
  foreach corner {slow fast} {
    set offsets [lmap {pin corners} $ports {expr {[dict get $corners $corner] - [dict get $means $corner]}}]
    set sorted [lsort -real $offsets]
    utl::info FLW 76 [format "%s, %s: %d port registers %.0f to %.0f ps from the mean %.0f ps" \
      $label $corner [llength $sorted] [expr {[lindex $sorted 0] * 1e12}] \
      [expr {[lindex $sorted end] * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
  }
}
report_port_spread "port registers before trim"

# Port registers are held from 40 ps before to 30 ps after the mean at both
# corners, inside the sign-off's window of 5% of the period (47.05 ps).
# Repair and legalization moved them by up to 5 ps. A port leaf or a port
# register outside that gets the count of stages that leaves its largest
# offset smallest at either corner. One inside is left alone, because an
# input register moved later costs hold on its port, the largest class of
# hold repair at this level.
set port_window {early -40e-12 late 30e-12}
proc outside_window {offsets} {
  upvar port_window port_window
  foreach offset $offsets {
    foreach corner {slow fast} {
      set time [dict get $offset $corner]
      if {$time < [dict get $port_window early] || $time > [dict get $port_window late]} {
        return 1
      }
    }
  }
  return 0
}
proc worst_offset {offsets shift} {
  global stage_delay
  set worst 0
  foreach offset $offsets {
    foreach corner {slow fast} {
      set worst [expr {max($worst, abs([dict get $offset $corner] + $shift * [dict get $stage_delay $corner]))}]
    }
  }
  return $worst
}

# Port leaves, by stages added ahead of the leaf or taken off the end of
# its chain of delay stages
lassign [port_spread] means ports
set offsets {}
set destroyed {}
dict for {pin corners} $ports {
  dict lappend offsets [lindex [clock_group $pin] 0] \
    [dict map {corner time} $corners {expr {$time - [dict get $means $corner]}}]
}
dict for {group list} $offsets {
  set root [$block findInst $group]
  set chain {}
  set pin [$root findITerm A]
  while {1} {
    set driver [net_driver [[$pin getNet] getName]]
    if {$driver eq "" || ![string match *_delay* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set pin [$driver findITerm A]
  }
  set best 0
  if {[outside_window $list]} {
    for {set shift [expr {-[llength $chain]}]} {$shift <= 10} {incr shift} {
      if {[worst_offset $list $shift] < [worst_offset $list $best] - 1e-13} {
        set best $shift
      }
    }
  }
  if {$best > 0} {
    delay_stages clock_port_leaf_delay_[$root getId] [$root findITerm A] $best
  }
  for {set removed 0} {$removed < -$best} {incr removed} {
    set stage [lindex $chain $removed]
    set output [[$stage findITerm Y] getNet]
    set input [[$stage findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    lappend destroyed $stage
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
  }
  utl::info FLW 86 [format "%s: %+d stages, worst port offset %.0f ps from the mean" $group $best \
    [expr {[worst_offset $list $best] * 1e12}]]
}
set tree_cells [lmap inst $tree_cells {expr {$inst in $destroyed ? [continue] : $inst}}]
estimate_parasitics -placement

# Port registers still outside, each by stages ahead of its clock pin
lassign [port_spread] means ports
set trimmed 0
dict for {pin corners} $ports {
  set offset [list [dict map {corner time} $corners {expr {$time - [dict get $means $corner]}}]]
  set best 0
  if {[outside_window $offset]} {
    for {set count 1} {$count <= 10} {incr count} {
      if {[worst_offset $offset $count] < [worst_offset $offset $best] - 1e-13} {
        set best $count
      }
    }
  }
  if {$best > 0} {
    set iterm [sta::sta_to_db_pin $pin]
    delay_stages clock_port_delay_[[$iterm getInst] getId] $iterm $best
    incr trimmed
  }
}
estimate_parasitics -placement
report_port_spread "port registers after trim of $trimmed"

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
# top_route_3). The functional constraints hold scan_mode by case analysis,
# under which its nets have no slew, so it is freed for this repair: left
# held, its 400 um net across the die reached 1.36 ns (top_final_5c).
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
legalize_around [clock_cells]
estimate_parasitics -placement

# No pin swaps: a swap on a partition clamp disconnects the clamp input from
# its net, which is kept from repair, and stops the repair (ODB-0372)
repair_timing_helper -max_buffer_percent 50 -skip_pin_swap
legalize_around [clock_cells] -max_displacement {1000 200}
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -digits 1
