# Post-route ECO of the top: slew, load, setup and hold repaired on the
# routed database with parasitics extracted from its wires, then only the
# nets whose pins changed or moved are routed again, around all the others.
# A round reads ECO_IN.odb (the routed database after the port-net
# renaming, or the previous round's result) with its SPEF (ECO_SPEF) and
# writes ECO_OUT.odb; the last round's result is what the flow's finish
# takes as its 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_in $::env(ECO_IN)
set ::eco_out $::env(ECO_OUT)
set eco_out $::eco_out
load_design $eco_in.odb 5_route.sdc
source [file join [file dirname [info script]] top_clock_cells.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc eco_report {label} {
  utl::info FLW 110 [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d slew and %d load violations" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Parasitics extracted from the wires, in a session of their own
# (top_eco_report.tcl), read for each corner. Extraction reorders each
# net's wire and drops the router's patch shapes (77,065 RECT patches in
# the routed database's DEF, 38 after extraction), so a database that was
# extracted in the same session gave the detailed router 140,000 markers
# at 10% of its first round.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_report "routed database"

# Cells and net connections as they stand
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# Port registers still early on the extracted wires get their own delay
# buffers, which hold repair below then sees
source [file join [file dirname [info script]] top_port_trim.tcl]
trim_port_registers eco $::env(ECO_PORT_EARLY) $::env(ECO_PORT_LATE)

# Repairs with the flow's margins. Nets that a repair changes are estimated
# from placement, every other net keeps its extracted parasitics. With the
# global route as their source, each changed net was routed again as the
# repair went (1,000 nets in ten minutes, top_cts_5). repair_timing picks
# the detailed route as its source on a fully routed database, so
# repair_design runs first.
# Setup is repaired to ECO_SETUP_MARGIN ps, since sign-off read 7.3 ps less
# slack on the new wires than this stage's estimate (top_final_5c). A slew
# margin (ECO_SLEW_MARGIN, percent) made repair_design put repeaters on nets
# that cross a partition, which legalization then moved up to 85 um into
# the channels: after the route setup read -100.4 ps and 21 pins broke the
# slew limit (top_eco_4c), so the margin is 0. scan_mode is freed from its
# case analysis for the slew repair, as after the clock tree.
est::set_parasitics_src placement

# The placement estimate of a changed net uses the platform's signal wire
# resistance and capacitance, scaled here by ECO_WIRE_SCALE_R and
# ECO_WIRE_SCALE_C. Nets routed again around the finished route came out
# longer and on lower layers than that estimate: in top_eco_4 (release run
# signoff_run_2) the reset net of place4406 went from 33.4 fF to 45.8 fF and
# its wire delay from 44 to 120 ps, where the stock estimate gave 30.1 fF,
# so the ECO read +15.3 ps and sign-off -137.3 ps.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $stream] -> wire_r wire_c]} {
  utl::error FLW 142 "no signal wire RC in the platform's setRC.tcl"
}
close $stream
set_wire_rc -signal -resistance [expr {$wire_r * $::env(ECO_WIRE_SCALE_R)}] \
  -capacitance [expr {$wire_c * $::env(ECO_WIRE_SCALE_C)}]
eco_report "with the scaled wire estimate"
# ECO_SETUP (1 by default) runs the setup repairs: the reset feed, clock
# gate skew and repair_timing. With 0 the round repairs slew, load and hold
# only and leaves setup to the threshold-voltage stage (top_eco_vt.tcl),
# which routes nothing again: the setup repairs changed 103 cells, most of
# them in the spine, and both ECOs of signoff_run_4 ended their routes with
# markers there (top_eco_8, top_eco_9).
set eco_setup [expr {![info exists ::env(ECO_SETUP)] || $::env(ECO_SETUP)}]
if {$eco_setup} {
  # Failing paths from the core reset synchronizer get a short feed
  # (top_eco_reset_fanout.tcl)
  source [file join [file dirname [info script]] top_eco_reset_fanout.tcl]
  feed_reset_fanout {u_core_reset.u_sync.data_out$_DFF_P_} $::env(ECO_SETUP_MARGIN) $::env(ECO_RESET_CLUSTER) \
    [expr {$::env(ECO_REPEATERS) ? 0 : $::env(ECO_RESET_STEP)}]
  eco_report "after the reset feed"
}

# Without ECO_REPEATERS no repair adds repeaters: in top_eco_5 the
# repeaters of repair_design on long nets came out of the route with up to
# 739 ps of slew and -142.2 ps of setup where the stage read -38.8 ps
if {$::env(ECO_REPEATERS)} {
  unset_case_analysis [get_ports scan_mode]
  repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_mode]
  eco_report "after repair_design"
}

# Drivers of pins above ECO_UPSIZE_SLEW ps take the next stronger cell of
# their family, one step a pass, for up to ECO_UPSIZE_STEPS passes while a
# pin stays above it. Sign-off read up to 0.366 ns on pins that this stage
# put just under the 0.32 ns limit (top_final_5c), and a slew margin for
# repair_design misplaced its repeaters (see above). One step was not
# enough for a BUFx10 from placement repair that drives 81 gate inputs
# over 36 um: 330.5 ps at SS on the extracted wires, 322.2 ps as BUFx12f,
# 312.6 ps as BUFx16f and 304.8 ps as BUFx24 (signoff_run_7's routed top).
source [file join [file dirname [info script]] top_eco_upsize.tcl]
set upsized 0
for {set pass 1} {$pass <= $::env(ECO_UPSIZE_STEPS)} {incr pass} {
  set count [upsize_slow_drivers $::env(ECO_UPSIZE_SLEW) $::env(ECO_LONG_NET)]
  utl::info FLW 307 "upsizing pass $pass: $count drivers"
  incr upsized $count
  if {$count == 0} {
    break
  }
}
utl::info FLW 141 "$upsized drivers upsized"
eco_report "after upsizing"

# Nets that still have a pin above ECO_SPLIT_SLEW ps after the upsizing, at
# either corner, with at least ECO_SPLIT_FANOUT loads over a span of at
# most ECO_LONG_NET um, get repeaters from repair_design, with every other
# net kept from it (dont_touch). In signoff_run_7 the upsizing stopped at
# BUFx24 in SLVT on net4935 (81 gate inputs over a 7 x 37 um box), and
# sign-off read 25 of its loads at up to 334.5 ps at FF, against the limit
# of 320 ps (303.6 ps at SS). With the slew limit alone, repair_design put
# one BUFx24 beside the driver for 75 of the loads, over the same wire; a
# wire length limit of ECO_SPLIT_WIRE um spreads its repeaters along the
# wire (7 on net4935 and net5560, 0 slew violations on the scaled estimate;
# probe of the same round, eco_probe_2).
set split_nets {}
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(ECO_SPLIT_SLEW)} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $split_nets [get_full_name $net]]} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net getSigType] in {CLOCK POWER GROUND} || [$db_net isDoNotTouch] ||
      [net_span $db_net] > $::env(ECO_LONG_NET) ||
      [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] < $::env(ECO_SPLIT_FANOUT)} {
    continue
  }
  dict set split_nets [get_full_name $net] $db_net
}
if {[dict size $split_nets]} {
  set kept_for_split {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $split_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend kept_for_split $net
    }
  }
  set cells_before_split [llength [$block getInsts]]
  unset_case_analysis [get_ports scan_mode]
  repair_design -verbose -max_wire_length $::env(ECO_SPLIT_WIRE) -slew_margin $::env(ECO_SPLIT_MARGIN) \
    -cap_margin $::env(ECO_SPLIT_MARGIN)
  set_case_analysis 0 [get_ports scan_mode]
  foreach net $kept_for_split {
    $net setDoNotTouch 0
  }
  utl::info FLW 315 "[dict size $split_nets] nets with pins above $::env(ECO_SPLIT_SLEW) ps after the upsizing given to repair_design ([join [dict keys $split_nets] {, }]): [expr {[llength [$block getInsts]] - $cells_before_split}] cells added"
  eco_report "after the split"
}
# Clock gates whose enables miss setup get useful skew
# (top_eco_gate_skew.tcl)
source [file join [file dirname [info script]] top_eco_gate_skew.tcl]
if {$eco_setup} {
  utl::info FLW 152 "[skew_clock_gates $::env(ECO_SETUP_MARGIN) $::env(ECO_GATE_HOLD_MARGIN) \
    $::env(ECO_GATE_GUARD) $::env(ECO_GATE_STAGES)] delay stages at clock gates"
  eco_report "after clock gate skew"
}
if {[design_is_routed]} {
  utl::warn FLW 111 "repair_design changed no net; repair_timing estimates changed nets from the global route"
}

