# Hold slack of every endpoint at FF, one line each, to compare the
# repair's estimate at the tree stage with the extracted wires of the
# routed database (report_hold_drift.py)
foreach lib $::env(HOLD_ENDPOINT_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ENDPOINT_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_ENDPOINT_SDC)
set_propagated_clock [all_clocks]

# Parasitics: extracted ones when given, else the estimate that the tree
# stage's repair used
if {[info exists ::env(HOLD_ENDPOINT_SPEF)] && $::env(HOLD_ENDPOINT_SPEF) ne ""} {
  read_spef $::env(HOLD_ENDPOINT_SPEF)
  set source extracted
} else {
  source $::env(HOLD_ENDPOINT_RC)
  set_wire_rc -clock {*}$::env(HOLD_ENDPOINT_CLOCK_WIRE)
  estimate_parasitics -placement
  set source estimated
}
sta::worst_slack_cmd min

# Endpoints: register data pins, macro inputs and output ports
set pins [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

set stream [open $::env(HOLD_ENDPOINT_OUT) w]
puts $stream "endpoint,slack_ps"
set count 0
foreach pin $pins {
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  puts $stream "[get_full_name $pin],[format %.2f $slack]"
  incr count
}
foreach port [all_outputs] {
  set slack [get_property $port slack_min]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  puts $stream "[get_full_name $port],[format %.2f $slack]"
  incr count
}
close $stream
if {$count == 0} {
  utl::error FLW 150 "no endpoint with a hold check"
}
utl::info FLW 151 "$count endpoints with $source parasitics written to $::env(HOLD_ENDPOINT_OUT)"
