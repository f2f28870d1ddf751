# Setup ECO of the top by threshold voltage alone, on the post-route ECO's
# result. Each cell on the worst path to an endpoint with less than
# ECO_VT_SETUP_MARGIN ps of setup takes the fastest threshold voltage of its
# function and drive, where that cell has the same footprint and pins. No
# cell moves and no wire changes, so nothing is routed again and the SPEF
# extracted from the input (ECO_VT_SPEF) still holds. A swapped cell on the
# path to a hold endpoint with less than ECO_VT_HOLD_MARGIN ps at FF goes
# back. Reads ECO_VT_IN.odb and writes ECO_VT_OUT.odb.
#
# The paths that need it are long nets that the ECO keeps from setup repair
# (ECO_LONG_NET) so that their routes stay: in the release run signoff_run_4
# the feed from the port scan_in[29] to u_wedge7/scan_in[1], six repeaters
# over its 250 um, was left at -49.4 ps on the ECO's estimate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_VT_IN).odb 5_route.sdc
source [file join [file dirname [info script]] top_eco_upsize.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_VT_SPEF)
}

proc vt_report {label} {
  utl::info FLW 160 [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d slew and %d load violations" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Size, and every pin shape with its layer, relative to the cell's origin
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The cells that drive a pin of each path, ports and blocks aside
proc path_cells {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      dict set cells [get_full_name $inst] $inst
    }
  }
  return $cells
}

vt_report "input"

# Port registers more than ECO_VT_PORT_LATE ps after the mean arrival of
# clk's registers, at either corner, have the buffers of their own clock
# chain (each driving only the next, up to the first shared net) swapped to
# the fastest threshold voltage. The post-route ECO's port trim only delays
# early registers, and in top_final_8 u_power_ctrl.all_clamped stood 49.6
# ps late at SS against the 47.05 ps limit, behind two delay buffers of its
# own (clock_port_delay_37393_0 and _1, 36.7 ps at SS).
source [file join [file dirname [info script]] top_clock_measure.tcl]
proc port_lateness {} {
  set ports [port_path_cells]
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {}
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set lateness {}
  dict for {pin corners} $arrivals {
    if {[dict exists $ports [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      dict set lateness $pin [tcl::mathfunc::max {*}[dict values [dict map {corner time} $corners {
        expr {$time - [dict get $means $corner]}}]]]
    }
  }
  return $lateness
}
proc own_clock_chain {pin} {
  set chain {}
  while {[llength $chain] < 20} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] != 2 || [get_ports -quiet -of_objects $net] ne ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $inst ref_name]]} {
      break
    }
    lappend chain $inst
    set pin [get_pins -of_objects $inst -filter "direction==input"]
  }
  return $chain
}
set late_limit [expr {$::env(ECO_VT_PORT_LATE) * 1e-12}]
set port_swaps 0
dict for {pin late} [port_lateness] {
  if {$late <= $late_limit} {
    continue
  }
  set count 0
  foreach inst [own_clock_chain $pin] {
    set master [get_property $inst ref_name]
    set faster [fastest_cell $master]
    if {$faster eq "" || [pin_shapes [[ord::get_db] findMaster $master]] ne [pin_shapes [[ord::get_db] findMaster $faster]]} {
      continue
    }
    replace_cell $inst $faster
    incr count
  }
  utl::info FLW 166 [format "port register %s %.1f ps late: %d buffers of its own clock chain swapped" \
    [get_full_name $pin] [expr {$late * 1e12}] $count]
  incr port_swaps $count
}
set latest [tcl::mathfunc::max 0 {*}[dict values [port_lateness]]]
utl::info FLW 167 [format "%d clock buffers swapped for late port registers; the latest port register now %.1f ps after the mean" \
  $port_swaps [expr {$latest * 1e12}]]

