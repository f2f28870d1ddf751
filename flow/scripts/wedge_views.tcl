# Views of the placed partition for the top: Liberty for one corner
# (VIEW_CORNER) and the LEF abstract. Each corner needs a session of its own,
# because with several corners loaded every view gets the slow corner's
# clock-to-output. The SDC is read without port drivers, which
# write_timing_model would otherwise count into every arc.

set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set results $::env(RESULTS_DIR)
set views [file join [file dirname $results] views]
file mkdir $views

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $results/3_place.odb

set ::port_drivers 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The tree is not built yet, so the view has an ideal clock: the top's
# figures that rest on it are estimates.
write_timing_model -scene $corner -library_name clu_wedge_$suffix -cell_name clu_wedge \
  $views/clu_wedge_$suffix.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/clu_wedge.lef
}
