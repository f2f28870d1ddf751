# Clock delay ECO on the routed partition, one session for each ECO_PHASE

source [file join [file dirname [info script]] check_m6.tcl]

set source_dir $::env(ECO_SOURCE)
set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)
set plan_file [file join $results eco_clock_plan.txt]
set touched_file [file join $objects eco_clock_nets.txt]
set cells_file [file join $objects eco_clock_cells.txt]
set routed_file [file join $objects eco_clock_routed_nets.txt]
set patched_def [file join $objects eco_clock_patched.def]
set routed_def [file join $objects eco_clock_routed.def]
set phase $::env(ECO_PHASE)

proc read_corner {corner} {
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Sign-off's functional mode holds scan_en low (scan_held 1); with it free,
# the scan inputs keep their hold checks as in shift
proc read_constraints {scan_held} {
  set ::clock_tree_built 1
  set ::scan_held $scan_held
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

# Port registers: every register that captures from an input port or
# launches to an output port through enabled arcs. scan_en must be held by
# case analysis first, since it reaches every flop.
proc port_registers {} {
  set captured [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells -trace_arcs enabled]
  set launched [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set names {}
  foreach cell [concat $captured $launched] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name] && ![string match fake* [get_property $cell ref_name]]} {
      dict set names $name 1
    }
  }
  return [lsort [dict keys $names]]
}

proc clock_pin {register} {
  return [get_pins -of_objects [get_cells $register] -filter "is_clock == 1"]
}

# Clock arrival midway between early and late, in ps, against the mean
proc offset {register mean} {
  set pin [clock_pin $register]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0 - $mean}]
}

proc location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Buffers ahead of one pin. insert_buffer appends a number to the names that
# it is given, so each new cell is found as the pin's driver.
proc buffer_chain {pin cell count prefix} {
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_$i
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name $name -net_name ${name}_net -location [location $pin]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend names [get_full_name [get_cells -of_objects $driver]]
  }
  return $names
}

# Metal of one pin of a placed cell, on rows of orientation R0 or MX
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set x1 [expr {[$box xMin] + [$geometry xMin]}]
      set x2 [expr {[$box xMin] + [$geometry xMax]}]
      switch [$inst getOrient] {
        R0 {
          set y1 [expr {[$box yMin] + [$geometry yMin]}]
          set y2 [expr {[$box yMin] + [$geometry yMax]}]
        }
        MX {
          set y1 [expr {[$box yMin] + $height - [$geometry yMax]}]
          set y2 [expr {[$box yMin] + $height - [$geometry yMin]}]
        }
        default {
          error "[$inst getName]: orientation [$inst getOrient] is not handled"
        }
      }
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  return $boxes
}

# Held M1 and M2 shapes, wires and via metal, that touch a window
proc held_shapes {def_path window} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  lassign $window wx1 wy1 wx2 wy2
  set shapes {}
  dict for {name text} [def_net_wiring $def_path] {
    foreach shape [def_wiring_shapes $text $tech $block] {
      if {[lindex $shape 0] eq "VIA"} {
        lassign $shape - via_name x y
        if {$x < $wx1 || $x > $wx2 || $y < $wy1 || $y > $wy2} continue
        set via [find_via $tech $block $via_name]
        foreach layer_name {M1 M2} {
          foreach box [via_boxes $via $x $y $layer_name] {
            lappend shapes $box
          }
        }
      } else {
        lassign $shape layer_name x1 y1 x2 y2
        if {$layer_name ni {M1 M2} || $x2 < $wx1 || $x1 > $wx2 || $y2 < $wy1 || $y1 > $wy2} continue
        lappend shapes [lrange $shape 1 end]
      }
    }
  }
  return $shapes
}

# Held shapes with a corner within margin of a signal pin of inst
proc pin_hazards {inst shapes margin} {
  set hazards {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach pin [pin_boxes $iterm] {
      lassign $pin px1 py1 px2 py2
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        foreach {x y} [list $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2] {
          if {$x > $px1 - $margin && $x < $px2 + $margin && $y > $py1 - $margin && $y < $py2 + $margin} {
            lappend hazards [list [[$iterm getMTerm] getName] $shape]
            break
          }
        }
      }
    }
  }
  return $hazards
}

