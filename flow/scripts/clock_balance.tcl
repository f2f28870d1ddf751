# Delay and leaf buffers in a built clock tree. The caller sets the globals
# block, delay_master and stage_delay ({corner seconds} for one delay buffer).
source [file join [file dirname [info script]] top_clock_cells.tcl]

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

# Delay buffers that an early arrival ({corner seconds}) asks for. A delay
# buffer takes about twice as long at SS as at FF, while long clock wires
# keep most of their delay at FF, so the count is the mean of what each
# corner asks for.
proc stage_count {early} {
  global stage_delay
  set stages 0.0
  dict for {corner time} $early {
    set stages [expr {$stages + $time / [dict get $stage_delay $corner] / [dict size $early]}]
  }
  return [expr {max(0, min(30, int(round($stages))))}]
}

# Registers that the tree builder hung on a net of clock buffers get a leaf
# buffer of the given master, at their centroid, one level down like their
# neighbours. The tree builder's dummy loads (buffers without an output net)
# stay where they are. Returns the new buffers.
proc own_leaves {master prefix} {
  global block
  set drivers {}
  foreach inst [clock_cells] {
    dict set drivers [$inst getName] 1
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  set created {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[dict exists $drivers [[$iterm getInst] getName]]} {
        incr buffers
      } elseif {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} {
      continue
    }
    set name ${prefix}_[$net getId]
    set buffer [odb::dbInst_create $block $master $name]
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
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] \
      [expr {$core_y + $row_height * round(double($y - $core_y) / $row_height)}]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
  }
  return $created
}
