# clu_top constraints, scan shift mode (ps, fF)

set ::sdc_mode shift
source [file join [file dirname [info script]] clu_top.sdc]