# Sites of every row within reach, nearest first, as {distance x y orient}
proc nearby_sites {inst reach_sites reach_rows} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set sites {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set origin_x [$row_box xMin]
    set origin_y [$row_box yMin]
    set dy [expr {$origin_y - [$box yMin]}]
    if {abs($dy) > $reach_rows * ([$row_box yMax] - $origin_y)} continue
    set pitch [$row getSpacing]
    set first [expr {($origin_x > [$box xMin] - $reach_sites * $pitch) ? $origin_x : \
      $origin_x + (([$box xMin] - $reach_sites * $pitch - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    for {set x $first} {$x <= [$box xMin] + $reach_sites * $pitch} {incr x $pitch} {
      if {$x + $width > [$row_box xMax]} break
      set distance [expr {abs($x - [$box xMin]) + abs($dy)}]
      lappend sites [list $distance $x $origin_y [$row getOrient]]
    }
  }
  return [lsort -integer -index 0 $sites]
}

proc overlaps {box others} {
  lassign $box x1 y1 x2 y2
  foreach other $others {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return 1
    }
  }
  return 0
}

# Net names without DEF's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_net {block name} {
  foreach candidate [list $name [plain $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

proc read_names {path} {
  set stream [open $path]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

proc read_plan {kind} {
  set entries {}
  set stream [open $::plan_file]
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq $kind} {
      lappend entries [lrange $line 1 end]
    }
  }
  close $stream
  return $entries
}

proc apply_plan {} {
  set names {}
  set count 0
  foreach entry [read_plan clock] {
    lassign $entry register cell stages
    lappend names {*}[buffer_chain [clock_pin $register] $cell $stages eco_clock_$count]
    incr count
  }
  foreach entry [read_plan hold] {
    lassign $entry pin cell stages
    lappend names {*}[buffer_chain [get_pins $pin] $cell $stages eco_clock_$count]
    incr count
  }
  return $names
}

# Find: port registers clocked more than ECO_CLOCK_TRIGGER ps before the
# mean at SS. Each gets the chain of equal buffers, from the candidates and
# up to ECO_CLOCK_STAGES long, that brings it nearest the mean. The new nets
# carry no parasitics here, so the figures are estimates until the check.
if {$phase eq "find"} {
  read_corner slow
  read_db $source_dir/6_final.odb
  read_constraints 1
  read_spef -corner slow $source_dir/6_final.spef

  set mean [mean_clock_arrival clk]
  set registers [port_registers]
  set trigger $::env(ECO_CLOCK_TRIGGER)
  set limit $::env(ECO_CLOCK_TARGET)
  puts "ECO: [llength $registers] port registers, mean clock arrival [format %.1f $mean] ps at SS"

  set plan {}
  set worst 0
  foreach register $registers {
    set before [offset $register $mean]
    if {$before > $limit} {
      puts "ECO: $register is [format %.1f $before] ps after the mean, which no delay mends"
    }
    if {$before >= -$trigger} {
      set worst [expr {max($worst, abs($before))}]
      continue
    }

    set pin [clock_pin $register]
    set best {}
    set names {}
    for {set stages 1} {$stages <= $::env(ECO_CLOCK_STAGES)} {incr stages} {
      lappend names {*}[buffer_chain $pin [lindex $::env(ECO_CLOCK_BUFFERS) 0] 1 eco_trial_$stages]
      foreach cell $::env(ECO_CLOCK_BUFFERS) {
        foreach name $names {
          replace_cell [get_cells $name] [get_lib_cells */$cell]
        }
        set after [offset $register $mean]
        puts [format "ECO: %s %d x %s: %+.1f ps" $register $stages $cell $after]
        if {![llength $best] || abs($after) < abs([lindex $best 2])} {
          set best [list $cell $stages $after]
        }
      }
    }
    lassign $best cell stages after
    lappend plan [list clock $register $cell $stages [format %.1f $before] [format %.1f $after]]
    set worst [expr {max($worst, abs($after))}]
    puts [format "ECO: %s from %+.1f to %+.1f ps with %d x %s" $register $before $after $stages $cell]
  }

  set stream [open $plan_file w]
  foreach entry $plan {
    puts $stream $entry
  }
  close $stream
  puts "ECO: [llength $plan] registers to delay, widest spread after [format %.1f $worst] ps"
  if {$worst > $limit} {
    error "the port registers' spread stays above $limit ps"
  }
  exit
}

# Hold: with the clock buffers in place, every data input of a delayed
# register that has less than ECO_HOLD_MARGIN ps of hold at FF gets hold
# buffers ahead of it
if {$phase eq "hold"} {
  read_corner fast
  read_db $source_dir/6_final.odb
  read_constraints 0
  read_spef -corner fast $source_dir/6_final.spef
  apply_plan

  set margin $::env(ECO_HOLD_MARGIN)
  set trials 0
  set stream [open $plan_file a]
  foreach entry [read_plan clock] {
    set register [lindex $entry 0]
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input && is_clock == 0"] {
      set slack [get_property $pin slack_min]
      if {$slack eq "INF" || $slack >= $margin} continue
      set name [get_full_name $pin]
      set stages 0
      set names {}
      while {$slack < $margin && $stages < 4} {
        incr stages
        lappend names {*}[buffer_chain $pin $::env(ECO_HOLD_BUFFER) 1 eco_hold_trial_[incr trials]]
        set slack [get_property $pin slack_min]
      }
      puts [format "ECO: %s hold %d x %s, %+.1f ps" $name $stages $::env(ECO_HOLD_BUFFER) $slack]
      puts $stream [list hold $name $::env(ECO_HOLD_BUFFER) $stages]
      if {$slack < $margin} {
        close $stream
        error "$name stays below $margin ps of hold"
      }
    }
  }
  close $stream
  report_worst_slack -min -digits 1
  exit
}

# Patch: the planned buffers go into the final database, fillers out. Only
# the new cells move in legalization. Every net on a new cell loses its
# wires, and the list of those nets goes to the route session.
if {$phase eq "patch"} {
  read_corner slow
  read_db $source_dir/6_final.odb
  set block [ord::get_db_block]
  remove_fillers
  set added [lmap name [apply_plan] { sta::sta_to_db_inst [get_cells $name] }]
  puts "ECO: [llength $added] buffers"

  set held {}
  foreach inst [$block getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set padding [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set stream [open $cells_file w]
  foreach inst $added {
    puts $stream [$inst getName]
  }
  close $stream

  set touched {}
  foreach inst $added {
    puts "ECO: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set stream [open $touched_file w]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $stream $name
  }
  close $stream
  puts "ECO: [dict size $touched] nets to route"

  write_def $patched_def

  # Clearance from held wiring. The route session holds every other net as
  # special wiring, and the router does not keep a new route's corner
  # spacing against it, so a held line end next to a new cell's pin can
  # give a corner spacing error that only sign-off sees. Each cell named in
  # ECO_CLEAR_CELLS moves to the nearest free site, within ECO_CLEAR_SITES
  # sites and ECO_CLEAR_ROWS rows, where no held M1 or M2 corner lies within
  # ECO_CLEAR_MARGIN um of its signal pins.
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(ECO_CLEAR_MARGIN) * $dbu)}]
  set reach_sites $::env(ECO_CLEAR_SITES)
  set reach_rows $::env(ECO_CLEAR_ROWS)
  set clear {}
  foreach pattern $::env(ECO_CLEAR_CELLS) {
    set matches [lsearch -all -inline -regexp [lmap inst $added { $inst getName }] "^${pattern}\\d+\$"]
    if {[llength $matches] != 1} {
      error "ECO_CLEAR_CELLS: $pattern matches [llength $matches] new cells"
    }
    lappend clear [$block findInst [lindex $matches 0]]
  }

  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  foreach inst $clear {
    set box [$inst getBBox]
    set reach_x [expr {($reach_sites + $padding) * $site_width + $margin}]
    set reach_y [expr {$reach_rows * $row_height + $margin}]
    set window [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    set shapes [held_shapes $patched_def $window]
    set hazards [pin_hazards $inst $shapes $margin]
    puts "ECO: [$inst getName] at [$inst getLocation] [$inst getOrient], [llength $hazards] held corners near its pins"
    if {![llength $hazards]} continue

    lassign $window wx1 wy1 wx2 wy2
    set others {}
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] < $wx1 || [$other_box xMin] > $wx2 || [$other_box yMax] < $wy1 || [$other_box yMin] > $wy2} continue
      lappend others [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }

    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set pad [expr {$padding * $site_width}]
    set found 0
    foreach site [nearby_sites $inst $reach_sites $reach_rows] {
      lassign $site distance x y orient
      set candidate [list [expr {$x - $pad}] $y [expr {$x + $width + $pad}] [expr {$y + $height}]]
      if {[overlaps $candidate $others]} continue
      $inst setOrient $orient
      $inst setLocation $x $y
      if {![llength [pin_hazards $inst $shapes $margin]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "no clear site for [$inst getName] within $reach_sites sites and $reach_rows rows"
    }
    $inst setPlacementStatus PLACED
    puts "ECO: [$inst getName] moved to [$inst getLocation] [$inst getOrient]"
  }
  check_placement -verbose

  write_db [file join $objects eco_clock_patched.odb]
  write_def $patched_def
  exit
}

# Route, in a scratch session read from the DEF: every other net becomes a
# special net whose shapes are special wires, so that the detailed router
# holds them as they are and routes only the touched nets, and those on M2
# to M5 alone. The router otherwise reroutes neighbours as well, whatever
# their wire type or dont_touch, and M6 is the top's.
if {$phase eq "route"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $patched_def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Nets with a shape over a new cell, bloated by ECO_ROUTE_HALO um, are
  # routed again too, unless the halo is negative
  set halo [expr {round($::env(ECO_ROUTE_HALO) * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach name [expr {$halo < 0 ? {} : [read_names $cells_file]}] {
    set box [[$block findInst $name] getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set touched [read_names $touched_file]
  set routed [lmap name $touched { plain $name }]
  set neighbours {}
  set held 0
  dict for {name text} [def_net_wiring $patched_def] {
    if {[plain $name] in $routed} {
      error "$name is to be routed but has wiring"
    }
    set net [find_net $block $name]
    set shapes [def_wiring_shapes $text $tech $block]
    set near 0
    foreach shape $shapes {
      if {[lindex $shape 0] eq "VIA"} {
        lassign $shape - - x1 y1
        set x2 $x1
        set y2 $y1
      } else {
        lassign $shape - x1 y1 x2 y2
      }
      foreach area $areas {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 <= $ax2 && $x2 >= $ax1 && $y1 <= $ay2 && $y2 >= $ay1} {
          set near 1
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    if {$near} {
      lappend neighbours [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "VIA"} {
        lassign $shape - via_name x y
        odb::dbSBox_create $swire [find_via $tech $block $via_name] $x $y NONE
      } else {
        lassign $shape layer_name x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
      }
    }
    $net setSpecial
    incr held
  }
  set touched [concat $touched $neighbours]
  puts "ECO: $held nets held as special wiring, [llength $touched] to route ([llength $neighbours] over new cells)"
  foreach name $neighbours {
    puts "ECO: $name is routed again"
  }

  # The router doesn't hold a new route to the corner spacing rules against
  # special wiring, so ECO_ROUTE_SPACING (LAYER:um) can give the routed nets
  # a spacing rule, in this session only. The widths stay the LEF's, so the
  # copied routes need no rule.
  if {[llength $::env(ECO_ROUTE_SPACING)]} {
    create_ndr -name eco_clock_spacing
    set rule [$block findNonDefaultRule eco_clock_spacing]
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $::env(ECO_ROUTE_SPACING) {
      lassign [split $entry :] layer_name spacing
      [$rule getLayerRule [$tech findLayer $layer_name]] setSpacing [expr {round($spacing * $dbu)}]
    }
    foreach name $touched {
      [find_net $block $name] setNonDefaultRule $rule
    }
  }

  set_routing_layers -signal M2-M5 -clock M2-M5
  set_global_routing_layer_adjustment M2-M5 0.25
  global_route -verbose
  set drc_report [file join $::env(REPORTS_DIR) eco_clock_route_drc.rpt]
  detailed_route -or_seed 1 -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1 -output_drc $drc_report

  set stream [open $routed_file w]
  foreach name $touched {
    set net [find_net $block $name]
    if {[$net getWire] eq "NULL"} {
      error "$name was not routed"
    }
    puts $stream $name
  }
  close $stream
  write_def $routed_def
  if {[file size $drc_report] > 0} {
    error "detailed routing left violations, see $drc_report"
  }
  exit
}

# Splice: the touched nets' routes go from the routed DEF into the patched
# database
if {$phase eq "splice"} {
  read_db [file join $objects eco_clock_patched.odb]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set wiring {}
  dict for {name text} [def_net_wiring $routed_def] {
    dict set wiring [plain $name] $text
  }
  foreach name [read_names $routed_file] {
    if {![dict exists $wiring [plain $name]]} {
      error "no route for $name in $routed_def"
    }
    set net [find_net $block $name]
    set rule [$net getNonDefaultRule]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set statements [def_statements [dict get $wiring [plain $name]]]
    foreach tokens $statements {
      set layer [$tech findLayer [lindex $tokens 0]]
      if {$rule ne "NULL" && [lsearch $tokens TAPER] < 0} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      set x ""
      set y ""
      set i 1
      while {$i < [llength $tokens]} {
        set token [lindex $tokens $i]
        if {$token eq "("} {
          set close [lsearch -start $i $tokens ")"]
          set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
          set i [expr {$close + 1}]
          if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
          if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
          if {[llength $values] > 2} {
            $encoder addPoint $x $y [lindex $values 2]
          } else {
            $encoder addPoint $x $y
          }
        } elseif {$token eq "RECT"} {
          $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
          incr i 7
        } elseif {$token eq "TAPER"} {
          incr i
        } elseif {$token in {MASK STYLE TAPERRULE VIRTUAL}} {
          error "$name: $token is not handled in the splice"
        } else {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
              error "$name: via $token is not in the patched database"
            }
            $encoder addVia $via
          }
          incr i
        }
      }
    }
    $encoder end
    puts "ECO: $name, [llength $statements] wiring statements"
  }

  write_db [file join $results 5_2_route.odb]
  file copy -force $source_dir/5_route.sdc [file join $results 5_1_grt.sdc]
  exit
}

# Check: the final database with its extracted parasitics at one corner.
# SS gives setup in sign-off's functional mode and the port registers'
# clock spread, FF gives hold with scan_en free.
if {$phase eq "check"} {
  set corner $::env(ECO_CORNER)
  set check_dir $::env(ECO_CHECK_RESULTS)
  read_corner $corner
  read_db $check_dir/6_final.odb
  read_constraints [expr {$corner eq "slow"}]
  read_spef -corner $corner $check_dir/6_final.spef

  set failed 0
  if {$corner eq "slow"} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay max -digits 1
    if {$slack < $::env(ECO_SETUP_FLOOR)} {
      puts "ECO CHECK FAIL: setup [format %.1f $slack] ps at SS, below $::env(ECO_SETUP_FLOOR)"
      set failed 1
    }
    set mean [mean_clock_arrival clk]
    set widest 0
    set registers [port_registers]
    foreach register $registers {
      set value [offset $register $mean]
      if {abs($value) > abs($widest)} {
        set widest $value
        set widest_register $register
      }
    }
    puts [format "ECO: %d port registers, widest %+.1f ps from the mean (%s)" \
      [llength $registers] $widest $widest_register]
    foreach entry [read_plan clock] {
      set register [lindex $entry 0]
      puts [format "ECO: %s now %+.1f ps from the mean" $register [offset $register $mean]]
    }
    if {abs($widest) > $::env(ECO_CLOCK_TARGET)} {
      puts "ECO CHECK FAIL: port registers spread [format %.1f $widest] ps"
      set failed 1
    }
  } else {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    report_worst_slack -min -digits 1
    report_checks -path_delay min -digits 1
    if {$slack < $::env(ECO_HOLD_FLOOR)} {
      puts "ECO CHECK FAIL: hold [format %.1f $slack] ps at FF, below $::env(ECO_HOLD_FLOOR)"
      set failed 1
    }
  }
  if {$failed} {
    exit 1
  }
  puts "ECO CHECK PASS: $corner"
  exit
}

error "unknown ECO_PHASE $phase"
