# clu_top power intent (UPF 2.1): always-on top, switchable partitions

upf_version 2.1
set_design_top clu_top
set_scope .

# Supplies
create_supply_port VDD_AON
create_supply_port VDD_CL
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_CL
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_CL -ports VDD_CL
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_CL -function {power VDD_CL} -function {ground VSS}

# Domains
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_CL -elements {u_wedge0 u_wedge1 u_wedge2 u_wedge3 u_wedge4 u_wedge5 u_wedge6 u_wedge7} \
  -supply {primary SS_CL}

# Isolation. The clamps are AND gates on VDD_AON in the RTL (clu_clamp in
# clu_wedge_iso), one on every partition output, so no cell is inserted: the
# strategy names them. cell_ready has its own enable, which opens when the
# partition reset is released; every other output opens at the run state.
set_isolation iso_ready -domain PD_CL -applies_to outputs \
  -elements {u_wedge0/cell_ready u_wedge1/cell_ready u_wedge2/cell_ready u_wedge3/cell_ready
             u_wedge4/cell_ready u_wedge5/cell_ready u_wedge6/cell_ready u_wedge7/cell_ready} \
  -isolation_supply SS_AON -clamp_value 0 -location parent \
  -isolation_signal u_power_ctrl/ready_clamp_enable -isolation_sense low
set_isolation iso_outputs -domain PD_CL -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 -location parent \
  -isolation_signal u_power_ctrl/clamp_enable -isolation_sense low
use_interface_cell clamp_ready -strategy iso_ready -domain PD_CL \
  -lib_cells AND2x2_ASAP7_75t_R \
  -inst {g_iso[*].u_wedge_iso/u_clamp_ready/g_bit[*].u_and}
use_interface_cell clamp_outputs -strategy iso_outputs -domain PD_CL \
  -lib_cells AND2x2_ASAP7_75t_R \
  -inst {g_iso[*].u_wedge_iso/u_clamp_control/g_bit[*].u_and
         g_iso[*].u_wedge_iso/u_clamp_data/g_bit[*].u_and
         g_iso[*].u_wedge_iso/u_clamp_scan/g_bit[*].u_and}

# Power states: VDD_CL is cut only while the clamps are closed, and is on
# whenever scan_mode is high
add_power_state SS_AON -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state SS_CL -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state SS_CL -state OFF {-supply_expr {power == OFF && ground == FULL_ON}}
add_power_state PD_TOP -state RUN {-logic_expr {SS_AON == ON}}
add_power_state PD_CL -state RUN {-logic_expr {SS_CL == ON}}
add_power_state PD_CL -state CUT {-logic_expr {SS_CL == OFF}}
