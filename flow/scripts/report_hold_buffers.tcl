# Hold buffers by the path that they fix, and cells and power by function
set level $::env(HOLD_LEVEL)
set phase $::env(HOLD_PHASE)
set out $::env(HOLD_OUT)
file mkdir $out

# Libraries of one corner: FF for timing, TT for power
if {$phase eq "timing"} {
  set libraries $::env(FAST_LIB_FILES)
} elseif {$phase eq "power"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) [lmap lib $::env(ADDITIONAL_LIBS) {
    regsub {_ss\.lib$} $lib _tt.lib}]]
} else {
  utl::error FLW 200 "unknown HOLD_PHASE $phase"
}
foreach lib $libraries {
  read_liberty $lib
}

if {![file readable $::env(HOLD_ODB)]} {
  utl::error FLW 201 "database $::env(HOLD_ODB) cannot be read"
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  utl::error FLW 202 "$::env(HOLD_ODB) holds no block $level"
}

# Wire estimates as the flow's repair saw them: clock wires on M5 in the
# partition, on M2 to M5 at the top
source $::env(SET_RC_TCL)
if {$level eq "clu_top"} {
  set_wire_rc -clock -layers {M2 M3 M4 M5}
} else {
  set_wire_rc -clock -layer M5
}

# Parasitics: the SPEF given, else extracted from detailed routes, else
# estimated from the global route or from placement
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    utl::error FLW 203 "SPEF $spef cannot be read"
  }
  set parasitics "SPEF $spef"
} elseif {$wired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $out $phase.spef]
  write_spef $spef
  set parasitics "extracted from the detailed routes"
} elseif {$guided} {
  set parasitics "estimated from the global route"
} else {
  set parasitics "estimated from placement"
}
utl::info FLW 204 "parasitics $parasitics"

# The SDC's port budgets need the clock arrivals, so parasitics come before
# it. They are loaded again after it, since a port load that the SDC sets
# after the parasitics is timed wrongly until then.
proc load_parasitics {} {
  global spef guided
  if {$spef ne ""} {
    read_spef $spef
  } elseif {$guided} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics

# Functional SDC with scan_en free, as the flow's repair read it
set ::clock_tree_built 1
set ::scan_held 0
read_sdc $::env(HOLD_SDC)
if {![llength [all_clocks]]} {
  utl::error FLW 205 "$::env(HOLD_SDC) defines no clock"
}
set_propagated_clock [all_clocks]
load_parasitics

# Hold buffers: repair_timing's hold<N>, the partition hold ECO's
# eco_hold_<N>, and those of the clock ECO's eco_clock_<N> cells that are
# outside the clock network (the others delay a register's clock)
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc in_clock_network {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm ne "" && [sta::is_clock [sta_pin $iterm]]}]
}

set hold {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(hold\d+|eco_hold_\d+)$} $name] ||
      ([string match eco_clock_* $name] && ![in_clock_network $inst])} {
    dict set hold $name $inst
  }
}
utl::info FLW 206 "[dict size $hold] hold buffers"

# Chains: a hold buffer that drives another continues that one's chain, so
# each buffer that drives none ends a chain. A buffer that drives two or
# more hold buffers is shared by their chains.
set parent {}
set hold_loads {}
set other_loads {}
dict for {name inst} $hold {
  set input [input_iterm $inst]
  if {$input ne "" && [$input getNet] ne "NULL"} {
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $hold [[$iterm getInst] getName]]} {
        dict set parent $name [[$iterm getInst] getName]
      }
    }
  }
  dict set hold_loads $name {}
  dict set other_loads $name {}
  set output [output_iterm $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $hold [[$iterm getInst] getName]]} {
      dict lappend hold_loads $name [[$iterm getInst] getName]
    } else {
      dict lappend other_loads $name $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    dict lappend other_loads $name $bterm
  }
}
set ends [lsort -dictionary [lmap name [dict keys $hold] {
  expr {[llength [dict get $hold_loads $name]] ? [continue] : $name}}]]
