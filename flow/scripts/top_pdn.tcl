# clu_top power grid. The top's cells are on VDD_AON and the partitions on
# VDD_CL, with a common VSS. Below M8 each domain has its own grid: M1 and M2
# rails with M5 straps for the top's cells, M7 straps over each partition
# onto its M6 pins. M8 and M9 carry all three nets, interleaved over the
# whole die outside the PLL keep-out, so every VDD_CL bump serves every
# partition.

set block [ord::get_db_block]

# Supply of every partition, found by master
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clu_wedge"} {
    lappend partitions [$inst getName]
  }
}
foreach name $partitions {
  set pattern "^[string map {[ \\[ ] \\] . \\.} $name]\$"
  add_global_connection -net VDD_CL -inst_pattern $pattern -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD_AON -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_CL

# Top cells and the mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 1.2
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 16.2 -offset 2.0 \
  -nets {VDD_AON VDD_CL VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 16.2 -offset 2.0 \
  -nets {VDD_AON VDD_CL VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stack from M5 to M8 is held to four rows of cuts: across a whole
# 1.6 um M8 strap its M6 pad is 1.5 um tall, over the 640 nm that M6 allows,
# and its M7 pad leaves the end cuts of V7 without enclosure
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M7 straps onto their M6 supply pins, joined to the mesh on M8.
# V6 needs the wider cut pitch to keep its spacing.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells clu_wedge \
  -orient {R0 MX} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0 \
  -nets {VDD_CL VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.078 0.078}
