# Rows and taps. The endcaps are tap cells too, so every row piece has a tap
# at each end. Pieces narrower than TAP_ROW_MIN_WIDTH are removed.
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)

# cut_rows leaves rows under hard placement blockages (the PLL keep-out at
# the top), so they are trimmed to the blockages' edges here
set block [ord::get_db_block]
set min_width [ord::microns_to_dbu $::env(TAP_ROW_MIN_WIDTH)]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
        [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set left [expr {([$area xMin] - [$box xMin]) / $pitch}]
    if {$left * $pitch >= $min_width} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL \
        $left $pitch
    }
    set start [expr {[$box xMin] + $pitch * int(ceil(double([$area xMax] - [$box xMin]) / $pitch))}]
    set right [expr {([$box xMax] - $start) / $pitch}]
    if {$right * $pitch >= $min_width} {
      odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orient HORIZONTAL \
        $right $pitch
    }
  }
}

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
