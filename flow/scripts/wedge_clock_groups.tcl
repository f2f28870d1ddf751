# Clock groups of the partition and their arrivals
source /opt/signoff/sdc.tcl

# Driver of a net, or "" where a port or nothing drives it
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Group of a clock net: the nearest clock gate above it, or "free"
proc net_group {net} {
  global net_groups
  set name [$net getName]
  if {[info exists net_groups($name)]} {
    return $net_groups($name)
  }
  set driver [net_driver_iterm $net]
  if {$driver eq ""} {
    set group free
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set group [$inst getName]
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
          break
        }
      }
      if {$input eq ""} {
        utl::error FLW 190 "clock cell [$inst getName] ($master) has no input net"
      }
      set group [net_group $input]
    }
  }
  set net_groups($name) $group
  return $group
}

# Clock pins of the SRAMs, as sta pins. Their LEF marks them as signals, so
# they are found by name (clk, rclk, wclk).
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [regexp {clk$} [[$iterm getMTerm] getName]]} {
        lappend pins [sta::get_port_pin_error pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# {group {corner {arrivals}}} and {leaf {corner {arrivals}}} over the
# registers of clk, and {pin {corner arrival}} of the SRAM clock pins
proc clock_group_arrivals {} {
  global net_groups
  array unset net_groups
  set groups {}
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set group [net_group $net]
    dict for {corner time} $corners {
      dict lappend groups $group $corner $time
      dict lappend leaves [$net getName] $corner $time
    }
  }
  set macros {}
  foreach pin [macro_clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} {
      utl::error FLW 191 "[get_full_name $pin] gets no clock"
    }
    dict set macros [get_full_name $pin] [dict get $found clk]
  }
  return [list $groups $leaves $macros]
}

# Count, mean, least and greatest of one corner's values in a
# {corner value corner value ...} list, in ps
proc corner_stats {pairs corner} {
  set values [lmap {c v} $pairs {expr {$c eq $corner ? $v * 1e12 : [continue]}}]
  set sorted [lsort -real $values]
  return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [lindex $sorted 0] [lindex $sorted end]]
}

# Arrivals by group, leaf and SRAM at every corner of the session, with the
# spread of the group means; with detail, every leaf on a line of its own
proc report_clock_groups {label {detail 1}} {
  lassign [clock_group_arrivals] groups leaves macros
  set corners [lsort -unique [lmap {c v} [lindex [dict values $groups] 0] {set c}]]
  foreach corner $corners {
    set all {}
    dict for {group pairs} $groups {
      lappend all {*}$pairs
    }
    lassign [corner_stats $all $corner] count mean low high
    puts [format "%s, %s: %d registers, mean %.1f ps, %.1f to %.1f" $label $corner $count $mean $low $high]

    set means {}
    foreach group [lsort [dict keys $groups]] {
      lassign [corner_stats [dict get $groups $group] $corner] n group_mean group_low group_high
      lappend means [list $group_mean $group]
      puts [format "%s, %s: group %s, %d registers, mean %.1f ps (%+.1f), %.1f to %.1f" \
        $label $corner $group $n $group_mean [expr {$group_mean - $mean}] $group_low $group_high]
    }
    set means [lsort -real -index 0 $means]
    puts [format "%s, %s: group means spread %.1f ps, from %s (%.1f) to %s (%.1f)" $label $corner \
      [expr {[lindex $means end 0] - [lindex $means 0 0]}] [lindex $means 0 1] [lindex $means 0 0] \
      [lindex $means end 1] [lindex $means end 0]]

    set leaf_means {}
    set widest {0 ""}
    foreach leaf [lsort [dict keys $leaves]] {
      lassign [corner_stats [dict get $leaves $leaf] $corner] n leaf_mean leaf_low leaf_high
      lappend leaf_means [list $leaf_mean $leaf]
      if {$leaf_high - $leaf_low > [lindex $widest 0]} {
        set widest [list [expr {$leaf_high - $leaf_low}] $leaf]
      }
      if {$detail} {
        puts [format "%s, %s: leaf %s, %d registers, mean %.1f ps (%+.1f), %.1f to %.1f" \
          $label $corner $leaf $n $leaf_mean [expr {$leaf_mean - $mean}] $leaf_low $leaf_high]
      }
    }
    set leaf_means [lsort -real -index 0 $leaf_means]
    puts [format "%s, %s: %d leaf means spread %.1f ps, from %s (%.1f) to %s (%.1f); widest leaf %s, %.1f ps" \
      $label $corner [llength $leaf_means] [expr {[lindex $leaf_means end 0] - [lindex $leaf_means 0 0]}] \
      [lindex $leaf_means 0 1] [lindex $leaf_means 0 0] [lindex $leaf_means end 1] [lindex $leaf_means end 0] \
      [lindex $widest 1] [lindex $widest 0]]

    set offsets {}
    dict for {pin times} $macros {
      set time [expr {[dict get $times $corner] * 1e12}]
      lappend offsets [expr {$time - $mean}]
      puts [format "%s, %s: SRAM %s at %.1f ps (%+.1f)" $label $corner $pin $time [expr {$time - $mean}]]
    }
    set offsets [lsort -real $offsets]
    if {![llength $offsets]} {
      continue
    }
    puts [format "%s, %s: %d SRAM clock pins %+.1f to %+.1f ps from the register mean" \
      $label $corner [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
  }

  set slews {}
  foreach pin [macro_clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getNet] ne "NULL"} {
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  if {[llength $slews]} {
    set slews [lsort -real -index 0 -decreasing $slews]
    puts [format "%s: clock slew at %d SRAM clock pins up to %.1f ps (%s)" $label [llength $slews] \
      [lindex $slews 0 0] [lindex $slews 0 1]]
  }
}

# Failing hold endpoints by kind of pin, against a margin in the session's
# time unit
proc report_hold_by_pin {label margin} {
  set counts {}
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[get_property $pin is_port]} {
      set kind port
    } else {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        set kind SRAM
      } else {
        set kind [lindex [split $name /] end]
      }
    }
    dict incr counts $kind
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack $name]
    }
  }
  set total 0
  foreach kind [lsort [dict keys $counts]] {
    incr total [dict get $counts $kind]
    puts [format "%s: %d hold endpoints at %s under %s, worst %.1f (%s)" $label [dict get $counts $kind] \
      $kind $margin [lindex [dict get $worst $kind] 0] [lindex [dict get $worst $kind] 1]]
  }
  puts "$label: $total hold endpoints under $margin"
}