# Drivers of pins above ECO_VT_SLEW ps (limit 320) take the fastest
# threshold voltage of their cell, which keeps the footprint and the route
# (upsize_slow_drivers with no span allowed for upsizing). top_final_8 had
# three pins over the limit at SS.
utl::info FLW 168 "[upsize_slow_drivers $::env(ECO_VT_SLEW) -1] drivers of pins above $::env(ECO_VT_SLEW) ps swapped"
vt_report "after the port and slew swaps"
set margin $::env(ECO_VT_SETUP_MARGIN)
set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set swapped {}
# The swaps go in passes, up to ECO_VT_PASSES, while some endpoint is below
# the margin and its worst path has a cell left to swap: once a path is
# swapped, another path to the same endpoint can be its worst. In
# signoff_run_7 one pass (220 cells) left g_iso[1].u_wedge_iso's
# ready_clamp_enable_q at -9.5 ps at SS on a path with five LVT and three
# RVT cells, none of which the first pass had swapped.
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
  set setup_paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin]
  set pass_swaps 0
  dict for {name inst} [path_cells $setup_paths] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [string match *u_clamp_* $name] ||
        [$db_inst isFixed]} {
      continue
    }
    set faster [fastest_cell [$master getName]]
    if {$faster eq ""} {
      continue
    }
    if {[pin_shapes $master] ne [pin_shapes [[ord::get_db] findMaster $faster]]} {
      utl::warn FLW 162 "$name: $faster has other pins than [$master getName], not swapped"
      continue
    }
    if {![dict exists $swapped $name]} {
      dict set swapped $name [$master getName]
    }
    replace_cell $inst $faster
    incr pass_swaps
  }
  utl::info FLW 161 "swap pass $pass: [llength $setup_paths] endpoints below $margin ps of setup, $pass_swaps cells swapped"
  if {$pass_swaps == 0} {
    break
  }
}
utl::info FLW 163 "[dict size $swapped] cells swapped to the fastest threshold voltage"
vt_report "after the swaps"

# Clock gates whose enable still has less than ECO_VT_GATE_MARGIN ps of
# setup take the next faster threshold voltage themselves. The swaps above
# leave clock gates alone, and the enable's setup time is most of what is
# left: in signoff_run_5 the one endpoint still failing after them (-0.47
# ps at SS) was the enable of an ICGx2_ASAP7_75t_R, whose setup time there
# is 73 ps, behind a data path that was all SLVT; as ICGx2_ASAP7_75t_L it
# passed with +20.0 ps. Such a gate's registers then get their clock a
# little earlier, which the hold rounds below and the stage's report at FF
# see.
proc next_faster_cell {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master_name - base vt]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
  if {[[ord::get_db] findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}
set gate_swaps 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_VT_GATE_MARGIN)] {
  set pin [get_property [lindex [get_property $path_end points] end] pin]
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {![string match ICG* $master] || [dict exists $swapped [get_full_name $inst]]} {
    continue
  }
  set faster [next_faster_cell $master]
  if {$faster eq "" || [pin_shapes [[ord::get_db] findMaster $master]] ne [pin_shapes [[ord::get_db] findMaster $faster]]} {
    continue
  }
  utl::info FLW 169 [format "clock gate %s: enable at %.1f ps of setup, %s to %s" [get_full_name $inst] \
    [get_property $path_end slack] $master $faster]
  replace_cell $inst $faster
  dict set swapped [get_full_name $inst] $master
  incr gate_swaps
}
utl::info FLW 170 "$gate_swaps clock gates swapped to a faster threshold voltage"
vt_report "after the clock gate swaps"

# Swaps on paths now short of the hold margin go back, until none is left
for {set round 1} {$round <= 5} {incr round} {
  set undone 0
  set hold_paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  dict for {name inst} [path_cells $hold_paths] {
    if {[dict exists $swapped $name]} {
      replace_cell $inst [dict get $swapped $name]
      dict unset swapped $name
      incr undone
    }
  }
  if {$undone == 0} {
    break
  }
  utl::info FLW 164 "hold round $round: $undone swaps undone"
}
utl::info FLW 165 "[dict size $swapped] swaps kept"
vt_report "result"

# The result must keep every wire: no cell moved and every pin where it was
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_VT_OUT).odb
