# Useful skew at the top's clock gates, on the routed database. A clock
# gate's enable is checked against the gate's own clock pin, which the tree
# reaches about 200 ps before the registers below the gate, so the enables
# that the core reset's fanout drives miss setup (down to -58.1 ps at SS
# before the ECO of signoff_run_2), and repair_timing on estimated wires
# reached only -38.8 ps on them (top_eco_5). Each such gate gets delay
# buffers ahead of its clock pin, one at a time, as long as the paths that
# its registers launch keep setup_margin ps of setup slack and every hold
# check at the gate and its registers keeps hold_margin ps, both after
# guard ps for the next stage. A later clock at the gate and its registers
# gives their inputs more setup time and their outputs less.

# Instances clocked through the buffers and inverters below a clock gate
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK}} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        utl::warn FLW 150 "[$gate getName]: clock reaches [$inst getName] ($master) on pin [[$iterm getMTerm] getName]"
        return {}
      }
    }
  }
  return $registers
}

# Worst slack over the pins of an instance in a direction, in ps; "" if none
proc worst_pin_slack {inst direction kind} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "output" && ![$iterm isOutputSignal]) ||
        ($direction eq "input" && ![$iterm isInputSignal])} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "CLK" || ($direction eq "input" && $mterm in {SI SE})} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/$mterm]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin $kind]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc skew_clock_gates {setup_margin hold_margin guard max_stages} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set ena [get_pins -quiet [$inst getName]/ENA]
    if {$ena eq ""} {
      continue
    }
    set slack [get_property $ena slack_max]
    if {$slack ne "INF" && $slack < $setup_margin} {
      lappend gates [list $slack $inst]
    }
  }
  set total 0
  foreach entry [lsort -real -index 0 $gates] {
    lassign $entry start gate
    set name [$gate getName]
    set registers [gate_registers $gate]
    if {![llength $registers]} {
      continue
    }
    set ena [get_pins [$gate getName]/ENA]
    set stages 0
    set reason "enable met"
    while {[set slack [get_property $ena slack_max]] < $setup_margin} {
      if {$stages >= $max_stages} {
        set reason "stage limit"
        break
      }
      set launch ""
      set hold [get_property $ena slack_min]
      foreach register $registers {
        set value [worst_pin_slack $register output slack_max]
        if {$value ne "" && ($launch eq "" || $value < $launch)} {
          set launch $value
        }
        set value [worst_pin_slack $register input slack_min]
        if {$value ne "" && $value < $hold} {
          set hold $value
        }
      }
      if {$launch ne "" && $launch < $setup_margin + $guard} {
        set reason [format "launch slack %.1f ps" $launch]
        break
      }
      if {$hold < $hold_margin + $guard} {
        set reason [format "hold slack %.1f ps" $hold]
        break
      }
      set clock_pin [get_pins [$gate getName]/CLK]
      set box [$gate getBBox]
      set buffer_name clock_gate_skew_${::eco_out}_[$gate getId]_$stages
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $clock_pin \
        -buffer_name $buffer_name -net_name ${buffer_name}_net \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      set new_net [$block findNet ${buffer_name}_net]
      if {$new_net ne "NULL"} {
        $new_net setSigType CLOCK
      }
      incr stages
      incr total
    }
    utl::info FLW 151 [format "clock gate %s: enable %.1f ps, %d delay stages, now %.1f ps (%s)" \
      $name $start $stages [get_property $ena slack_max] $reason]
  }
  return $total
}
