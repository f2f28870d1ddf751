# Clock balance of the partition after the tree, ahead of timing repair
source [file join [file dirname [info script]] wedge_clock_groups.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# The flow sources this file inside a procedure: what the procedures below
# share is global
global block delay_master stage_delay clock_children clock_registers clock_macros net_stages
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# A BUFx4f ahead of a clock buffer or gate of this tree takes about 23 ps at
# SS and 12.5 ps at FF, not the 18 and 9 ps of a chain of delay buffers.
# With the smaller figures the first round overshot by a third.
set stage_delay {slow 23e-12 fast 12.5e-12}
set_propagated_clock [all_clocks]

# Lone registers among clock buffers
set tree_cells [clock_cells]
set lone [own_leaves $leaf_master clock_lone]
utl::info FLW 192 "[llength $lone] registers hung among clock buffers get leaf buffers of their own"
estimate_parasitics -placement

# Clock nets below the clock port: the clock cells, registers and SRAM
# clock pins on each
proc clock_tree {} {
  global block clock_children clock_registers clock_macros
  array unset clock_children
  array unset clock_registers
  array unset clock_macros
  set root [[$block findBTerm clk] getNet]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clock_children([$net getName]) {}
    set clock_registers([$net getName]) {}
    set clock_macros([$net getName]) {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend clock_macros([$net getName]) $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        set output [driven_net $inst]
        if {$output ne ""} {
          lappend clock_children([$net getName]) [list $iterm $output]
          lappend pending $output
        }
      } else {
        lappend clock_registers([$net getName]) $iterm
      }
    }
  }
  return $root
}

# Net that a cell drives; none for the tree builder's dummy loads
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Arrival {corner seconds} at a pin
proc iterm_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set found [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0] rise]
  if {![dict exists $found clk]} {
    utl::error FLW 193 "$name gets no clock"
  }
  return [dict get $found clk]
}

# Mean arrival of the given clock pins
proc mean_arrival {iterms} {
  set sums {}
  foreach iterm $iterms {
    dict for {corner time} [iterm_arrival $iterm] {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Stages that the registers and SRAMs on each net ask for, and the least
# that any net below a net asks for
proc subtree_stages {net target sram_target} {
  global clock_children clock_registers clock_macros net_stages
  set least ""
  foreach {pins pin_target} [list $clock_registers([$net getName]) $target $clock_macros([$net getName]) $sram_target] {
    if {[llength $pins]} {
      set mean [mean_arrival $pins]
      set wanted [stage_count [dict map {corner time} $mean {expr {[dict get $pin_target $corner] - $time}}]]
      if {$least eq "" || $wanted < $least} {
        set least $wanted
      }
    }
  }
  foreach child $clock_children([$net getName]) {
    set below [subtree_stages [lindex $child 1] $target $sram_target]
    if {$below ne "" && ($least eq "" || $below < $least)} {
      set least $below
    }
  }
  set net_stages([$net getName]) $least
  return $least
}

# Delay buffers ahead of each subtree's root, as many as every net below it
# asks for beyond what the roots above it got
proc insert_stages {net given round} {
  global clock_children net_stages
  set added 0
  foreach child $clock_children([$net getName]) {
    lassign $child iterm output
    set wanted $net_stages([$output getName])
    if {$wanted eq ""} {
      continue
    }
    if {$wanted > $given} {
      delay_stages clock_delay_${round}_[[$iterm getInst] getId] $iterm [expr {$wanted - $given}]
      incr added [expr {$wanted - $given}]
    }
    incr added [insert_stages $output [expr {max($given, $wanted)}] $round]
  }
  return $added
}

# Target at each corner: the latest mean of a clock gate's registers or of
# the free-running registers
sta::worst_slack_cmd max
lassign [clock_group_arrivals] groups leaves macros
set target {}
dict for {group pairs} $groups {
  foreach corner {slow fast} {
    set mean [expr {[lindex [corner_stats $pairs $corner] 1] * 1e-12}]
    if {![dict exists $target $corner] || $mean > [dict get $target $corner]} {
      dict set target $corner $mean
    }
  }
}
utl::info FLW 194 [format "clock target %.1f ps at SS, %.1f ps at FF" \
  [expr {[dict get $target slow] * 1e12}] [expr {[dict get $target fast] * 1e12}]]

# SRAM clocks. Each SRAM clock pin that pre_cts.tcl took off the clock gets
# a buffer of its own beside the pin, driven from the nearest free-running
# net of the tree that is early enough; the balance below then delays SRAMs
# and registers to their targets together, so that no delay ahead of a
# register subtree makes an SRAM late. The SRAMs are clocked ahead of the
# registers, since each input has 50 ps of hold of its own, while setup into
# and out of every SRAM kept more than 350 ps at SS on the stock tree.
set sram_lead {slow 90e-12 fast 50e-12}
set sram_target [dict map {corner time} $target {expr {$time - [dict get $sram_lead $corner]}}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]

# Hang points: {net x y arrival} of every free-running net that a buffer
# drives, arrival at SS
proc hang_points {} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [string match clock_sram_* [[$driver getInst] getName]] || [net_group $net] ne "free"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    lappend found [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [dict get [iterm_arrival $driver] slow]]
  }
  return $found
}

sta::worst_slack_cmd max
set points [hang_points]
set latest [expr {[dict get $sram_target slow] - 2 * [dict get $stage_delay slow]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Nearest net, each ps too early counting as 0.5 um
    set best ""
    foreach point $points {
      lassign $point net point_x point_y arrival
      if {$arrival > $latest} {
        continue
      }
      set cost [expr {[ord::dbu_to_microns [expr {abs($point_x - $x) + abs($point_y - $y)}]] + 0.5e12 * ($latest - $arrival)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    if {$best eq ""} {
      utl::error FLW 196 "no clock net early enough for [$inst getName]/[[$iterm getMTerm] getName]"
    }

    set name clock_sram_[$inst getId]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $sram_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    set macro [$inst getBBox]
    set halo [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] xMax]}]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
      set buffer_x [expr {[$macro xMin] - $halo - [$sram_master getWidth]}]
    } else {
      set buffer_x [expr {[$macro xMax] + $halo}]
    }
    $buffer setLocation $buffer_x [expr {$core_y + $row_height * round(double($y - $core_y) / $row_height)}]
    $buffer setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# Early subtrees and SRAMs
for {set round 0} {$round < 5} {incr round} {
  sta::worst_slack_cmd max
  set root [clock_tree]
  subtree_stages $root $target $sram_target
  set added [insert_stages $root 0 $round]
  utl::info FLW 195 "clock balance round $round: $added delay buffers"
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

# New cells legalized around the tree
legalize_around $tree_cells
global_connect
estimate_parasitics -placement

# Spreads after the balance
lassign [clock_group_arrivals] groups leaves macros
foreach corner {slow fast} {
  set means [lsort -real [lmap {group pairs} $groups {lindex [corner_stats $pairs $corner] 1}]]
  set sram [lsort -real [lmap {pin times} $macros {expr {[dict get $times $corner] * 1e12}}]]
  set all [concat {*}[dict values $groups]]
  lassign [corner_stats $all $corner] count mean
  utl::info FLW 198 [format "%s: register mean %.1f ps, clock gate groups %.1f to %.1f, SRAM clock pins %.1f to %.1f" \
    $corner $mean [lindex $means 0] [lindex $means end] [lindex $sram 0] [lindex $sram end]]
}
if {[dict size $macros] != [llength [macro_clock_pins]]} {
  utl::error FLW 199 "[expr {[llength [macro_clock_pins]] - [dict size $macros]}] SRAM clock pins left off the clock"
}
