# Port register trim on routed wires. The tree stage balances the port
# registers on estimated wires, and top_final_4 still found four of them up
# to 57 ps early against the mean of every register at SS, so each port
# register more than EARLY ps early at either corner gets delay buffers at
# its own clock pin, enough to bring it to about 10 ps early. A port leaf
# whose registers are late on average first loses delay stages of its own
# chain from the tree stage: after the global route's repair, the east
# strip's port registers stood up to 66 ps late at SS (top_route_6).
source [file join [file dirname [info script]] top_clock_measure.tcl]

# Port leaf buffer (clock_ports_*) above a register's clock pin, or NULL
proc port_leaf_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return NULL
    }
    if {[string match clock_ports_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Up to count of the tree stage's delay stages right above a port leaf
# buffer, each driving nothing else, are taken out
proc advance_port_leaf {leaf count} {
  set block [ord::get_db_block]
  set removed 0
  set pattern "^clock_gate_delay_\\d+_[$leaf getId]_\\d+\$"
  while {$removed < $count} {
    set input [$leaf findITerm A]
    set net [$input getNet]
    set stage ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set stage [$candidate getInst]
      }
    }
    if {$stage eq "" || ![regexp $pattern [$stage getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set upstream [[$stage findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Mean arrival of every register at each corner
proc port_trim_means {arrivals} {
  set sums {}
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Up to count delay stages of a register's own chain (clock_port_*, each
# driving only the next) are taken out from its clock pin up
proc advance_port_register {iterm count} {
  set removed 0
  while {$removed < $count} {
    set net [$iterm getNet]
    set stage ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set stage [$candidate getInst]
      }
    }
    if {$stage eq "" || ![string match clock_port_* [$stage getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set upstream [[$stage findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upstream
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# A port register more than late_ps late at either corner loses delay
# stages of its own chain, one at a time while it stays late beyond late_ps
# and no corner comes out more than early_ps early; an empty late_ps leaves
# late registers as they are. In top_final_8 u_power_ctrl.all_clamped stood
# 49.6 ps late at SS and 0.7 ps early at FF behind two stages of its own.
proc trim_port_registers {label early_ps {late_ps ""}} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set stage_delay {slow 18e-12 fast 9e-12}
  set port_cells [port_path_cells]
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]

  # Late port leaves first, by the mean offset of their registers
  set means [port_trim_means $arrivals]
  set offsets {}
  set leaves {}
  dict for {pin corners} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $port_cells [[$iterm getInst] getName]]} {
      continue
    }
    set leaf [port_leaf_of $iterm]
    if {$leaf eq "NULL"} {
      continue
    }
    dict set leaves [$leaf getName] $leaf
    dict for {corner time} $corners {
      dict lappend offsets "[$leaf getName] $corner" [expr {$time - [dict get $means $corner]}]
    }
  }
  set advanced 0
  dict for {name leaf} $leaves {
    set stages 0.0
    set report {}
    foreach corner {slow fast} {
      set values [dict get $offsets "$name $corner"]
      set late [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend report [expr {$late * 1e12}]
      set stages [expr {$stages + ($late - 5e-12) / [dict get $stage_delay $corner] / 2}]
    }
    set count [expr {int(round($stages))}]
    if {$count < 1} {
      continue
    }
    set removed [advance_port_leaf $leaf $count]
    utl::info FLW 124 [format "port leaf %s %.1f ps late on average at SS, %.1f at FF: %d of %d delay stages taken out" \
      $name {*}$report $removed $count]
    incr advanced $removed
  }
  if {$advanced > 0} {
    set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  }

  set means [port_trim_means $arrivals]

  set limit [expr {$early_ps * 1e-12}]
  set trimmed 0
  set late 0
  dict for {pin corners} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $port_cells [[$iterm getInst] getName]]} {
      continue
    }
    set early [dict map {corner time} $corners {expr {[dict get $means $corner] - $time}}]
    if {[tcl::mathfunc::min {*}[dict values $early]] < -$limit} {
      incr late
      utl::warn FLW 123 [format "port register %s %.1f ps late at SS, %.1f at FF" [get_full_name $pin] \
        [expr {-[dict get $early slow] * 1e12}] [expr {-[dict get $early fast] * 1e12}]]
    }
    if {$late_ps ne "" && [tcl::mathfunc::min {*}[dict values $early]] < -$late_ps * 1e-12} {
      set count 0
      set shifted $early
      while {[tcl::mathfunc::min {*}[dict values $shifted]] < -$late_ps * 1e-12} {
        set next [dict map {corner value} $shifted {expr {$value + [dict get $stage_delay $corner]}}]
        if {[tcl::mathfunc::max {*}[dict values $next]] > $limit} {
          break
        }
        set shifted $next
        incr count
      }
      set removed [advance_port_register $iterm $count]
      utl::info FLW 127 [format "port register %s %.1f ps late at SS, %.1f at FF: %d of %d stages of its own chain taken out" \
        [get_full_name $pin] [expr {-[dict get $early slow] * 1e12}] [expr {-[dict get $early fast] * 1e12}] $removed $count]
      incr trimmed [expr {$removed > 0}]
      continue
    }
    if {[tcl::mathfunc::max {*}[dict values $early]] <= $limit} {
      continue
    }

    # Stage count: the mean of what each corner asks for
    set stages 0.0
    foreach corner {slow fast} {
      set stages [expr {$stages + ([dict get $early $corner] - 10e-12) / [dict get $stage_delay $corner] / 2}]
    }
    set count [expr {max(1, min(8, int(round($stages))))}]

    set box [[$iterm getInst] getBBox]
    for {set stage 0} {$stage < $count} {incr stage} {
      set name clock_port_${label}_[[$iterm getInst] getId]_$stage
      set net [$iterm getNet]
      set inst [odb::dbInst_create $block $delay_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      $iterm disconnect
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $iterm connect $output
    }
    utl::info FLW 121 [format "port register %s %.1f ps early at SS, %.1f at FF: %d delay buffers" \
      [get_full_name $pin] [expr {[dict get $early slow] * 1e12}] [expr {[dict get $early fast] * 1e12}] $count]
    incr trimmed
  }
  utl::info FLW 122 "$trimmed port registers trimmed, $late late"
  return $trimmed
}
