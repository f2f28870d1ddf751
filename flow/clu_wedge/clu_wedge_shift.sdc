# clu_wedge constraints, scan shift mode (ps, fF)

set ::clk_period 10000
set ::shift_mode 1
source [file join [file dirname [info script]] clu_wedge.sdc]