# No pin swaps: a swap on a partition clamp disconnects it from its net,
# which is kept from repair (ODB-0372)
set setup_args {}
if {!$::env(ECO_REPEATERS)} {
  set setup_args {-skip_buffering -skip_gate_cloning}
}
# Nets longer than ECO_LONG_NET um and their cells are kept from setup
# repair, so that their routes stay. Hold repair sees them: with them kept,
# it stopped on a net whose loads were all kept (RSZ-3009).
set kept {}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [net_span $net] <= $::env(ECO_LONG_NET)} {
    continue
  }
  if {![$net isDoNotTouch]} {
    lappend kept_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      dict set kept [$inst getName] $inst
    }
  }
}
dict for {name inst} $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
utl::info FLW 143 "[llength $kept_nets] nets longer than $::env(ECO_LONG_NET) um and [dict size $kept] cells on them kept from setup repair"
if {$eco_setup} {
  repair_timing_helper -setup -skip_pin_swap -max_buffer_percent 20 -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_args
  eco_report "after setup repair"
}
dict for {name inst} $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
repair_timing_helper -hold -skip_pin_swap -max_buffer_percent 50
eco_report "after hold repair"

# Only new and resized cells move in legalization. A cell swapped to
# another threshold voltage keeps its footprint and pins, so it is held and
# its nets keep their wires.
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $cells_before $name]} {
    lappend changed $inst
    continue
  }
  set old_master [lindex [dict get $cells_before $name] 0]
  if {$old_master ne [$master getName] &&
      [footprint [[ord::get_db] findMaster $old_master]] ne [footprint $master]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}
