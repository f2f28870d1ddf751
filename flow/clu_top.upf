# clu_top power intent (IEEE 1801, UPF 2.1)

upf_version 2.1
set_design_top clu_top
set_scope .

set wedges {0 1 2 3 4 5 6 7}

# Supply ports and nets. Both supplies are 0.7 V on a common VSS, so no
# level shifter is needed in either direction.
create_supply_port VDD_AON
create_supply_port VDD_CL
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_CL
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_CL -ports VDD_CL
connect_supply_net VSS -ports VSS

# Each partition's own grid is VDD, joined to VDD_CL at the top
foreach wedge $wedges {
  connect_supply_net VDD_CL -ports u_wedge$wedge/VDD
  connect_supply_net VSS -ports u_wedge$wedge/VSS
}

create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_CL -function {power VDD_CL} -function {ground VSS}

# Domains
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_CL -elements {u_wedge0 u_wedge1 u_wedge2 u_wedge3 u_wedge4 u_wedge5 u_wedge6 u_wedge7} \
  -supply {primary SS_CL}

# Isolation. Every partition output passes an AND clamp on VDD_AON in the
# top's RTL (clu_clamp in clu_wedge_iso), so the strategies name existing
# cells and nothing is inserted. Each partition has its own pair of enable
# registers, clamp_enable_q and ready_clamp_enable_q, loaded by the power
# controller; the isolation signal is each register ORed with scan_en, the
# net on the clamps' B pins, and a low level clamps. cell_ready has its own
# enable, which opens when the partition reset is released, ahead of the
# other outputs.
foreach wedge $wedges {
  set iso "g_iso\[$wedge\]/u_wedge_iso"

  set_isolation iso_ready_$wedge -domain PD_CL -elements u_wedge$wedge/cell_ready \
    -applies_to outputs -clamp_value 0 -location parent -isolation_supply SS_AON \
    -isolation_signal $iso/ready_clamp_enable -isolation_sense low
  use_interface_cell clamp_ready_$wedge -strategy iso_ready_$wedge -domain PD_CL \
    -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL} -inst $iso/u_clamp_ready/g_bit\[0\]/u_and

  set_isolation iso_outputs_$wedge -domain PD_CL -elements u_wedge$wedge \
    -exclude_elements u_wedge$wedge/cell_ready \
    -applies_to outputs -clamp_value 0 -location parent -isolation_supply SS_AON \
    -isolation_signal $iso/clamp_enable -isolation_sense low
  set clamps {}
  foreach {group width} {control 3 data 64 scan 4} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend clamps $iso/u_clamp_$group/g_bit\[$bit\]/u_and
    }
  }
  use_interface_cell clamp_outputs_$wedge -strategy iso_outputs_$wedge -domain PD_CL \
    -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL} -inst $clamps
}

# Supply states
add_power_state SS_AON \
  -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}
add_power_state SS_CL \
  -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}} -simstate CORRUPT}

# Domain states. The partitions are never retained: a restore starts them
# from reset and the init sweep.
add_power_state PD_TOP -state RUN {-logic_expr {SS_AON == ON}}
add_power_state PD_CL \
  -state RUN {-logic_expr {SS_CL == ON}} \
  -state CUT {-logic_expr {SS_CL == OFF && PD_TOP == RUN}}

# Legal combinations. VDD_AON never goes off while the chip runs, and
# VDD_CL is cut only after pwr_cl_iso has closed the clamps. VDD_CL must be
# on whenever scan_mode is high, which the table cannot state, because
# scan_mode is a logic input.
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_CL -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {ON 0.0}
create_pst clu_states -supplies {VDD_AON VDD_CL VSS}
add_pst_state run -pst clu_states -state {ON ON ON}
add_pst_state cl_off -pst clu_states -state {ON OFF ON}
