source flow/settings.tcl
set level $::env(LEVEL)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
# The top's routed ECO (flow/eco_routed.tcl) follows this stage and writes the
# top's final database, so the top names this stage's output itself.
set out [expr {[info exists ::env(FINISH_OUT)] ? $::env(FINISH_OUT) : "6_final"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/5_2_route.odb

# fill
filler_placement $fill_cells
global_connect
check_placement
source flow/vt_mix.tcl

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/$out.odb
write_def $results/$out.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $results/$out.v

# extraction
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$out.spef
read_spef $results/$out.spef

# timing at ss
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