utl::info FLW 112 "[llength $changed] new and resized cells to legalize"

set intended {}
foreach inst $changed {
  dict set intended [$inst getName] [$inst getLocation]
}
legalize_around $held {*}$::env(DETAIL_PLACEMENT_ARGS)
set displaced 0
set farthest 0
foreach inst $changed {
  lassign [dict get $intended [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set distance [ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]]
  if {$distance > 5} {
    incr displaced
  }
  set farthest [expr {max($farthest, $distance)}]
}
utl::info FLW 153 [format "legalization moved %d new and resized cells more than 5 um, the farthest %.1f um" $displaced $farthest]
check_placement
foreach inst $held {
  lassign [dict get $cells_before [$inst getName]] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    utl::error FLW 113 "[$inst getName] was held but moved in legalization"
  }
}
global_connect

# Every net whose pins changed or moved loses its wires
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
# The nets of the scan flops' SE pins are routed again too. Kept, their
# pins had no access point in the router's ECO pass (DRT-1231 on an SE pin
# in each of three attempts, top_eco_4), and each such stop cost 10 to 40
# minutes. Routed again, the ECO's route converged in one attempt with no
# marker (top_eco_4c).
# Only flops within ECO_SE_HALO um of a new, resized or moved cell count:
# routing every scan-enable net again (265 nets, top_eco_4) lengthened the
# routes of the changed nets around them.
set halo [ord::microns_to_dbu $::env(ECO_SE_HALO)]
set bin [ord::microns_to_dbu 20]
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $halo) / $bin}]} {$bx <= ([$box xMax] + $halo) / $bin} {incr bx} {
    for {set by [expr {([$box yMin] - $halo) / $bin}]} {$by <= ([$box yMax] + $halo) / $bin} {incr by} {
      dict lappend near $bx,$by [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}
proc near_changed {inst} {
  upvar near near bin bin
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  if {![dict exists $near $key]} {
    return 0
  }
  foreach area [dict get $near $key] {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      return 1
    }
  }
  return 0
}
# With ECO_ROUTE_ALL (below) every net is routed again anyway.
set scan_enable_nets 0
set route_all [expr {![info exists ::env(ECO_ROUTE_ALL)] || $::env(ECO_ROUTE_ALL)}]
foreach inst [expr {$route_all ? {} : [$block getInsts]}] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![near_changed $inst]} {
    continue
  }
  set net [$iterm getNet]
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr scan_enable_nets
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 114 "[dict size $touched] nets to route again, $scan_enable_nets of them for scan-enable pins"

