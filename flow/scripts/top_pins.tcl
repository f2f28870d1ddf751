# clu_top pins: cells, resets and scan inputs on the west edge, clusters,
# APB, power and scan outputs on the east edge, all on M4. clk enters on the
# east edge just below the PLL keep-out, where the PLL output is.

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# One pin per M4 track group, going down from start_y
proc place_pin_column {names x start_y pitch} {
  set y $start_y
  foreach name $names {
    set track_y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M4 -location [list $x $track_y] \
      -pin_size {0.384 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# West: the cell lanes centred on the spine, resets and scan below them
set spine_y [expr {$die_height / 2}]
set cells [concat [bus_bits cell_valid 2] cell_last [bus_bits cell_data 96]]
place_pin_column $cells 0 [expr {$spine_y + 0.96 * [llength $cells] / 2}] 0.96
set west_test [concat rst_n scan_en scan_mode [bus_bits scan_in 37]]
place_pin_column $west_test 0 [expr {$spine_y - 0.96 * [llength $cells] / 2 - 20}] 1.92

# East: clk right below the keep-out, then APB, power and clusters
set east_x $die_width
place_pin_column clk $east_x [expr {$die_height - 62}] 1.92
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
place_pin_column $apb $east_x [expr {$die_height - 70}] 0.96
set power [list pwr_cl_alert pwr_cl_good pwr_cl_iso]
place_pin_column $power $east_x [expr {$die_height - 70 - 0.96 * [llength $apb] - 4}] 1.92
set clusters [concat clu_ready clu_valid clu_last [bus_bits clu_data 64]]
place_pin_column $clusters $east_x [expr {$spine_y + 0.96 * [llength $clusters] / 2}] 0.96
place_pin_column [bus_bits scan_out 37] $east_x \
  [expr {$spine_y - 0.96 * [llength $clusters] / 2 - 20}] 1.92
