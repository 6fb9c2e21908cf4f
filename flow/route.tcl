source flow/settings.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_dont_use $dont_use_cells
read_db $results/4_cts.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# scan enable
# Repair leaves a net under case analysis alone, and at the top detailed
# routing took the scan enable's tree past the slew limit. There scan_en is
# released for the whole stage, so that its tree is repaired with the routes and
# the scan links get hold repair. It has no input delay, so it starts no path.
if {$level eq "top"} {
  unset_case_analysis [get_ports scan_en]
}

set signal_layers [set ${level}_signal_layers]
set_routing_layers -signal $signal_layers -clock [set ${level}_clock_layers]
set_global_routing_layer_adjustment $signal_layers [set ${level}_route_adjustment]

# global route
# An overflow stops the stage here, with the congestion report left behind.
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin [set ${level}_route_setup_margin]

# At the top, global routes read the clock about 100 ps later than the
# extracted wires do, so hold repair here put in some 9,800 buffers that the
# routed top did not need (Cell growth run record). The top's hold is
# repaired on extracted wires alone.
if {$level ne "top"} {
  repair_timing -hold -hold_margin [set ${level}_hold_margin]
}
detailed_placement
check_placement
global_route -end_incremental
source flow/vt_mix.tcl

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt

# repair on extracted wires
set routed_setup_margin [set ${level}_routed_setup_margin]
set routed_hold_margin [set ${level}_routed_hold_margin]
source $::env(HOOKS)/routed_repair.tcl
source flow/vt_mix.tcl

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