# The spine keeps the overflow that the stage's global route left, so only
# two congestion rounds run; the detailed router takes the rest
global_route -end_incremental -congestion_iterations 2 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/${eco_out}_congestion.rpt

# Signal nets that markers of a route report name, each once
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 312 "no net $name, which a marker names, in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
      continue
    }
    dict set nets $name $net
  }
  return $nets
}

# Widened guides: a net gets guides over the box of its pins grown by a
# halo (um) on each of ECO_RETRY_LAYERS, beside the guides it has. In
# signoff_run_7 the route stage ended with 8 shorts of scan_in[29] on M6
# over u_wedge1, against the partition's VSS strap and its M6 obstruction
# (5_route_drc.rpt; the run's records had read 0), and the ECO's full route
# from the same guides repeated them exactly (top_eco_12), as did a retry
# of that net alone (16 markers, top_eco_13). Its guides cross, on M6, a
# column of the partition (x = 75.3 to 77.8 um) whose M6 is obstructed from
# y = 84.7 to 106.9 um, 8.1 um above the net's pins and 14 um below them,
# and the layers under M6 are the partition's. ECO_RETRY_HALO (10 um)
# reaches past that column's upper end.
proc widen_guides {net halo layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    utl::error FLW 310 "net [$net getName] has no pins"
  }
  set halo [ord::microns_to_dbu $halo]
  # Grown, kept on the die and snapped outward to the gcell grid
  set grid [$block getGCellGrid]
  set box {}
  foreach {values grid_lines low high} [list $xs [$grid getGridX] [$die xMin] [$die xMax] \
                                             $ys [$grid getGridY] [$die yMin] [$die yMax]] {
    set lo [expr {max($low, [tcl::mathfunc::min {*}$values] - $halo)}]
    set hi [expr {min($high, [tcl::mathfunc::max {*}$values] + $halo)}]
    set snapped_lo $low
    set snapped_hi $high
    foreach line $grid_lines {
      if {$line <= $lo} {
        set snapped_lo $line
      }
      if {$line >= $hi && $line < $snapped_hi} {
        set snapped_hi $line
      }
    }
    lappend box $snapped_lo $snapped_hi
  }
  lassign $box x0 x1 y0 y1
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 311 "no layer $name for the widened guides"
    }
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return [format "%.2f %.2f %.2f %.2f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}

# Nets that the markers of the input's route name (ECO_IN_DRC) get the
# widened guides before this round's route, since a route from the same
# guides repeats them
set stream [open $::env(ECO_IN_DRC)]
set input_nets [marker_nets [read $stream]]
close $stream
dict for {name net} $input_nets {
  utl::info FLW 313 "$name, named by the input route's markers: widened guides over ([widen_guides $net $::env(ECO_RETRY_HALO) $::env(ECO_RETRY_LAYERS)]) um"
}
utl::info FLW 314 "[dict size $input_nets] nets of the input route's markers ($::env(ECO_IN_DRC)) get widened guides"

# With ECO_ROUTE_ALL (1 by default) every signal net loses its wires here,
# after the incremental global route has given the changed nets their
# guides, and the detailed router routes the whole top again from the
# guides, as the route stage did. Routed around the finished route, the
# changed nets and the scan-enable nets near them ended with 325 markers
# (top_eco_8), 1,318 markers (top_eco_9) or a stop on a pin without access
# point in each try (top_eco_8, top_eco_9, top_eco_10), all in the spine.
# The full route of signoff_run_4 (top_route_7) ended with 0 markers in
# 57 minutes.
if {$route_all} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 126 "every signal net with guides is routed again from them ($destroyed nets lost their wires)"
}

