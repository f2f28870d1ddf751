# clu_top constraints, functional mode (ps, fF)

if {![info exists ::sdc_mode]} {
  set ::sdc_mode func
}
if {![info exists ::clk_period]} {
  set ::clk_period [expr {$::sdc_mode eq "shift" ? 10000 : 941}]
}
if {![info exists ::port_drivers]} {
  set ::port_drivers 1
}
set ::pclk_period 10000

# Clocks
create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name pclk -period $::pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Test mode
if {![info exists ::scan_held]} {
  set ::scan_held 0
}
if {$::sdc_mode eq "shift"} {
  # Shift: scan_mode is static high in test, and scan_en high loads every
  # flop from its scan input and opens the clamps and clock gates.
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional modes: scan_mode is static low. The flow leaves scan_en
  # free, so that it also times and repairs the shift paths at the core
  # clock.
  set_case_analysis 0 [get_ports scan_mode]
  if {$::scan_held} {
    # Sign-off's functional modes hold scan_en low, as in operation.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# VDD_CL off
if {$::sdc_mode eq "cl_off"} {
  # The partitions are unpowered and every clamp is closed, so their outputs
  # are constant low and no path from a partition is real.
  set_case_analysis 0 [get_pins -hierarchical {*u_clamp_*u_and/B}]
}

# Port loads and drivers
set_load 10 [all_outputs]
if {$::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set pclk_ports [at_mean_arrival pclk]

# Cells, west edge
set cell_inputs [get_ports {cell_valid* cell_data* cell_last}]
set_input_delay {*}$clk_ports -max 420 $cell_inputs
set_input_delay {*}$clk_ports -min 0 $cell_inputs

# Clusters, east edge
set_input_delay {*}$clk_ports -max 380 [get_ports clu_ready]
set_input_delay {*}$clk_ports -min 0 [get_ports clu_ready]
set cluster_outputs [get_ports {clu_valid clu_data* clu_last}]
set_output_delay {*}$clk_ports -max 380 $cluster_outputs
set_output_delay {*}$clk_ports -min 0 $cluster_outputs
set_output_delay {*}$clk_ports -max 380 [get_ports pwr_cl_iso]
set_output_delay {*}$clk_ports -min 0 [get_ports pwr_cl_iso]

# APB, east edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_ports -max 5000 $apb_inputs
set_input_delay {*}$pclk_ports -min 0 $apb_inputs
set_output_delay {*}$pclk_ports -max 5000 $apb_outputs
set_output_delay {*}$pclk_ports -min 0 $apb_outputs

# Scan ports. They switch at the shift clock, so in the functional modes
# they get a quarter of the period, enough for the flow to time the chains
# without letting them steer repair. Chain 36 is the pclk chain. scan_en is
# given on clk alone; its paths into pclk flops have a bound of their own.
set scan_budget [expr {0.25 * $::clk_period}]
set clk_scan_inputs [get_ports {scan_en scan_mode}]
set clk_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_ports -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_ports -min 0 $clk_scan_inputs
set_output_delay {*}$clk_ports -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_ports -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_ports -max $scan_budget [get_ports {scan_in[36]}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$pclk_ports -max $scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {scan_out[36]}]

# Asynchronous inputs, each into a two-flop synchronizer of its own clock.
# The bound keeps the pin-to-synchronizer wire within one cycle of that
# clock; hold has no meaning for an asynchronous edge.
set clk_async [get_ports {rst_n pwr_cl_alert pwr_cl_good}]
set_input_delay -clock clk 0 $clk_async
set_max_delay -ignore_clock_latency -from $clk_async $::clk_period
set_false_path -hold -from $clk_async
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $::pclk_period
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk. Every path between the two clocks is one
# of these: the command request and the held settings and command bits from
# pclk to clk, and the answer, the power status and the snapshot registers
# from clk to pclk. Each is bounded to one core clock period from launch to
# capture without clock latency, so that the data settles inside the
# capturing side's first cycle; the settings, command bits and snapshots stay
# still while the handshake that samples them is under way. Hold has no
# meaning between asynchronous clocks. The bounds name the clocks, not the
# registers, because the scan swap recreates every flop after the SDC is read.
set_max_delay -ignore_clock_latency $::clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $::clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Unless sign-off holds it, scan_en stays free in the functional modes, so
# that the flow times and repairs the scan paths. scan_en changes only
# between shift and capture, with the clocks at the 10 ns shift period, so
# its own paths get ten core cycles and keep their hold check on the launch
# edge. The scan data ports are timed in one cycle, as sign-off times them:
# with ten cycles here the flow left a 400 um scan input net unbuffered,
# 413.7 ps short in sign-off (top_final_3).
if {$::sdc_mode ne "shift" && !$::scan_held} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]

  # The clk chains' scan_out ports are sampled only in shift, at 10 ns.
  # Sign-off's functional modes false-path them and its shift mode times
  # them at 10 ns. A partition chain ends in whichever leaf its scan order
  # ends in, up to 216 um from the partition's pin, so one core cycle here
  # would send repair after a path that no mode of operation has.
  set_multicycle_path -setup 10 -to $clk_scan_outputs
  set_multicycle_path -hold 9 -to $clk_scan_outputs

  # scan_en is timed on clk, so its paths into the pclk registers would
  # otherwise take the one-core-cycle crossing bound above, counted from
  # the port registers' mean clock arrival once the tree is built. It
  # changes only at the shift clock, so it gets one pclk period instead.
  set_max_delay -ignore_clock_latency $::pclk_period -from [get_ports scan_en] -to [get_clocks pclk]
}

# With scan_en held low, scan_out carries only the last chain flop's
# functional value or a clamped partition chain, which nothing samples
# outside shift mode, where it is timed at 10 ns.
if {$::sdc_mode ne "shift" && $::scan_held} {
  set_false_path -to [get_ports {scan_out[*]}]
}
