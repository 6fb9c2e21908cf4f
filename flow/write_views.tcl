source flow/settings.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set design $::env(DESIGN_NAME)

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/3_place.odb

# constraints without drivers
# A driving cell on the clock port would count into every arc of the view, so
# the views are written from a copy of the constraints without set_driving_cell.
file mkdir $results/views
set source [open $::env(SDC_FILE)]
set copy [open $results/views/$design.views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
read_sdc $results/views/$design.views.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
