# clu_wedge pins: M5 on the south edge, which faces the spine in the upper row

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Every fourth M5 track (offset 0.012, pitch 0.048)
set pin_pitch 0.192

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_pin_row {names start_x pitch} {
  set x $start_x
  foreach name $names {
    set track_x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $track_x 0] \
      -pin_size {0.024 0.384} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Inputs under the west half, beside the cell buffers and the fill logic
set inputs [concat scan_en [bus_bits scan_in 4] rst_n cell_valid cell_last \
  [bus_bits cell_data 48] [bus_bits cfg_hist_shift 4] \
  [bus_bits cfg_seed_threshold 18] [bus_bits cfg_radius_sq 16]]
place_pin_row $inputs 6.0 $pin_pitch

# Clock and credit pulses at the middle of the edge
set middle [list cell_ready cell_bank_free clk cell_buffer_free]
place_pin_row $middle [expr {$die_width / 2 - 1.5 * 4 * $pin_pitch}] [expr {4 * $pin_pitch}]

# Outputs under the east half, beside the record macros and the readout
set outputs [concat clu_credit clu_valid [bus_bits clu_data 64] [bus_bits scan_out 4]]
place_pin_row $outputs [expr {$die_width - 6.0 - ([llength $outputs] - 1) * $pin_pitch}] $pin_pitch
