# clu_top constraints, functional mode with VDD_CL off (ps, fF)

set ::sdc_mode cl_off
source [file join [file dirname [info script]] clu_top.sdc]
