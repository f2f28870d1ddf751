# M6 shapes of a new partition database against an old one (M6_PHASE)

# Regular wiring is read from a DEF, because the wire decoder's patches
# (RECT) can't be read from Tcl

# Token lists, the layer first, of the wiring statements in one net's DEF
# text ("+ ROUTED ... NEW ...")
proc def_statements {text} {
  set statements {}
  set current {}
  set routing 0
  foreach token [regexp -all -inline {\(|\)|;|[^\s();]+} $text] {
    if {$token in {ROUTED FIXED COVER NEW}} {
      if {[llength $current]} {
        lappend statements $current
      }
      set current {}
      set routing 1
    } elseif {$token in {+ ;}} {
      if {[llength $current]} {
        lappend statements $current
      }
      set current {}
      set routing 0
    } elseif {$routing} {
      lappend current $token
    }
  }
  if {[llength $current]} {
    lappend statements $current
  }
  return $statements
}

# {layer x1 y1 x2 y2} for every wire and patch, and {VIA name x y} for every
# via, of one net's regular wiring
proc def_wiring_shapes {text tech block} {
  set statements [def_statements $text]
  set shapes {}
  foreach tokens $statements {
    set layer [$tech findLayer [lindex $tokens 0]]
    set width [$layer getWidth]
    set previous {}
    set x ""
    set y ""
    set i 1
    while {$i < [llength $tokens]} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set close [lsearch -start $i $tokens ")"]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        set i [expr {$close + 1}]
        if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
        if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
        set extension [expr {[llength $values] > 2 ? [lindex $values 2] : $width / 2}]
        set point [list $x $y $extension]
        if {[llength $previous]} {
          lassign $previous px py pe
          set half [expr {$width / 2}]
          if {$py == $y} {
            set left [expr {$px < $x ? $px - $pe : $x - $extension}]
            set right [expr {$px < $x ? $x + $extension : $px + $pe}]
            lappend shapes [list [$layer getName] $left [expr {$y - $half}] $right [expr {$y + $half}]]
          } else {
            set bottom [expr {$py < $y ? $py - $pe : $y - $extension}]
            set top [expr {$py < $y ? $y + $extension : $py + $pe}]
            lappend shapes [list [$layer getName] [expr {$x - $half}] $bottom [expr {$x + $half}] $top]
          }
        }
        set previous $point
      } elseif {$token in {TAPER STYLE MASK TAPERRULE}} {
        incr i [expr {$token eq "TAPER" ? 1 : 2}]
      } elseif {$token eq "VIRTUAL"} {
        error "virtual wiring is not handled: $statement"
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
        lappend shapes [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
        incr i 7
      } else {
        set via [find_via $tech $block $token]
        lappend shapes [list VIA [$via getName] $x $y]
        set other [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        set layer $other
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
        incr i
      }
    }
  }
  return $shapes
}

# Metal of a via on one layer, at x y
proc via_boxes {via x y layer_name} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

proc find_via {tech block name} {
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  if {$via eq "NULL"} {
    error "unknown via $name"
  }
  return $via
}

# {net text} for every net of a DEF's NETS section that has wiring
proc def_net_wiring {path} {
  set stream [open $path]
  set inside 0
  set nets {}
  set name ""
  set text ""
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      if {[regexp {^NETS\s} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> next]} {
      if {$name ne "" && [string match "*ROUTED*" $text]} {
        dict set nets $name $text
      }
      set name $next
      set text ""
    }
    set plus [string first "+ ROUTED" $line]
    if {$plus >= 0 || [string length $text]} {
      append text " " [string range $line [expr {max($plus, 0)}] end]
    }
  }
  close $stream
  if {$name ne "" && [string match "*ROUTED*" $text]} {
    dict set nets $name $text
  }
  return $nets
}

# Special wiring straight from the database
proc special_shapes {block layer_name} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend shapes {*}[via_boxes $via {*}[$box getViaXY] $layer_name]
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

if {![info exists ::env(M6_PHASE)]} {
  return
}

if {$::env(M6_PHASE) eq "dump"} {
  read_db $::env(M6_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set def [file rootname $::env(M6_SHAPES)].def
  write_def $def

  set shapes {}
  dict for {name text} [def_net_wiring $def] {
    foreach shape [def_wiring_shapes $text $tech $block] {
      if {[lindex $shape 0] eq "M6"} {
        lappend shapes [lrange $shape 1 end]
      } elseif {[lindex $shape 0] eq "VIA"} {
        lassign $shape - name x y
        lappend shapes {*}[via_boxes [find_via $tech $block $name] $x $y M6]
      }
    }
  }
  set regular [llength $shapes]
  lappend shapes {*}[special_shapes $block M6]
  file delete $def

  set stream [open $::env(M6_SHAPES) w]
  puts $stream [join [lsort -unique $shapes] "\n"]
  close $stream
  puts "M6: $regular signal shapes and [expr {[llength $shapes] - $regular}] supply shapes in $::env(M6_ODB)"
  exit
}

proc read_shapes {path} {
  set stream [open $path]
  set shapes [split [string trim [read $stream]] "\n"]
  close $stream
  if {![llength $shapes]} {
    error "no M6 shapes in $path"
  }
  return $shapes
}

# The top routes M6 between the partition's exact M6 shapes, so a new
# database may drop an M6 shape but never add one outside the old ones
set old [read_shapes $::env(M6_OLD)]
set new [read_shapes $::env(M6_NEW)]
set known {}
foreach shape $old {
  dict set known $shape 1
}

# A shape that is not an old one must lie inside one
set outside {}
foreach shape $new {
  if {[dict exists $known $shape]} continue
  lassign $shape x1 y1 x2 y2
  set covered 0
  foreach other $old {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend outside $shape
  }
}
set dropped 0
set kept {}
foreach shape $new {
  dict set kept $shape 1
}
foreach shape $old {
  if {![dict exists $kept $shape]} {
    incr dropped
  }
}

puts "M6: [llength $old] old shapes, [llength $new] new, $dropped old ones gone"
foreach shape [lrange $outside 0 19] {
  puts "M6: new shape outside the old ones: $shape"
}
if {[llength $outside]} {
  puts "M6 CHECK FAIL: [llength $outside] M6 shapes added or moved"
  exit 1
}
puts "M6 CHECK PASS"
