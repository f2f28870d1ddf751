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

set block [ord::get_db_block]
set core [$block getCoreArea]

# Clock port of a flop: back through buffers and clock gates to a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 80} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set next [$cell findITerm $input]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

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

set flops_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_of [clock_root $inst] $inst
  }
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
  }
  set total [llength $walk]
  set count [llength $chains]

  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set order [lrange $walk $first $last]

    # A chain must not end on a synchronizer's first stage
    if {[string match *stage1* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set chain [lindex $chains $strip]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low; the port now takes the chain's last stage
    # through a buffer of its own at the pin, since that stage also drives
    # logic (without it, top_final_4 found scan_out[32] and [36] driven
    # from logic with no port buffer). Stitched again after the clock
    # tree, the buffer stays and takes the new last stage.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer ne "NULL"} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      set tied [$out_port getNet]
      $out_port disconnect
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
      $out_port connect $port_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
        "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      set pin_box [[lindex [$out_port getBPins] 0] getBBox]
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
    incr stitched [llength $order]
    utl::info FLW 21 "chain $chain: [llength $order] flops from $clock"
  }
}
utl::info FLW 22 "$stitched flops stitched"
if {$grouped} {
  global port_nets_sourced
  set port_nets_sourced 1
  source [file join [file dirname [info script]] top_port_nets.tcl]
  rename_port_namesakes $block
}
