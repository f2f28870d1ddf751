# Short feed from the core reset synchronizer to the logic on its failing
# paths. The placement's buffer tree for the reset spans the die and winds
# (a path to a FIFO clock gate crossed 127, 91, 49 and 50 um between its
# buffers, signoff_run_2), so the gates that the failing paths enter first
# are cut from that tree and fed from a root buffer beside the synchronizer,
# through one buffer or inverter for each group of nearby gates. The long
# nets that this makes are repaired by repair_design and repair_timing after.

# The first gate input after the source on each path with less than margin
# ps of setup, and whether the buffers and inverters before it invert
proc reset_fanout_targets {source margin} {
  set targets {}
  set ends [find_timing_paths -from [get_pins $source/CLK] -path_delay max \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  utl::info FLW 163 "reset feed: [llength $ends] failing paths from $source"
  foreach path_end [find_timing_paths -from [get_pins $source/CLK] -path_delay max \
                      -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    set started 0
    set inverted 0
    foreach pin [lreverse [[$path_end path] pins]] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {!$started} {
        set started [expr {$name eq $source && [get_property $pin direction] eq "output"}]
        continue
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        continue
      }
      if {[regexp {^INV} $master]} {
        set inverted [expr {!$inverted}]
        continue
      }
      set key [get_full_name $pin]
      if {![dict exists $targets $key]} {
        dict set targets $key [list $inverted [$path_end slack]]
      }
      break
    }
  }
  return $targets
}

proc feed_reset_fanout {source margin cluster_um step_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set targets [reset_fanout_targets $source $margin]
  if {![dict size $targets]} {
    return 0
  }

  # Root buffer beside the synchronizer's output
  set flop [sta::sta_to_db_inst [get_cells $source]]
  set output [lindex [lmap iterm [$flop getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set box [$flop getBBox]
  set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] reset_feed_${::eco_out}_root]
  $root setLocation [$box xMax] [$box yMin]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect [$output getNet]
  set feed [odb::dbNet_create $block reset_feed_${::eco_out}_net]
  [$root findITerm Y] connect $feed

  # Targets grouped by polarity and position
  set bin [ord::microns_to_dbu $cluster_um]
  set groups {}
  dict for {pin_name entry} $targets {
    lassign $entry inverted slack
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set inst_box [[$iterm getInst] getBBox]
    set key "$inverted [expr {[$inst_box xMin] / $bin}] [expr {[$inst_box yMin] / $bin}]"
    dict lappend groups $key $iterm
  }

  set index 0
  set emptied {}
  dict for {key iterms} $groups {
    set inverted [lindex $key 0]
    set xs [lmap iterm $iterms {[[$iterm getInst] getBBox] xMin}]
    set ys [lmap iterm $iterms {[[$iterm getInst] getBBox] yMin}]
    set master [expr {$inverted ? "INVx4_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
    set driver [odb::dbInst_create $block [$db findMaster $master] reset_feed_${::eco_out}_$index]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    # Repeaters every step_um, first along the root's row, then across to
    # the group, so that they stay in the spine and its channels
    set input $feed
    if {$step_um > 0} {
      set step [ord::microns_to_dbu $step_um]
      set x0 [$box xMax]
      set y0 [$box yMin]
      set length [expr {abs($x - $x0) + abs($y - $y0)}]
      set count [expr {$length / $step}]
      for {set stage 1} {$stage <= $count} {incr stage} {
        set along [expr {$stage * $step}]
        if {$along <= abs($x - $x0)} {
          set rx [expr {$x0 + ($x > $x0 ? $along : -$along)}]
          set ry $y0
        } else {
          set rx $x
          set rest [expr {$along - abs($x - $x0)}]
          set ry [expr {$y0 + ($y > $y0 ? $rest : -$rest)}]
        }
        set repeater [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] reset_feed_${::eco_out}_${index}_$stage]
        $repeater setLocation $rx $ry
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $input
        set input [odb::dbNet_create $block reset_feed_${::eco_out}_${index}_${stage}_net]
        [$repeater findITerm Y] connect $input
      }
    }
    [$driver findITerm A] connect $input
    set net [odb::dbNet_create $block reset_feed_${::eco_out}_${index}_net]
    [$driver findITerm Y] connect $net
    foreach iterm $iterms {
      lappend emptied [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 160 "reset feed $index ($master): [llength $iterms] gate inputs ([join [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }])"
    incr index
  }

  # Buffers of the old tree left without loads
  set dropped 0
  while {[llength $emptied]} {
    set net [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    utl::info FLW 162 "reset feed: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend emptied $input
    incr dropped
  }
  utl::info FLW 161 "reset feed: [dict size $targets] gate inputs in $index groups, $dropped buffers of the old tree removed"
  return [dict size $targets]
}
