# Port register trim on routed wires. The tree stage balances the port
# registers on estimated wires, and top_final_4 still found four of them up
# to 57 ps early against the mean of every register at SS, so each port
# register more than EARLY ps early at either corner gets delay buffers at
# its own clock pin, enough to bring it to about 10 ps early. Late ones are
# reported only.
source [file join [file dirname [info script]] top_clock_measure.tcl]

proc trim_port_registers {label early_ps} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set stage_delay {slow 18e-12 fast 9e-12}
  set port_cells [port_path_cells]
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]

  set sums {}
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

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
