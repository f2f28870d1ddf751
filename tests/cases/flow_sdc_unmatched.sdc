# clu_wedge constraints with one exception on a port that the partition lacks
source [file join [file dirname [info script]] .. .. flow clu_wedge clu_wedge.sdc]

# Deliberate fault: no port of this name exists
set_false_path -from [get_ports cell_valid_missing]
