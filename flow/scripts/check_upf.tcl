# The power intent held to a database's netlist

read_db $::env(UPF_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "UPF FAIL: $message"
}

# UPF paths follow the RTL hierarchy. The flat netlist joins its levels with
# dots and escapes the brackets of generate blocks.
proc flat {path} {
  string map {/ . [ \\[ ] \\]} $path
}

# Options of a UPF command that OpenROAD's command also takes; a flag is an
# option that no value follows
proc known_options {arguments known} {
  set kept {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set option [lindex $arguments $index]
    set value [lindex $arguments [expr {$index + 1}]]
    set flag [expr {$index + 1 == [llength $arguments] || [string match -* $value]}]
    if {$option in $known} {
      lappend kept $option
      if {!$flag} {
        lappend kept $value
      }
    }
    if {!$flag} {
      incr index
    }
  }
  return $kept
}

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  expr {$index < 0 ? "" : [lindex $arguments [expr {$index + 1}]]}
}

# OpenROAD's read_upf takes only part of UPF and checks no name. Commands
# that it lacks are recorded for the checks below, and its own get the
# options that they know.
set upf {}
foreach command {upf_version set_design_top set_scope create_supply_port create_supply_net connect_supply_net
                 create_supply_set add_power_state add_port_state create_pst add_pst_state} {
  proc $command {args} "dict lappend ::upf $command \$args"
}
foreach {command known} {create_power_domain {-elements} set_isolation {-domain -applies_to -clamp_value
    -isolation_signal -isolation_sense -location} use_interface_cell {-domain -strategy -lib_cells}} {
  rename $command openroad_$command
  proc $command {name args} [string map [list @command@ $command @known@ [list $known]] {
    dict lappend ::upf @command@ [list $name {*}$args]
    set options [known_options $args @known@]
    if {"-include_scope" in $args} {
      lappend options -elements .
    }
    openroad_@command@ {*}$options $name
  }]
}

read_upf -file $::env(UPF_FILE)

# Domains: PD_CL holds every partition, and only partitions
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "clu_wedge" ? [$inst getName] : [continue]}
}]
set domains [dict create]
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [$domain getElements]
}
if {![dict exists $domains PD_TOP] || ![dict exists $domains PD_CL]} {
  fail "domains [dict keys $domains], not PD_TOP and PD_CL"
} elseif {[lsort [dict get $domains PD_CL]] ne [lsort $partitions]} {
  fail "PD_CL holds [dict get $domains PD_CL], the netlist's partitions are $partitions"
}

# Supply ports and their nets
foreach arguments [dict get $upf create_supply_port] {
  set bterm [$block findBTerm [lindex $arguments 0]]
  if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
    fail "supply port [lindex $arguments 0] is not a supply pin of [$block getName]"
  }
}
foreach arguments [dict get $upf connect_supply_net] {
  set net [lindex $arguments 0]
  foreach port [option $arguments -ports] {
    if {[string first / $port] < 0} {
      set bterm [$block findBTerm $port]
      set found [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
    } else {
      set inst [$block findInst [file dirname $port]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $port]]}]
      set found [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    }
    if {$found ne $net} {
      fail "supply port $port is on '$found', not $net"
    }
  }
}

# Nets that reach a pin through buffers alone
proc buffered_from {net} {
  set nets [list [$net getName]]
  for {set depth 0} {$depth < 32} {incr depth} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    # Hold buffers (HB*) from the post-route ECO count as buffers too
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    lappend nets [$net getName]
  }
  return $nets
}

# Isolation: each strategy's signal, its clamp cells, and the partition
# outputs on their A pins
set covered [dict create]
set strategies [dict create]
foreach arguments [dict get $upf set_isolation] {
  dict set strategies [lindex $arguments 0] $arguments
}
foreach arguments [dict get $upf use_interface_cell] {
  set strategy [option $arguments -strategy]
  if {![dict exists $strategies $strategy]} {
    fail "use_interface_cell [lindex $arguments 0] names no strategy $strategy"
    continue
  }
  set isolation [dict get $strategies $strategy]
  set signal [flat [option $isolation -isolation_signal]]
  if {[$block findNet $signal] eq "NULL"} {
    fail "$strategy: isolation signal $signal is no net of the netlist"
    continue
  }
  if {[option $isolation -isolation_sense] ne "low" || [option $isolation -clamp_value] ne "0"} {
    fail "$strategy: an AND clamp isolates on a low enable to 0"
  }
  set elements [option $isolation -elements]
  set excluded [option $isolation -exclude_elements]
  foreach name [option $arguments -inst] {
    set inst [$block findInst [flat $name]]
    if {$inst eq "NULL"} {
      fail "$strategy: clamp $name is no instance of the netlist"
      continue
    }
    if {[[$inst getMaster] getName] ni [option $arguments -lib_cells]} {
      fail "$strategy: $name is a [[$inst getMaster] getName]"
    }
    if {$signal ni [buffered_from [[$inst findITerm B] getNet]]} {
      fail "$strategy: $name/B is not driven from $signal"
    }
    set source ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set partition [file dirname $source]
    if {($partition ni $elements && $source ni $elements) || $source in $excluded} {
      fail "$strategy: $name/A is on '$source', outside the strategy's elements"
      continue
    }
    dict incr covered $source
  }
}
set outputs 0
foreach partition $partitions {
  foreach iterm [[$block findInst $partition] getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr outputs
    set pin "$partition/[[$iterm getMTerm] getName]"
    if {![dict exists $covered $pin]} {
      fail "$pin has no clamp in any strategy"
    } elseif {[dict get $covered $pin] != 1} {
      fail "$pin has [dict get $covered $pin] clamps"
    }
  }
}

# Power states: the table's supplies have states, and each row gives one
# of them for every supply
set port_states [dict create]
foreach arguments [dict get $upf add_port_state] {
  dict set port_states [lindex $arguments 0] [lmap {option state} [lrange $arguments 1 end] {lindex $state 0}]
}
set rows 0
foreach arguments [dict get $upf create_pst] {
  set supplies [option $arguments -supplies]
  foreach row [dict get $upf add_pst_state] {
    if {[option $row -pst] ne [lindex $arguments 0]} {
      continue
    }
    incr rows
    set states [option $row -state]
    if {[llength $states] != [llength $supplies]} {
      fail "state [lindex $row 0] gives [llength $states] states for [llength $supplies] supplies"
      continue
    }
    foreach supply $supplies state $states {
      if {![dict exists $port_states $supply] || $state ni [dict get $port_states $supply]} {
        fail "state [lindex $row 0]: $supply has no state $state"
      }
    }
  }
}

if {$failures} {
  puts "UPF FAIL: $failures faults"
  exit 1
}
puts "UPF PASS: [llength $partitions] partitions in PD_CL, [dict size $strategies] isolation strategies,\
  $outputs partition outputs each on one clamp, $rows legal supply states"
