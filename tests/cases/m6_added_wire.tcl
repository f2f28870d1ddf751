# A copy of a routed partition with one M6 wire added to a signal net,
# between the first two pairs of M6 straps, for the M6 shape check:
#   CASE_IN=X.odb CASE_OUT=Y.odb openroad -no_init -exit this file

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]

set net ""
foreach candidate [$block getNets] {
  if {![$candidate isSpecial] && [$candidate getWire] ne "NULL"} {
    set net $candidate
    break
  }
}

set y [expr {round(4.608 * $dbu)}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {20 * $dbu}] $y
$encoder addPoint [expr {30 * $dbu}] $y
$encoder end

puts "added an M6 wire to [$net getName] at y = 4.608 um"
write_db $::env(CASE_OUT)
