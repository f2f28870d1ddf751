# Static IR drop of the top, fed at the bump sites, with each partition's
# power spread over the contacts of the top grid on its supply pins

proc fail {message} {
  puts "IR FAIL: $message"
  exit 1
}

foreach name {IR_TOP_ODB IR_TOP_POWER IR_TOP_SOURCES IR_TOP_MACRO_MW IR_TOP_POWER_MW
              IR_RC IR_OUT IR_SUPPLY IR_LIMIT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_TOP_ODB IR_TOP_POWER IR_RC} {
  if {![file readable $::env($name)]} {
    fail "$name: cannot read $::env($name)"
  }
}
foreach name {IR_TOP_MACRO_MW IR_TOP_POWER_MW IR_SUPPLY IR_LIMIT_PCT} {
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    fail "$name is '$::env($name)', not a positive number"
  }
}
set out_dir $::env(IR_OUT)
set supply_volts $::env(IR_SUPPLY)
set limit_pct $::env(IR_LIMIT_PCT)
file mkdir $out_dir
if {[info exists ::env(IR_THREADS)]} {
  set_thread_count $::env(IR_THREADS)
}

read_db $::env(IR_TOP_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Supply nets
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend nets $net
  }
}
if {$nets eq {}} {
  fail "the database has no supply net"
}

# Layer resistance from the platform's RC figures, in kOhm per um at the
# minimum width and kOhm per cut. M8 and M9 have none there, so the extraction
# rules' figures stand in for them.
set figures [dict create M8 8.4e-3 M9 8.9e-3]
set stream [open $::env(IR_RC)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set figures $name $value
  }
}
close $stream

set top_level [[$tech findLayer M9] getRoutingLevel]
for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  if {![dict exists $figures $name]} {
    fail "no resistance figure for $name"
  }
  set width [expr {double([$layer getWidth]) / $dbu}]
  $layer setResistance [expr {1000.0 * [dict get $figures $name] * $width}]
  puts [format "%-3s %.4f ohm per square" $name [$layer getResistance]]

  if {$level == $top_level} {
    break
  }
  set cut [$layer getUpperLayer]
  set name [$cut getName]
  if {![dict exists $figures $name]} {
    fail "no resistance figure for $name"
  }
  $cut setResistance [expr {1000.0 * [dict get $figures $name]}]
  puts [format "%-3s %.2f ohm per cut" $name [$cut getResistance]]
}

# Cell power from sign-off's workload run. The table keeps the Verilog
# names, the database escapes their brackets.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set stream [open $::env(IR_TOP_POWER)]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$::env(IR_TOP_POWER): unexpected header '$header'"
}
set watts [dict create]
set table_watts 0.0
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  lassign $fields name cell internal switching leakage total
  if {[llength $fields] != 6 || ![string is double -strict $total] || $total < 0} {
    fail "$::env(IR_TOP_POWER) line $line_number: cannot read '$line'"
  }
  if {![dict exists $by_name $name]} {
    fail "$name of the power table is not in the database"
  }
  set inst [dict get $by_name $name]
  if {[[$inst getMaster] getName] ne $cell} {
    fail "$name is [[$inst getMaster] getName] in the database but $cell in the power table"
  }
  dict set watts $inst $total
  set table_watts [expr {$table_watts + $total}]
}
close $stream

set unpowered [expr {[dict size $by_name] - [dict size $watts]}]
if {$unpowered != 0} {
  fail "$unpowered instances have no power in $::env(IR_TOP_POWER)"
}

# The table leaves the partitions out, and sign-off's total counts them as
# macro power. Both totals must agree with the table before the macro power
# is shared out.
set cell_mw [expr {$::env(IR_TOP_POWER_MW) - $::env(IR_TOP_MACRO_MW)}]
if {abs(1e3 * $table_watts - $cell_mw) > 1e-3 * $cell_mw} {
  fail [format "the power table holds %.3f mW, sign-off's figures leave %.3f mW to cells" \
    [expr {1e3 * $table_watts}] $cell_mw]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
if {$partitions eq {}} {
  fail "the database has no partition"
}
set partition_mw [expr {$::env(IR_TOP_MACRO_MW) / [llength $partitions]}]
if {[info exists ::env(IR_TOP_PARTITION_MW)] && $::env(IR_TOP_PARTITION_MW) ne ""} {
  set partition_mw $::env(IR_TOP_PARTITION_MW)
  if {![string is double -strict $partition_mw] || $partition_mw < 0} {
    fail "IR_TOP_PARTITION_MW is '$partition_mw', not a power in mW"
  }
}
puts [format "power: %.3f mW in cells, %.3f mW in each of %d partitions" \
  [expr {1e3 * $table_watts}] $partition_mw [llength $partitions]]

# Contacts of the top grid on the partitions' pins: every via of the supply
# net whose bottom layer is a pin layer and whose center lies on a pin shape.
proc place_box {inst box} {
  set master [$inst getMaster]
  set origin [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default {fail "[$inst getName] is placed [$inst getOrient], which the contact search cannot turn"}
  }
  return [list [expr {$x0 + [$origin xMin]}] [expr {$y0 + [$origin yMin]}] \
    [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}]]
}