# Detailed route of the nets without wires. The router can stop on a pin of
# a net that was not touched, which new neighbours left without an access
# point (DRT-1231, about ten minutes in). Such nets lose their wires too and
# the router runs again, up to ECO_ROUTE_ATTEMPTS times.
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_out}_drc.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set attempt 0
while 1 {
  incr attempt
  set route_log [file join $::env(LOG_DIR) ${eco_out}_route_$attempt.log]
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {![llength $pins]} {
    utl::error FLW 115 "detailed route stopped: $message"
  }
  if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    utl::error FLW 116 "detailed route still stops on pins without access point after $attempt attempts"
  }
  foreach {- pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 117 "no net on pin $pin_name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 118 "attempt $attempt stopped on $pin_name; net [$net getName] is routed again"
  }
}
if {![design_is_routed]} {
  utl::error FLW 119 "the ECO left unrouted nets"
}
set stream [open $::env(REPORTS_DIR)/${eco_out}_drc.rpt]
set report [read $stream]
close $stream
set markers [regexp -all -line {^\s*violation type:} $report]
utl::info FLW 120 "detailed route after $attempt attempts: $markers markers"
# Markers left on a few signal nets: those nets lose their wires, get the
# widened guides (above), and are routed again around the rest, within the
# same budget of attempts; the halo doubles at each further attempt. Before
# the retries the route is written as ECO_OUT_markers.odb, which a round
# that ends clean deletes and one that fails writes again with its last
# route.
if {$markers > 0 && $attempt < $::env(ECO_ROUTE_ATTEMPTS)} {
  write_db $::env(RESULTS_DIR)/${eco_out}_markers.odb
}
set halo [expr {2 * $::env(ECO_RETRY_HALO)}]
while {$markers > 0 && $attempt < $::env(ECO_ROUTE_ATTEMPTS)} {
  set rerouted {}
  dict for {name net} [marker_nets $report] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name [widen_guides $net $halo $::env(ECO_RETRY_LAYERS)]
  }
  if {![dict size $rerouted]} {
    break
  }
  incr attempt
  utl::info FLW 308 "attempt $attempt: [dict size $rerouted] nets of the markers routed again with guides on $::env(ECO_RETRY_LAYERS) over their pins grown by $halo um"
  dict for {name box} $rerouted {
    utl::info FLW 309 "  $name: widened guides over ($box) um"
  }
  set route_log [file join $::env(LOG_DIR) ${eco_out}_route_$attempt.log]
  if {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    utl::error FLW 115 "detailed route stopped: $message"
  }
  if {![design_is_routed]} {
    utl::error FLW 119 "the ECO left unrouted nets"
  }
  set stream [open $::env(REPORTS_DIR)/${eco_out}_drc.rpt]
  set report [read $stream]
  close $stream
  set markers [regexp -all -line {^\s*violation type:} $report]
  utl::info FLW 120 "detailed route after $attempt attempts: $markers markers"
  set halo [expr {2 * $halo}]
}
# A route that ends with markers fails the round: in signoff_run_3 the
# second round's route ended with 922 (446 shorts) after a DRT-1231 retry,
# and the stage passed it on. The database is kept beside the report, so
# that the markers can be read in it.
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/${eco_out}_markers.odb
  utl::error FLW 125 "the ECO's route ends with $markers markers ($::env(REPORTS_DIR)/${eco_out}_drc.rpt, database ${eco_out}_markers.odb)"
}

file delete -force $::env(RESULTS_DIR)/${eco_out}_markers.odb

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/$eco_out.odb
