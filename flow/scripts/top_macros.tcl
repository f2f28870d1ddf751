# clu_top partitions: two rows of four around the spine. Column c holds
# wedges 2c (upper row, R0) and 2c+1 (lower row, mirrored MX), so that every
# partition's pins face the spine and the merge chain runs west to east.
# The PLL keep-out in the north-east corner is blocked for placement and for
# routing on every layer.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Strips, channels and spine
set west_strip 15.12
set channel_width 11.664
set bottom_margin 5.4
set spine_height 11.88

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clu_wedge"} {
    if {![regexp {(\d+)$} [$inst getName] -> wedge]} {
      utl::error FLW 40 "cannot tell the wedge number of [$inst getName]"
    }
    dict set partitions $wedge [$inst getName]
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 41 "found [dict size $partitions] partitions, expected 8"
}

set master [[ord::get_db] findMaster clu_wedge]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set column_pitch [expr {[ord::dbu_to_microns [$master getWidth]] + $channel_width}]
set lower_y $bottom_margin
set upper_y [expr {$bottom_margin + $partition_height + $spine_height}]

dict for {wedge name} $partitions {
  set column [expr {$wedge / 2}]
  set x [expr {$west_strip + $column * $column_pitch}]
  if {$wedge % 2 == 0} {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus LOCKED
}

# Channels between partitions: over a partition the top has only M7, which
# runs north-south, so cells far up a channel can reach each other only
# around the partitions. Cells stay out of the channels beyond
# TOP_CHANNEL_REACH of the spine.
set channel_reach $::env(TOP_CHANNEL_REACH)
set master_width [ord::dbu_to_microns [$master getWidth]]
set spine_low [expr {$lower_y + $partition_height}]
set spine_high $upper_y
for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {$west_strip + $column * $column_pitch + $master_width}]
  set x2 [expr {$west_strip + ($column + 1) * $column_pitch}]
  foreach {y1 y2} [list $lower_y [expr {$spine_low - $channel_reach}] \
                        [expr {$spine_high + $channel_reach}] [expr {$upper_y + $partition_height}]] {
    odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  }
}

# North and south margins between the strips: the rows there lie 216 um
# from the spine, so they are closed to cells as well
set west_x $west_strip
set east_x [expr {$west_strip + 3 * $column_pitch + $master_width}]
foreach {y1 y2} [list 0 $lower_y [expr {$upper_y + $partition_height}] $die_height] {
  odb::dbBlockage_create $block [ord::microns_to_dbu $west_x] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $east_x] [ord::microns_to_dbu $y2]
}

# PLL keep-out, 60 x 60 um in the north-east corner
set keepout [list [expr {$die_width - 60}] [expr {$die_height - 60}] $die_width $die_height]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

# Partition outputs reach the always-on logic only through their clamps, so
# repair must not put a buffer between a partition pin and its clamp: such a
# buffer would sit on VDD_AON with a floating input while VDD_CL is off
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clu_wedge"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 62 "$kept partition output nets kept from repair"