# Shapes as {layer x0 y0 x1 y1}. Boxes that touch on one layer are joined,
# as they are in the solver.
proc touches {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# The shapes that touch none of the anchors, directly or through other shapes
proc unreached {shapes anchors} {
  set frontier $anchors
  while {$frontier ne {} && $shapes ne {}} {
    set joined {}
    set rest {}
    foreach shape $shapes {
      set hit 0
      foreach anchor $frontier {
        if {[touches $shape $anchor]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend joined $shape
      } else {
        lappend rest $shape
      }
    }
    set shapes $rest
    set frontier $joined
  }
  return $shapes
}

set contacts [dict create]
set partition_pins {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$box getTechLayer] {*}[place_box $inst $box]]
      }
    }

    set points {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer eq [$via getBottomLayer] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend points [list $layer $x $y]
            break
          }
        }
      }
    }
    if {$points eq {}} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no contact with the [$net getName] grid"
    }

    # Pin shapes out of reach of the top grid. Inside the partition its own
    # grid joins them to the rest of the pin, but here they would be islands
    # on which the solver stops (PSM-0069). They carry no current in this
    # model, since the partition draws it at the contacts, so they are left
    # out. A shape that touches a wire or via of the top net stays in.
    set loose [unreached $shapes [lmap point $points {list {*}$point {*}[lrange $point 1 2]}]]
    if {$loose ne {}} {
      set hull [list [tcl::mathfunc::min {*}[lmap shape $loose {lindex $shape 1}]] \
        [tcl::mathfunc::min {*}[lmap shape $loose {lindex $shape 2}]] \
        [tcl::mathfunc::max {*}[lmap shape $loose {lindex $shape 3}]] \
        [tcl::mathfunc::max {*}[lmap shape $loose {lindex $shape 4}]]]
      set anchors {}
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {![touches [list {} {*}$area] [list {} {*}$hull]]} {
            continue
          }
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set boxes [list [list [$via getBottomLayer] {*}$area] [list [$via getTopLayer] {*}$area]]
          } else {
            set boxes [list [list [$box getTechLayer] {*}$area]]
          }
          foreach candidate $boxes {
            foreach shape $loose {
              if {[touches $candidate $shape]} {
                lappend anchors $candidate
                break
              }
            }
          }
        }
      }
      set loose [unreached $loose $anchors]
    }
    set kept {}
    foreach shape $shapes {
      if {$shape in $loose} {
        lassign $shape layer x0 y0 x1 y1
        puts [format "%s/%s: %s shape (%.3f, %.3f) - (%.3f, %.3f) reaches no contact, left out of the model" \
          [$inst getName] [[$iterm getMTerm] getName] [$layer getName] \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
          [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      } else {
        lappend kept $shape
      }
    }
    set shapes $kept

    dict set contacts [$inst getName] [$net getName] $points
    lappend partition_pins [list $iterm $net $shapes]
    puts "[$inst getName]/[[$iterm getMTerm] getName]: [llength $points] contacts on [$net getName]"
  }
}

# Scratch edits, never written back. Each partition pin leaves its net, so
# that the solver no longer draws the partition's current at one node, and
# its shapes stay as plain wires between the contacts. One small instance on
# each contact then draws an even share of that current. Its master comes
# from a LEF of our own, because the timer does not see a master made
# directly in the database and the solver then crashes.
set layers {}
dict for {partition by_net} $contacts {
  dict for {net_name points} $by_net {
    foreach point $points {
      lappend layers [[lindex $point 0] getName]
    }
  }
}
set lef_file [file join $out_dir contacts.lef]
set stream [open $lef_file w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach name [lsort -unique $layers] {
  set side [expr {double([[$tech findLayer $name] getWidth]) / $dbu}]
  puts $stream "MACRO ir_contact_$name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
  foreach {terminal use} {VDD POWER VSS GROUND} {
    puts $stream "  PIN $terminal\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $name ;"
    puts $stream "        RECT 0 0 $side $side ;\n    END\n  END $terminal"
  }
  puts $stream "END ir_contact_$name"
}
puts $stream "END LIBRARY"
close $stream
read_lef -library $lef_file

set partition_watts [dict create]
foreach inst $partitions {
  dict set partition_watts $inst [dict get $watts $inst]
  dict unset watts $inst
}

set contact_partition [dict create]
foreach pin $partition_pins {
  lassign $pin iterm net shapes
  set inst [$iterm getInst]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $wire {*}$shape STRIPE
  }
  $iterm disconnect

  set points [dict get $contacts [$inst getName] [$net getName]]
  set share [expr {1e-3 * ($partition_mw + 1e3 * [dict get $partition_watts $inst]) / [llength $points]}]
  set index 0
  foreach point $points {
    lassign $point layer x y
    set master [$db findMaster "ir_contact_[$layer getName]"]
    set side [$master getWidth]
    set contact [odb::dbInst_create $block $master "ir_contact_[$inst getName]_[$net getName]_$index"]
    $contact setLocation [expr {$x - $side / 2}] [expr {$y - $side / 2}]
    $contact setPlacementStatus FIRM
    [$contact findITerm [expr {[$net getSigType] eq "POWER" ? "VDD" : "VSS"}]] connect $net
    dict set watts $contact $share
    dict set contact_partition [$contact getName] [$inst getName]
    incr index
  }
}

