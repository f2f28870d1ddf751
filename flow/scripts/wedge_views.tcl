# Views of the partition for the top: Liberty for one corner (VIEW_CORNER)
# and the LEF abstract, from the routed database with its extracted SPEF, or
# from the placed one (VIEW_STAGE=place) with estimated wires and an ideal
# clock. Each corner needs a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output. The SDC
# is read without port drivers, which write_timing_model would otherwise
# count into every arc.

set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views [file join [file dirname $::env(RESULTS_DIR)] views]
set results [expr {[info exists ::env(VIEW_RESULTS)] ? $::env(VIEW_RESULTS) : $::env(RESULTS_DIR)}]
file mkdir $views

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

set ::port_drivers 0
if {$stage eq "place"} {
  read_db $results/3_place.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $results/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
}

write_timing_model -scene $corner -library_name clu_wedge_$suffix -cell_name clu_wedge \
  $views/clu_wedge_$suffix.lib

# Abstract: M1 to M5 closed whole, M6 with its real shapes, so that the top
# can run horizontal M6 wires between the partition's straps and its few
# M6 signal wires; over a partition the top otherwise has only M7, which
# runs north-south
proc obstruction_layers {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set layers {}
  set inside 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      dict set layers $layer {}
    } elseif {$inside && [regexp {^\s*RECT} $line]} {
      dict lappend layers $layer $line
    }
  }
  return [list $lines $layers]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/clu_wedge_closed.lef
  write_abstract_lef $views/clu_wedge_exact.lef
  lassign [obstruction_layers $views/clu_wedge_closed.lef] closed_lines closed
  lassign [obstruction_layers $views/clu_wedge_exact.lef] - exact
  if {![dict exists $exact M6] || [llength [dict get $exact M6]] == 0} {
    error "no M6 shapes in the exact abstract"
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![dict exists $closed $layer] || [llength [dict get $closed $layer]] != 1} {
      error "closed abstract lacks a single $layer obstruction"
    }
  }
  set output {}
  set layer ""
  set inside 0
  foreach line $closed_lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$inside && $layer eq "M6" && [regexp {^\s*RECT} $line]} {
      lappend output {*}[dict get $exact M6]
      continue
    }
    lappend output $line
  }
  set stream [open $views/clu_wedge.lef w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  file delete $views/clu_wedge_closed.lef $views/clu_wedge_exact.lef
  utl::info FLW 80 "abstract: [llength [dict get $exact M6]] M6 obstruction shapes"
}
