# Copy of the routed top without the M7 straps over one partition, so that
# the top grid no longer reaches its supply pins:
#   CASE_IN=X.odb CASE_OUT=Y.odb CASE_PARTITION=u_wedge3 openroad -no_init -exit this file

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set inst [$block findInst $::env(CASE_PARTITION)]
if {$inst eq "NULL"} {
  error "no instance $::env(CASE_PARTITION)"
}
set area [$inst getBBox]

foreach name {VDD_CL VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
          && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
          && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        lappend straps $box
      }
    }
  }
  if {$straps eq {}} {
    error "no M7 strap of $name over $::env(CASE_PARTITION)"
  }

  # The vias onto the straps go with them
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach strap $straps {
        if {[$strap xMin] <= $x && $x <= [$strap xMax] && [$strap yMin] <= $y && $y <= [$strap yMax]} {
          lappend vias $box
          break
        }
      }
    }
  }
  puts "$name: removing [llength $straps] M7 straps over $::env(CASE_PARTITION) and [llength $vias] vias on them"
  foreach box [concat $straps $vias] {
    odb::dbSBox_destroy $box
  }
}

write_db $::env(CASE_OUT)