dict for {inst power} $watts {
  psm::set_inst_power $inst [sta::cmd_scene] $power
}

# Sources: the bump points, each a square of its strap's width on that strap.
# The net's own pins become plain wires, so that only the bumps feed it.
set sources [dict create]
foreach {name layer_name x y} $::env(IR_TOP_SOURCES) {
  dict lappend sources $name [list $layer_name $x $y]
}
foreach name [dict keys $sources] {
  if {[$block findNet $name] eq "NULL"} {
    fail "bump sources are given for $name, which the database lacks"
  }
}
foreach net $nets {
  set name [$net getName]
  if {![dict exists $sources $name]} {
    fail "no bump source for $name"
  }

  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }

  set boxes {}
  foreach source [dict get $sources $name] {
    lassign $source layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![string is double -strict $x] || ![string is double -strict $y]} {
      fail "$name: cannot read the source '$source'"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set side 0
    foreach strap [$net getSWires] {
      foreach box [$strap getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
            && [$box yMin] <= $y && $y <= [$box yMax]} {
          set side [expr {max($side, min([$box getDX], [$box getDY]))}]
        }
      }
    }
    if {$side == 0} {
      fail "$name: the source [lrange $source 1 2] lies on no $layer_name wire of the net"
    }
    set half [expr {$side / 2}]
    lappend boxes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }

  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net "${name}_bumps"]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
  puts "$name: fed at [llength $boxes] bump points"
}

# Analysis
foreach net $nets {
  set voltage [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0}]
  set_pdnsim_net_voltage -net [$net getName] -voltage $voltage
}

set worst_pct 0.0
set results {}
foreach net $nets {
  set name [$net getName]
  set voltage_file [file join $out_dir $name.voltage.csv]
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $name -voltage_file $voltage_file} message]} {
    fail "$name: $message"
  }
  psm::clear_solvers

  set pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      incr pins
    }
  }
  set stream [open $voltage_file]
  gets $stream header
  set rows 0
  set worst_drop -1.0
  set partition_drops [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line ","] inst_name terminal layer x y volts
    if {![string is double -strict $volts]} {
      fail "$voltage_file: cannot read '$line'"
    }
    incr rows
    if {[$net getSigType] eq "POWER"} {
      set drop [expr {$supply_volts - $volts}]
    } else {
      set drop $volts
    }
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_at "$inst_name ($x, $y)"
    }
    if {[dict exists $contact_partition $inst_name]} {
      dict lappend partition_drops [dict get $contact_partition $inst_name] $drop
    }
  }
  close $stream
  if {$rows != $pins} {
    fail "$name: $rows of its $pins pins have a voltage"
  }

  set pct [expr {100.0 * $worst_drop / $supply_volts}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  set text [format "%s: %.3f mV, %.4f %% of %.2f V, at %s" $name [expr {1e3 * $worst_drop}] \
    $pct $supply_volts $worst_at]
  puts "drop $text"
  lappend results $text
  dict for {partition drops} $partition_drops {
    set mean [expr {[tcl::mathop::+ {*}$drops] / [llength $drops]}]
    set most [tcl::mathfunc::max {*}$drops]
    set text [format "%s %s: worst %.3f mV (%.4f %%), mean %.3f mV over %d contacts" $name $partition \
      [expr {1e3 * $most}] [expr {100.0 * $most / $supply_volts}] [expr {1e3 * $mean}] [llength $drops]]
    puts "drop $text"
    lappend results $text
  }
}

set stream [open [file join $out_dir ir.txt] w]
puts $stream [join $results "\n"]
close $stream

if {$worst_pct > $limit_pct} {
  puts [format "IR FAIL: worst drop %.4f %% of the supply, limit %.2f %%" $worst_pct $limit_pct]
  exit 1
}
puts [format "IR PASS: worst drop %.4f %% of the supply, limit %.2f %%" $worst_pct $limit_pct]
