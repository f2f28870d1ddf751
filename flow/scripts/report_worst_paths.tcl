# Worst paths of one level's database in one sign-off mode at one corner:
# setup at SS, hold at FF. Run by report_worst_paths.py, which sets WORST_*.

proc fail {message} {
  puts "WORST PATHS FAIL: $::env(WORST_MODE) $::env(WORST_CORNER): $message"
  exit 1
}

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$command: $message"
  }
  return $text
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set check $::env(WORST_CHECK)
set count $::env(WORST_COUNT)
foreach path [concat $::env(WORST_LIBS) [list $::env(WORST_ODB)] $::env(WORST_SDC)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}

# Libraries and database
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_db $::env(WORST_ODB)

# Only physical cells may lack a Liberty view. Any other would leave its
# paths untimed without a word.
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [get_lib_cells -quiet */$master] eq ""} {
    fail "$master has no Liberty view, so its paths would go untimed"
  }
}

# Parasitics, before the SDC, so that its port budgets count from the mean
# clock arrival on these wires
set parasitics $::env(WORST_PARASITICS)
if {$parasitics eq "estimate"} {
  source $::env(WORST_RC)
  set_wire_rc -clock {*}$::env(WORST_CLOCK_WIRE)
  estimate_parasitics -placement
  puts "WORST NOTE: parasitics ESTIMATED from placement (clock wires $::env(WORST_CLOCK_WIRE), as at the tree stage), not extracted"
} else {
  set text [capture [list read_spef $parasitics]]
  if {[regexp -nocase -line {^(Warning|\[WARNING).*$} $text line]} {
    fail "SPEF read: $line"
  }

  # Drivers without a load (an unused macro output) carry no parasitics
  set text [capture {report_parasitic_annotation -report_unannotated}]
  set missing {}
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "unannotated driver $name cannot be found"
    }
    set edges [[lindex [[sta::get_port_pin_error pin $pin] vertices] 0] out_edge_iterator]
    if {[$edges has_next]} {
      lappend missing $name
    }
    $edges finish
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded nets have no parasitics in $parasitics, for example [lrange $missing 0 4]"
  }
}

# Constraints of the mode, with sign-off's variables as Tcl globals and in
# the environment
set ::clock_tree_built 1
foreach {name value} $::env(WORST_VARS) {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $::env(WORST_SDC) {
  set text [capture [list read_sdc $sdc]]
  if {[regexp -line {^(Warning|\[WARNING).*$} $text line]} {
    fail "SDC $sdc: $line"
  }
}
if {![llength [all_clocks]]} {
  fail "the SDC defines no clock"
}
set text [capture {check_setup -verbose -no_clock}]
if {[string trim $text] ne ""} {
  fail "registers without a clock: [lindex [split [string trim $text] \n] 0]"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1 (a
# falling-only arc's condition disables its default arc), so in shift mode
# every gated register would go untimed. SE is set to 0 at the clock gates
# alone, which brings the default arc back, and their enable checks, which
# SE at 1 turns off, are left out as sign-off leaves them out. The held
# value is known only once timing has been updated.
sta::worst_slack_cmd max
set held_gates {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend held_gates $gate
  }
}
if {[llength $held_gates]} {
  # Each gate's SE would warn that its case differs from the propagated 1
  suppress_message STA 1521
  foreach gate $held_gates {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    set_disable_timing -from CLK -to ENA $gate
  }
  puts "WORST NOTE: $mode: [llength $held_gates] clock gates with SE held at 1 pass the clock, as sign-off times them"
}

# Worst paths, one per endpoint, over every path group. A path end lives
# only until the next search, so its figures are taken before any report.
set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths {}
foreach end $ends {
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  lappend paths [list [$end slack] [$end data_arrival_time] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [get_full_name [get_property $end startpoint]] [$end pin] [$end is_path_delay]]
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
set endpoints [expr {[llength [all_registers -data_pins]] + [llength [all_outputs]]}]
if {[llength $paths] < $count && $endpoints >= $count} {
  fail "[llength $paths] $check paths found, $count asked for, in a design with $endpoints register data pins and outputs"
}

# Full path of each, and from it the clock arrival at the launching and
# the capturing pin: the last clock pin before the startpoint, and the last
# before the check, each counted from its clock edge. For a port the
# clock pin is the reference register of its delay. A set_max_delay or
# set_min_delay bound has no capture edge, so neither arrival is given.
proc clock_arrivals {text startpoint} {
  set section none
  set launch ""
  set capture ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-\d.\s]*)\sclock \S+ \((rise|fall) edge\)$} $line -> numbers]} {
      set edge [lindex $numbers end]
      set section [expr {$section eq "none" ? "launch" : "capture"}]
      set last ""
    } elseif {[regexp {^\s*([-\d.\s]*)\s[\^v]\s+(\S+)\s+\([^)]+\)$} $line -> numbers name]} {
      if {$section eq "launch" && $name eq $startpoint} {
        set launch [expr {$last eq "" ? "" : $last - $edge}]
        set section data
      } elseif {$section ne "data"} {
        set last [lindex $numbers end]
      }
    } elseif {$section eq "capture" && [regexp {clock uncertainty|clock reconvergence|library (setup|hold)|external delay|data required time|time borrowed} $line]} {
      set capture [expr {$last eq "" ? "" : $last - $edge}]
      break
    }
  }
  return [list $launch $capture]
}

set report $::env(WORST_REPORT)
set stream [open $report w]
set rank 0
foreach path $paths {
  lassign $path slack arrival start_clock end_clock startpoint pin bound
  incr rank
  sta::redirect_string_begin
  report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
  set text [sta::redirect_string_end]
  # The report has the worst path to the pin in each path group: in shift
  # mode at SS, u_apb_regs.prdata[10] has one under its set_max_delay
  # (9,555.3 ps) ahead of the pclk path that was found (4,304.1 ps). The
  # path kept is the one from the found startpoint (a register by its
  # instance, a port by its name) with the found slack.
  set starts [regexp -all -indices -inline -line {^Startpoint: } $text]
  set chosen ""
  foreach index $starts next [concat [lrange $starts 1 end] [list [list [string length $text] 0]]] {
    set chunk [string range $text [lindex $index 0] [expr {[lindex $next 0] - 1}]]
    if {[regexp -line {^Startpoint: (\S+)} $chunk -> reported_start] &&
        ($reported_start eq $startpoint || [string first $reported_start/ $startpoint] == 0) &&
        [regexp -line {^\s*(-?[\d.]+)\s+slack} $chunk -> reported] && abs($reported - [ps $slack]) <= 0.11} {
      set chosen $chunk
      break
    }
  }
  if {$chosen eq ""} {
    fail "the report of [get_full_name $pin] is not the path found (slack [ps $slack] ps)"
  }
  set text [string trimright $chosen]
  if {$bound} {
    set launch -
    set capture -
  } else {
    lassign [clock_arrivals $text $startpoint] launch capture
    if {$launch eq "" || $capture eq ""} {
      fail "no clock arrival at launch or capture in the report of [get_full_name $pin]"
    }
    set launch [format %.1f $launch]
    set capture [format %.1f $capture]
  }
  puts $stream "Worst $check path $rank of $count, $mode, $corner: slack [ps $slack] ps"
  puts $stream $text
  set fields [list $mode $corner $check $rank [ps $slack] [ps $arrival] $launch $capture \
    $start_clock $end_clock $startpoint [get_full_name $pin]]
  puts "WORST PATH\t[join $fields \t]"
}
close $stream
puts "WORST DONE $mode $corner"
