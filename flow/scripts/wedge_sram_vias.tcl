# M4-M5 supply vias over the SRAMs, legal without the SRAMs' layout

# The SRAMs' supply pins are M4 bars 0.096 um tall, and pdngen gives each
# via on them an M4 enclosure of the bar's full height, which at the pin
# side reaches 0.048 um past the bar. The kit has no layout for these SRAMs,
# so in the GDS the enclosure stands alone: 0.096 um is an even multiple of
# the M4 width (M4.W.3), and near the pins it comes within 0.036 um of the
# router's pin wires (M4.S.2). We replace each such via by one whose
# enclosure is 0.072 um tall from the bar's lower edge and stays
# sram_via_end um inside the bar's ends. The cuts keep their places, and
# those left without enclosure at a bar's end are dropped.

set ::sram_via_end 0.096
set ::sram_via_cut_enclosure 0.011

proc sram_via_um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# World rectangle of a master's box under an instance's placement
proc sram_via_world_rect {inst box} {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bx [$bbox xMin]
  set by [$bbox yMin]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { return [list [expr {$bx + $x1}] [expr {$by + $y1}] [expr {$bx + $x2}] [expr {$by + $y2}]] }
    MY { return [list [expr {$bx + $width - $x2}] [expr {$by + $y1}] [expr {$bx + $width - $x1}] [expr {$by + $y2}]] }
    MX { return [list [expr {$bx + $x1}] [expr {$by + $height - $y2}] [expr {$bx + $x2}] [expr {$by + $height - $y1}]] }
    R180 { return [list [expr {$bx + $width - $x2}] [expr {$by + $height - $y2}] [expr {$bx + $width - $x1}] [expr {$by + $height - $y1}]] }
    default { utl::error FLW 300 "[$inst getName]: orientation [$inst getOrient] is not handled" }
  }
}

proc sram_via_fix {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set m5 [$tech findLayer M5]
  set min_width [$m4 getWidth]
  set end [sram_via_um $::sram_via_end]
  set cut_enclosure [sram_via_um $::sram_via_cut_enclosure]

  # Supply bars of every macro, by net
  set bars {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m4} {
            dict lappend bars [$net getName] [sram_via_world_rect $inst $box]
          }
        }
      }
    }
  }
  if {$macros == 0 || [dict size $bars] == 0} {
    utl::error FLW 301 "no macro supply bars on M4 ($macros macros)"
  }

  set replaced 0
  set dropped_cuts 0
  set made {}
  foreach net_name [dict keys $bars] {
    set net [$block findNet $net_name]
    set net_bars [dict get $bars $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set m4_box {}
        set m5_box {}
        set cuts {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$layer eq $m4} {
            set m4_box $rect
          } elseif {$layer eq $m5} {
            set m5_box $rect
          } elseif {$layer eq $v4} {
            lappend cuts $rect
          }
        }
        if {$m4_box eq {} || $m5_box eq {} || ![llength $cuts]} {
          continue
        }
        lassign [$sbox getViaXY] vx vy
        lassign $m4_box a1 b1 a2 b2
        set wx1 [expr {$vx + $a1}]
        set wy1 [expr {$vy + $b1}]
        set wx2 [expr {$vx + $a2}]
        set wy2 [expr {$vy + $b2}]
        # The bar under the via's centre
        set bar {}
        foreach candidate $net_bars {
          lassign $candidate x1 y1 x2 y2
          if {$x1 <= $vx && $vx <= $x2 && $y1 <= $vy && $vy <= $y2} {
            set bar $candidate
            break
          }
        }
        if {$bar eq {}} {
          continue
        }
        lassign $bar x1 y1 x2 y2
        if {$wy1 != $y1 || $wy2 != $y2} {
          utl::error FLW 302 "via [$via getName] at ($vx $vy) on $net_name: its M4 ($wy1 $wy2) is not the bar's height ($y1 $y2)"
        }
        set height [expr {$y2 - $y1}]
        if {($height / $min_width) % 2 == 0} {
          set height [expr {$height - $min_width}]
        }
        set nx1 [expr {max($wx1, $x1 + $end)}]
        set nx2 [expr {min($wx2, $x2 - $end)}]
        set ny1 $y1
        set ny2 [expr {$y1 + $height}]
        set kept {}
        foreach cut $cuts {
          lassign $cut c1 d1 c2 d2
          set cx1 [expr {$vx + $c1}]
          set cx2 [expr {$vx + $c2}]
          set cy1 [expr {$vy + $d1}]
          set cy2 [expr {$vy + $d2}]
          if {$cy1 - $ny1 < $cut_enclosure || $ny2 - $cy2 < $cut_enclosure} {
            utl::error FLW 303 "via [$via getName] at ($vx $vy): a cut is not enclosed in y"
          }
          if {$cx1 - $nx1 >= $cut_enclosure && $nx2 - $cx2 >= $cut_enclosure} {
            lappend kept $cut
          } else {
            incr dropped_cuts
          }
        }
        if {![llength $kept]} {
          utl::error FLW 304 "via [$via getName] at ($vx $vy) on $net_name keeps no cut inside the bar"
        }
        # One via for each shape, its origin where the old one was
        set rel_m4 [list [expr {$nx1 - $vx}] [expr {$ny1 - $vy}] [expr {$nx2 - $vx}] [expr {$ny2 - $vy}]]
        lassign $m5_box e1 f1 e2 f2
        set rel_m5 [list [expr {max($e1, $nx1 - $vx)}] $f1 [expr {min($e2, $nx2 - $vx)}] $f2]
        set key [list $rel_m4 $rel_m5 $kept]
        if {![dict exists $made $key]} {
          set name "VIA45_SRAM_[dict size $made]"
          set new_via [odb::dbVia_create $block $name]
          odb::dbBox_create $new_via $m4 {*}$rel_m4
          foreach cut $kept {
            odb::dbBox_create $new_via $v4 {*}$cut
          }
          odb::dbBox_create $new_via $m5 {*}$rel_m5
          dict set made $key $new_via
        }
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire [dict get $made $key] $vx $vy $shape
        incr replaced
      }
    }
  }
  if {$replaced == 0} {
    utl::error FLW 305 "no M4-M5 via over a macro supply bar was found"
  }
  utl::info FLW 306 "$replaced M4-M5 vias over the SRAMs' supply bars replaced by [dict size $made] legal shapes; $dropped_cuts cuts at the bars' ends dropped"
}

sram_via_fix
