# A copy of a database in which the last hold buffer of one chain drives
# nothing, for the hold-buffer report:
#   CASE_IN=X.odb CASE_OUT=Y.odb openroad -no_init -exit this file

read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first repair buffer whose loads are no hold buffers
set chosen ""
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set output [output_iterm $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {[llength $loads] && ![llength [lsearch -all -regexp $loads {^hold\d+$}]]} {
    set chosen $inst
    break
  }
}
if {$chosen eq ""} {
  puts "no hold buffer at the end of a chain in $::env(CASE_IN)"
  exit 1
}

[output_iterm $chosen] disconnect
puts "[$chosen getName] drives nothing"
write_db $::env(CASE_OUT)
