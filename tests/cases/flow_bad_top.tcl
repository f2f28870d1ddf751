# Faulty copies of a placed clu_top database, one fault each, for the
# floorplan check. Run one case a session:
#   CASE=NAME CASE_IN=.../3_place.odb CASE_DIR=DIR openroad -exit this file
# The case goes to DIR/NAME/3_place.odb.

set dir [file join $::env(CASE_DIR) $::env(CASE)]
file mkdir $dir
read_db $::env(CASE_IN)
set block [ord::get_db_block]

switch $::env(CASE) {
  partition_orient {
    # A lower-row partition left unmirrored, its pins facing away from the spine
    set inst [$block findInst u_wedge1]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
  keepout_open {
    # The PLL keep-out without its placement blockage and M3 obstruction
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        odb::dbBlockage_destroy $blockage
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M3" && [$box xMax] == [$die xMax]} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  wide_channel {
    # The second column moved 2 um east, so its west channel is 13.7 um
    foreach name {u_wedge2 u_wedge3} {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] + 2000}] [$box yMin]
      $inst setPlacementStatus LOCKED
    }
  }
  clock_pin {
    # clk moved to the west edge
    set pin [lindex [[$block findBTerm clk] getBPins] 0]
    foreach box [$pin getBoxes] {
      odb::dbBox_destroy $box
    }
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M4] 0 200000 384 200024
  }
}

write_db [file join $dir 3_place.odb]
