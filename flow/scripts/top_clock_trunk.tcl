# clu_top clock trunk, built before clock tree synthesis. clk enters on the
# east edge below the PLL keep-out. The trunk runs down the east strip to
# the spine and along it to the midpoint between columns 1 and 2, then
# splits twice into one tap per partition column, on the spine under the
# partitions' clock pins. Each tap drives the clock gates of its two
# partitions directly and a leaf root for the column's top registers. The
# east strip gets a branch of the same depth from the spine's east end.
# The tree builder then buffers only the leaf nets and pclk, which are
# listed in CTS_ARGS; the clock gates drive their registers directly.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]

# Columns and spine, from the partitions
set upper {}
set lower_top 0
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clu_wedge"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle_y} {
    lappend upper [list [$box xMin] $inst]
  } else {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  }
}
set columns [lmap item [lsort -integer -index 0 $upper] {lindex $item 1}]
set partition_master [[lindex $columns 0] getMaster]
set clock_offset [[[$partition_master findMTerm clk] getBBox] xCenter]
set taps_x [lmap inst $columns {expr {[[$inst getBBox] xMin] + $clock_offset}}]
set east_edge [[[lindex $columns end] getBBox] xMax]
set spine_y [expr {($lower_top + [[[lindex $columns 0] getBBox] yMin]) / 2}]

# A buffer on the row grid at (x, y), driven from input_net; returns its
# output net, named after the buffer with "_net" added: a net and an
# instance of one name stop the sign-off's netlist reader and leave the
# net's parasitics unread (top_final_1)
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  set inst [odb::dbInst_create $block $master $name]
  set y [expr {$core_y + $row_height * round(double($y - $core_y) / $row_height)}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Sinks of clk: registers, the top's clock gates and the partitions' gates
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}

# Trunk: pin, spine's east end, midpoint, two branch points, four taps
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {[$pin_box xMin] - [ord::microns_to_dbu 4.0]}]
set pin_y [$pin_box yCenter]
set east_end [expr {$east_edge + [ord::microns_to_dbu 4.0]}]
set midpoint [expr {([lindex $taps_x 1] + [lindex $taps_x 2]) / 2}]
set west_branch [expr {([lindex $taps_x 0] + [lindex $taps_x 1]) / 2}]
set east_branch [expr {([lindex $taps_x 2] + [lindex $taps_x 3]) / 2}]

set root_net [clock_buffer clock_root $trunk_master $pin_x $pin_y $clock_net]
set spine_net [clock_buffer clock_spine $trunk_master $east_end $spine_y $root_net]
set middle_net [clock_buffer clock_middle $trunk_master $midpoint $spine_y $spine_net]
set branch_nets [list \
  [clock_buffer clock_branch_west $trunk_master $west_branch $spine_y $middle_net] \
  [clock_buffer clock_branch_east $trunk_master $east_branch $spine_y $middle_net]]
set tap_nets {}
set leaf_nets {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $taps_x $column]
  set tap_net [clock_buffer clock_tap$column $tap_master $x $spine_y \
    [lindex $branch_nets [expr {$column / 2}]]]
  lappend tap_nets $tap_net
  lappend leaf_nets [clock_buffer clock_leaf$column $leaf_master \
    [expr {$x + [ord::microns_to_dbu 3.0]}] $spine_y $tap_net]
}

# East strip branch: as many stages as the spine path from its east end
set east_x [expr {$east_end + [ord::microns_to_dbu 12.0]}]
set east_net [clock_buffer clock_east_1 $trunk_master $east_x $spine_y $spine_net]
set east_net [clock_buffer clock_east_2 $trunk_master $east_x $spine_y $east_net]
set east_net [clock_buffer clock_east_tap $tap_master $east_x $spine_y $east_net]
set east_leaf [clock_buffer clock_leaf_east $leaf_master $east_x $spine_y $east_net]

# Port registers: the registers behind no clock gate on a functional port
# path (top_clock_measure.tcl)
source [file join [file dirname [info script]] top_clock_measure.tcl]
set port_registers [port_path_cells]
utl::info FLW 64 "[dict size $port_registers] cells on port paths"

# Registers that take data straight from an input port's register in the
# same column share its port leaf. The input stage's registers feed the
# router's lane registers. With the two on separate leaves, 146 such paths
# missed hold by up to 20 ps at FF in release 1.0, from a skew of +9 to +11
# ps and the derate on about 200 ps of clock path that the two did not
# share. They are not port registers to the port trim (top_post_cts.tcl).
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set clock_sinks {}
foreach iterm $sinks {
  dict set clock_sinks [[$iterm getInst] getName] 1
}
set input_registers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name in $clock_ports} {
    continue
  }
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [dict exists $clock_sinks [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
      dict set input_registers [$inst getName] 1
    }
  }
}
proc sink_column {inst} {
  upvar taps_x taps_x east_edge east_edge
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x > $east_edge} {
    return east
  }
  set column 0
  for {set other 1} {$other < 4} {incr other} {
    if {abs($x - [lindex $taps_x $other]) < abs($x - [lindex $taps_x $column])} {
      set column $other
    }
  }
  return $column
}
set partners 0
foreach name [dict keys $input_registers] {
  set column [sink_column [$block findInst $name]]
  foreach pin [get_fanout -from [sta::find_pin $name/QN] -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set partner [[$iterm getInst] getName]
    if {[dict exists $clock_sinks $partner] && ![dict exists $port_registers $partner] &&
        [sink_column [$iterm getInst]] eq $column} {
      dict set port_registers $partner 1
      incr partners
    }
  }
}
utl::info FLW 65 "$partners registers fed by input port registers join their leaves"

