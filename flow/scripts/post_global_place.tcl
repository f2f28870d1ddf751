# After global placement: scan chains, then supplies for the port buffers
# and repair buffers that placement added
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
