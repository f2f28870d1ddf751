# clu_wedge constraints, scan shift mode (ps, fF)

set ::shift_mode 1
source [file join [file dirname [info script]] clu_wedge.sdc]
