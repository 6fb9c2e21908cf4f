source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# corners
# Setup is repaired at SS and hold at FF, in the same session, each corner
# with the slice's own view.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_dont_use $dont_use_cells
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# clock tree
# The slices' views carry their own tree's delay, which the top's tree meets.
source $::env(HOOKS)/top_tree.tcl

# scan chains by clock leaf
set scan_order clock
source flow/scan_stitch.tcl

# port budgets after the tree
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair
repair_timing -setup -setup_margin $top_setup_margin
source flow/gate_clock.tcl
repair_timing -hold -hold_margin $top_hold_margin
source flow/vt_mix.tcl

# legal places
detailed_placement
check_placement

write_db $results/4_cts.odb
write_def $results/4_cts.def

# timing at ss and ff
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