set feeding 0
set shared 0
set mixed 0
dict for {name loads} $hold_loads {
  if {[llength $loads]} {
    incr feeding
    if {[llength $loads] > 1} {
      incr shared
    }
    if {[llength [dict get $other_loads $name]]} {
      incr mixed
    }
  }
}
utl::info FLW 207 "[llength $ends] chains; $feeding buffers drive another hold buffer, $shared of them two or more, $mixed also other pins"

# Clock group and leaf of a clock pin: the first clock gate up the tree, or
# ungated with the clock's source port, and the net at the pin
set group_of_net {}
proc clock_group {iterm} {
  global group_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set leaf [$net getName]
  set path {}
  set group ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $group_of_net [$net getName]]} {
      set group [dict get $group_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      set group [expr {$port eq "clk" ? "ungated" : "ungated $port"}]
      break
    }
    set driver [lindex [lmap term [$net getITerms] {
      expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set group [$inst getName]
      break
    }
    set next ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [sta::is_clock [sta_pin $term]]} {
        set next [$term getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  if {$group eq ""} {
    return ""
  }
  set group [string map {\\ {}} $group]
  foreach name $path {
    dict set group_of_net $name $group
  }
  return [list $group [string map {\\ {}} $leaf]]
}

# Clock pin of the instance that launches or captures at a pin
proc clock_iterm {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta_pin $iterm]]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [dict exists $::registers [$inst getName]]
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

set macro_label [expr {$level eq "clu_top" ? "partition input" : "SRAM input"}]
proc path_class {start end launch capture} {
  if {[sta::Pin_is_top_level_port $start]} {
    return "port input"
  }
  if {[sta::Pin_is_top_level_port $end]} {
    return "port output"
  }
  set end_inst [sta::sta_to_db_inst [sta::Pin_instance $end]]
  if {[[$end_inst getMaster] isBlock]} {
    return $::macro_label
  }
  if {$launch eq "" || $capture eq ""} {
    return "unknown"
  }
  set launch_group [clock_group $launch]
  set capture_group [clock_group $capture]
  if {$launch_group eq "" || $capture_group eq ""} {
    return "unknown"
  }
  lassign $launch_group launch_gate launch_leaf
  lassign $capture_group capture_gate capture_leaf
  if {[is_register $end_inst] && [sta::Pin_port_name $end] eq "SI"} {
    if {$launch_leaf eq $capture_leaf} {
      return "scan shift, same leaf"
    }
    if {$launch_gate eq $capture_gate} {
      return "scan shift, same gate group"
    }
    return "scan shift, across gate groups"
  }
  if {$launch_gate eq $capture_gate} {
    return "functional, same group"
  }
  return "functional, across groups"
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}
proc pin_arrival {iterm side} {
  if {$iterm eq ""} {
    return ""
  }
  set value [get_property [sta_pin $iterm] arrival_${side}_rise]
  return [expr {$value eq "" ? "" : [format %.2f $value]}]
}
proc is_port {term} {
  return [string match *dbBTerm $term]
}
proc pin_label {term} {
  if {[is_port $term]} {
    return [$term getName]
  }
  return [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}
proc csv {fields} {
  return [join [lmap field $fields {
    expr {[regexp {[",]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}

if {$phase eq "timing"} {
  # Each chain by the worst min-delay path through its last buffer. The
  # chain's delay on that path runs from the input of its first buffer
  # there to the output of its last. The path may hold other chains too, so
  # the slack less the cell delay of every hold buffer on it estimates what
  # the path had before repair.
  set stream [open [file join $out chains.csv] w]
  puts $stream [csv {end_buffer buffers first_buffer sinks class start end launch_ps capture_ps slack_ps \
    chain_delay_ps path_hold_buffers path_hold_delay_ps slack_without_hold_ps \
    launch_group capture_group launch_leaf capture_leaf}]
  set start_time [clock seconds]
  foreach name $ends {
    set chain [list $name]
    while {[dict exists $parent [lindex $chain 0]]} {
      set chain [linsert $chain 0 [dict get $parent [lindex $chain 0]]]
    }
    set sinks [llength [dict get $other_loads $name]]
    set row [list $name [llength $chain] [lindex $chain 0] $sinks]
    set output [output_iterm [dict get $hold $name]]
    if {!$sinks} {
      puts $stream [csv [concat $row [list "no sink"]]]
      continue
    }
    set found [find_timing_paths -path_delay min -through [sta_pin $output] -sort_by_slack -group_path_count 1]
    if {![llength $found]} {
      puts $stream [csv [concat $row [list "no path"]]]
      continue
    }
    set path_end [lindex $found 0]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [$path_end slack]
    set capture_time [$path_end target_clk_delay]
    set points [get_property $path_end points]
    set port_arrival [[lindex $points 0] arrival]
    set first ""
    set last ""
    set hold_inputs {}
    set hold_delay 0.0
    set hold_count 0
    foreach point $points {
      set pin [$point pin]
      if {[sta::Pin_is_top_level_port $pin]} {
        continue
      }
      set inst_name [[sta::sta_to_db_inst [sta::Pin_instance $pin]] getName]
      if {![dict exists $hold $inst_name]} {
        continue
      }
      if {![sta::Pin_is_driver $pin]} {
        dict set hold_inputs $inst_name [$point arrival]
        if {$first eq "" && $inst_name in $chain} {
          set first [$point arrival]
        }
      } elseif {[dict exists $hold_inputs $inst_name]} {
        set hold_delay [expr {$hold_delay + [$point arrival] - [dict get $hold_inputs $inst_name]}]
        incr hold_count
        if {$inst_name eq $name} {
          set last [$point arrival]
        }
      }
    }
    set chain_delay [expr {$first ne "" && $last ne "" ? $last - $first : 0.0}]

    # A port's launch is its arrival on the path: the clock at the SDC's
    # reference register plus the minimum input delay
    set launch [clock_iterm $start]
    set capture [clock_iterm $end]
    set class [path_class $start $end $launch $capture]
    set launch_group [expr {$launch eq "" ? "" : [clock_group $launch]}]
    set capture_group [expr {$capture eq "" ? "" : [clock_group $capture]}]
    if {[sta::Pin_is_top_level_port $start]} {
      set launch_ps [ps $port_arrival]
    } else {
      set launch_ps [pin_arrival $launch min]
    }
    puts $stream [csv [concat $row [list $class [get_full_name $start] [get_full_name $end] $launch_ps \
      [ps $capture_time] [ps $slack] [ps $chain_delay] $hold_count [ps $hold_delay] \
      [ps [expr {$slack - $hold_delay}]] \
      [lindex $launch_group 0] [lindex $capture_group 0] [lindex $launch_group 1] [lindex $capture_group 1]]]]
  }
  close $stream
  utl::info FLW 208 "[llength $ends] chains classified in [expr {[clock seconds] - $start_time}] s"

  # Buffers of each chain, a shared one counted once, with the chain whose
  # path has the least slack among those that it feeds
  set stream [open [file join $out chain_buffers.csv] w]
  puts $stream [csv {buffer master end_buffer}]
  foreach name [lsort -dictionary [dict keys $hold]] {
    set below [list $name]
    set chain_ends {}
    while {[llength $below]} {
      set next {}
      foreach buffer $below {
        set loads [dict get $hold_loads $buffer]
        if {![llength $loads]} {
          lappend chain_ends $buffer
        }
        lappend next {*}$loads
      }
      set below $next
    }
    puts $stream [csv [list $name [[[dict get $hold $name] getMaster] getName] [join $chain_ends " "]]]
  }
  close $stream

  # Pins that hold buffers drive, other than hold buffers, by kind: at the
  # ends of chains, and inside them where a buffer also feeds the next
  set stream [open [file join $out chain_sinks.csv] w]
  puts $stream [csv {buffer position pin kind detail}]
  foreach name [lsort -dictionary [dict keys $hold]] {
    set position [expr {[llength [dict get $hold_loads $name]] ? "inside" : "end"}]
    foreach term [dict get $other_loads $name] {
      if {[is_port $term]} {
        puts $stream [csv [list $name $position [$term getName] port [$term getName]]]
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin [[$term getMTerm] getName]
      if {[$master isBlock]} {
        set kind "macro pin"
        set detail "[$master getName] [regsub {\[\d+\]$} $pin {}]"
      } elseif {[string match ICG* [$master getName]]} {
        set kind "clock gate"
        set detail $pin
      } elseif {[is_register $inst]} {
        set kind [expr {$pin in {SI D} ? $pin : "register $pin"}]
        set detail ""
      } else {
        set kind "gate input"
        set detail [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
      }
      puts $stream [csv [list $name $position [pin_label $term] $kind $detail]]
    }
  }
  close $stream
}

# Cells by function. The clamps are the kit's AND2 gates behind the clamp
# wrapper, found by their instance names as the clamp check finds them.
proc cell_group {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macros
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return "taps and end caps"
  }
  if {$type eq "CORE_SPACER"} {
    return [expr {[string match DECAP* $cell] ? "decap" : "fill"}]
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return ties
  }
  if {[dict exists $::hold [$inst getName]]} {
    return "hold buffers"
  }
  if {[string match ICG* $cell]} {
    return "clock gates"
  }
  if {[is_register $inst]} {
    return flops
  }
  if {[in_clock_network $inst]} {
    return "clock tree"
  }
  if {[regexp {^AND2x[0-9]+_ASAP7_75t_(R|L|SL)$} $cell] &&
      [regexp {(^|[./])u_clamp_[a-z]+[./]g_bit\[[0-9]+\][./]u_and$} [string map {\\ {}} [$inst getName]]]} {
    return clamps
  }
  return logic
}

set groups {logic flops "clock gates" "clock tree" "hold buffers" "taps and end caps" clamps ties decap fill macros}
if {$phase eq "timing"} {
  set counts [dict create]
  set areas [dict create]
  foreach group $groups {
    dict set counts $group 0
    dict set areas $group 0.0
  }
  foreach inst [$block getInsts] {
    set group [cell_group $inst]
    set master [$inst getMaster]
    dict incr counts $group
    dict set areas $group [expr {[dict get $areas $group] +
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set stream [open [file join $out cell_groups.csv] w]
  puts $stream [csv {group cells area_um2}]
  foreach group $groups {
    puts $stream [csv [list $group [dict get $counts $group] [format %.3f [dict get $areas $group]]]]
  }
  close $stream

  set stream [open [file join $out timing.done] w]
  puts $stream "level $level"
  puts $stream "database $::env(HOLD_ODB)"
  puts $stream "sdc $::env(HOLD_SDC)"
  puts $stream "parasitics $parasitics"
  puts $stream "hold_buffers [dict size $hold]"
  puts $stream "chains [llength $ends]"
  puts $stream "feeding $feeding"
  puts $stream "shared $shared"
  puts $stream "mixed $mixed"
  puts $stream "worst_hold_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $stream "hold_endpoints [sta::endpoint_violation_count min]"
  close $stream
  exit
}

# Power at TT from sign-off's own table of the workload's power per
# instance, summed over the cells of each group
if {[info exists ::env(HOLD_POWER_TABLE)] && $::env(HOLD_POWER_TABLE) ne ""} {
  set table $::env(HOLD_POWER_TABLE)
  if {![file readable $table]} {
    utl::error FLW 212 "power table $table cannot be read"
  }
  set sums [dict create]
  foreach group $groups {
    dict set sums $group {0 0.0 0.0 0.0 0.0}
  }
  set stream [open $table]
  gets $stream header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    utl::error FLW 213 "$table: unexpected header '$header'"
  }
  set seen [dict create]
  set design 0.0
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      utl::error FLW 214 "$table line $line_number: cannot read '$line'"
    }
    lassign $fields name master internal switching leakage total

    # The table keeps the Verilog names, the database escapes their brackets
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 215 "$table line $line_number: no instance $name in the database"
    }
    set group [cell_group $inst]
    lassign [dict get $sums $group] count internal_sum switching_sum leakage_sum total_sum
    dict set sums $group [list [incr count] [expr {$internal_sum + $internal}] \
      [expr {$switching_sum + $switching}] [expr {$leakage_sum + $leakage}] [expr {$total_sum + $total}]]
    dict set seen [$inst getName] 1
    set design [expr {$design + $total}]
  }
  close $stream
  set missing [lmap inst [$block getInsts] {
    expr {[dict exists $seen [$inst getName]] || [cell_group $inst] in {"taps and end caps" fill decap} ?
      [continue] : [$inst getName]}}]
  if {[llength $missing]} {
    utl::error FLW 216 "[llength $missing] instances have no row in $table, such as [lindex $missing 0]"
  }

  set stream [open [file join $out power_groups.csv] w]
  puts $stream [csv {group cells internal_mw switching_mw leakage_mw total_mw}]
  foreach group $groups {
    lassign [dict get $sums $group] count internal switching leakage total
    puts $stream [csv [linsert [lmap value [list $internal $switching $leakage $total] {
      format %.6f [expr {$value * 1e3}]}] 0 $group $count]]
  }
  close $stream
  set stream [open [file join $out power.done] w]
  puts $stream "activity sign-off's power table $table"
  puts $stream "scope sign-off's workload"
  puts $stream "annotated [dict size $seen] instances"
  puts $stream "design_total_mw [format %.6f [expr {$design * 1e3}]]"
  close $stream
  exit
}

# Power at TT on the workload's activity, summed over the cells of each group
set activity $::env(HOLD_ACTIVITY)
set scope $::env(HOLD_ACTIVITY_SCOPE)
if {![file readable $activity]} {
  utl::error FLW 209 "activity file $activity cannot be read"
}
if {[regexp {\.saif(\.gz)?$} $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}

# A scope or netlist that matches nothing leaves the registers at the
# default activity without an error, so nearly all their outputs must take
# the file's activity
set annotated 0
set outputs 0
foreach cell [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    incr outputs
    if {[lindex [get_property $pin activity] 2] in {vcd saif}} {
      incr annotated
    }
  }
}
utl::info FLW 210 "$annotated of $outputs register outputs annotated from $activity"
if {$annotated < 0.9 * $outputs} {
  utl::error FLW 211 "only $annotated of $outputs register outputs are annotated from $activity under scope '$scope'"
}

set scene [sta::cmd_scene]
set sums [dict create]
foreach group $groups {
  dict set sums $group {0 0.0 0.0 0.0 0.0}
}
foreach cell [get_cells -hierarchical *] {
  set group [cell_group [sta::sta_to_db_inst $cell]]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  lassign [dict get $sums $group] count internal_sum switching_sum leakage_sum total_sum
  dict set sums $group [list [incr count] [expr {$internal_sum + $internal}] \
    [expr {$switching_sum + $switching}] [expr {$leakage_sum + $leakage}] [expr {$total_sum + $total}]]
}

set stream [open [file join $out power_groups.csv] w]
puts $stream [csv {group cells internal_mw switching_mw leakage_mw total_mw}]
foreach group $groups {
  lassign [dict get $sums $group] count internal switching leakage total
  puts $stream [csv [linsert [lmap value [list $internal $switching $leakage $total] {
    format %.6f [expr {$value * 1e3}]}] 0 $group $count]]
}
close $stream

lassign [sta::design_power $scene] internal switching leakage total
set stream [open [file join $out power.done] w]
puts $stream "activity $activity"
puts $stream "scope $scope"
puts $stream "annotated $annotated of $outputs register outputs"
puts $stream "design_total_mw [format %.6f [expr {$total * 1e3}]]"
close $stream
