# Driver upsizing for nets near the slew limit, by a stronger cell of the
# same function and threshold voltage. Clamps stay as they are, since the
# UPF names their cells.
proc stronger_cell {master_name} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name - base drive fast vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells "${base}x*_ASAP7_75t_$vt"] {
    set name [get_name $cell]
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name - cell_base cell_drive cell_fast cell_vt] ||
        $cell_base ne $base || $cell_vt ne $vt} {
      continue
    }
    if {$cell_drive <= $drive || [[ord::get_db] findMaster $name] eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    if {$best eq "" || $cell_drive < $best_drive || ($cell_drive == $best_drive && $cell_fast eq $fast)} {
      set best $name
      set best_drive $cell_drive
    }
  }
  return $best
}

# Half perimeter of the box around a net's instances (um)
proc net_span {db_net} {
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Cell of the same function and drive in the fastest threshold voltage
proc fastest_cell {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master_name - base vt] || $vt eq "SL"} {
    return ""
  }
  set name ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Drivers of every net with a pin above target (ps); returns the number swapped.
# A driver of a net that spans more than max_span um only changes its
# threshold voltage, which keeps the footprint and the route: in top_eco_6
# a BUFx16f upsized on a 56 fF net was routed again and its loads went from
# 347 to 683 ps of slew.
proc upsize_slow_drivers {target {max_span 1e9}} {
  set swapped 0
  set seen {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      set db_inst [sta::sta_to_db_inst $inst]
      set db_net [sta::sta_to_db_net $net]
      if {[dict exists $seen $name] || [$db_inst isFixed] || [[$db_inst getMaster] isBlock] ||
          [$db_inst isDoNotTouch] || [string match *u_clamp_* $name] ||
          [$db_net getSigType] eq "CLOCK" || [string match ICG* [[$db_inst getMaster] getName]]} {
        continue
      }
      dict set seen $name 1
      set master [get_property $inst ref_name]
      if {[net_span $db_net] > $max_span} {
        set faster [fastest_cell $master]
        if {$faster ne ""} {
          replace_cell $inst $faster
          incr swapped
        }
        continue
      }
      set stronger [stronger_cell $master]
      if {$stronger eq ""} {
        utl::warn FLW 140 "$name ($master) drives [get_full_name $pin] at [format %.0f $slew] ps and has no stronger cell"
        continue
      }
      replace_cell $inst $stronger
      incr swapped
    }
  }
  return $swapped
}