# Leaf for the port registers of one column or strip, below that column's
# leaf, so that the tree builder balances them as one tree
proc port_leaf {column} {
  upvar port_leaves port_leaves leaf_nets leaf_nets east_leaf east_leaf leaf_master leaf_master
  if {![dict exists $port_leaves $column]} {
    set parent [expr {$column eq "east" ? $east_leaf : [lindex $leaf_nets $column]}]
    set driver [[lindex [lmap iterm [$parent getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set box [$driver getBBox]
    dict set port_leaves $column [clock_buffer clock_ports_$column $leaf_master \
      [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}] [$box yMin] $parent]
  }
  return [dict get $port_leaves $column]
}
set port_leaves {}
set port_count 0

# Partition clock gates next to their tap; every other sink on the leaf of
# its column, the west strip on column 0 and the east strip on its branch
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set partition_gate 0
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "clu_wedge"} {
        set partition_gate 1
        regexp {(\d)$} [[$load getInst] getName] -> wedge
      }
    }
  }
  if {$partition_gate} {
    # ICGx1 drove the partition's clock pin (13.9 fF) with 239 ps of slew
    # at SS (top_final_1); ICGx5 gives it a sharp edge
    regexp {_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavor
    $inst swapMaster [$db findMaster ICGx5_$flavor]
    set column [expr {$wedge / 2}]
    $iterm connect [lindex $tap_nets $column]
    set side [expr {$wedge % 2 ? 1 : -1}]
    $inst setLocation [expr {[lindex $taps_x $column] - [ord::microns_to_dbu 3.0]}] \
      [expr {$spine_y + $side * [ord::microns_to_dbu 1.5]}]
    incr gates
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  # A clock gate goes to the centroid of its registers, so that the tree
  # below it starts in their middle, and on their leaf, wherever the placer
  # put the gate itself: one across a channel from its registers was
  # clocked from the neighbouring column through long wires (top_cts_2).
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set load_box [[$load getInst] getBBox]
        lappend xs [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
        lappend ys [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set y [expr {[$core yMin] + $row_height * round(double($y - [$core yMin]) / $row_height)}]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    }
  }
  set column east
  if {$x <= $east_edge} {
    set column 0
    for {set other 1} {$other < 4} {incr other} {
      if {abs($x - [lindex $taps_x $other]) < abs($x - [lindex $taps_x $column])} {
        set column $other
      }
    }
  }
  if {[dict exists $port_registers [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [port_leaf $column]
    incr port_count
  } elseif {$column eq "east"} {
    $iterm connect $east_leaf
  } else {
    $iterm connect [lindex $leaf_nets $column]
  }
}
if {$gates != 8} {
  utl::error FLW 60 "found $gates partition clock gates, expected 8"
}
if {$port_count == 0} {
  utl::error FLW 62 "no port register found on clk"
}
utl::info FLW 63 "$port_count port registers of [dict size $port_registers] on [dict size $port_leaves] port leaves"
global_connect

# The tree builder builds a tree below each of the top's clock gates as well
# as on the leaves; the gated groups are balanced against their leaf after
# the tree (top_post_cts.tcl). With one ICGx5 driving each gate's 40 to 66
# registers instead, the registers behind one gate spread over 175 ps at FF.
set tree_nets [lmap net [concat $leaf_nets $east_leaf [dict values $port_leaves]] {$net getName}]
set gated 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^ICGx[0-9p]+(DC)?_(ASAP7_75t_\w+)$} $name -> dc flavor]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set partition_gate 0
  foreach load [$output getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "clu_wedge"} {
      set partition_gate 1
    }
  }
  if {!$partition_gate} {
    $inst swapMaster [$db findMaster ICGx2_$flavor]
    lappend tree_nets [$output getName]
    incr gated
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
utl::info FLW 61 "clock trunk built; the tree builder gets [llength $tree_nets] nets, $gated behind clock gates"

# The global router puts the clock nets mostly on M2 to M5 (34, 26, 23 and
# 20 mm of guides on M3, M4, M2 and M5 in top_route_4, 9 mm on M6 and M7),
# so the tree is built with their mean resistance, 1.6 times M5's alone.
set_wire_rc -clock -layers {M2 M3 M4 M5}

# Sink clusters of at most 12 registers within 20 um on the leaves' large
# nets. The trees under the clock gates are cut to size after the tree
# (top_post_cts.tcl), since the tree builder does not cluster small nets.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 -repair_clock_nets -clk_nets [join $tree_nets " "]]

# Clock net of every clock gate as the tree builder gets it, so that the
# stage after the tree can find a gate whose clock it has lost
set ::gate_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict set ::gate_clock_nets [$inst getName] [[[$inst findITerm CLK] getNet] getName]
  }
}

# The channels are closed beyond TOP_CHANNEL_REACH and along the die's north
# and south margins by hard blockages, which kept global placement near the
# spine. The tree builder moved the buffers of a tree at the edge of the
# open part out of those blockages to the die's edge, where legalization
# failed (DPL-0036, top_cts_6). Soft from here on, they let the tree and the
# legalizer use them.
set softened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    $blockage setSoft
    incr softened
  }
}
utl::info FLW 79 "$softened placement blockages made soft for the tree and its legalization"
