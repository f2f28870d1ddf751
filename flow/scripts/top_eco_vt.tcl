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
set margin $::env(ECO_VT_SETUP_MARGIN)
set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set swapped {}
set setup_paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $margin]
utl::info FLW 161 "[llength $setup_paths] endpoints below $margin ps of setup"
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
  dict set swapped $name [$master getName]
  replace_cell $inst $faster
}
utl::info FLW 163 "[dict size $swapped] cells swapped to the fastest threshold voltage"
vt_report "after the swaps"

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
