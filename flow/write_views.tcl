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
read_db $results/6_final.odb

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
set clock_tree_built 1
read_sdc $results/views/$design.views.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}

# timing at this corner
# The constraints are read again whole, so that the ports have their drivers.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
