source flow/settings.tcl
set level top
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set out $::env(ECO_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# corners
# The slices are timed by revision B's views, SS for setup and FF for hold.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_dont_use $dont_use_cells

# Revision A1's final top is the start, and its netlist, places, clock tree,
# wires and fill are kept. Revision B changes nothing in the top's RTL and
# keeps the slice's outline and pins, so only the slices' timing is new. The
# abstract in the database is revision A1's, which has the same pins. This is
# the first of revision B's ECO rounds: the routed repair of the routing
# stage, on both corners, mends the bulk of what the new views cost, mostly
# hold at the response columns' registers that capture the slices'
# rsp_data; the rounds of flow/eco_routed.tcl then mend what remains on
# OpenROAD's extraction (Veldt-LSU floorplan, section Routed ECO).
read_db $::env(START_DB)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# As in the top's routing stage, scan_en is released so that the scan links
# are timed for hold too.
unset_case_analysis [get_ports scan_en]

# timing with the new views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/${out}_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/${out}_start.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco_top: with revision B's slices, worst setup %.1f, worst hold %.1f" $setup $hold]

# repair round
# Only a miss at either corner opens the database. The fill comes out, the
# routed repair adds and resizes cells and routes the nets it touched, and the
# rows are filled again.
if {$setup < 0 || $hold < 0} {
  remove_fillers
  set routed_setup_margin $top_routed_setup_margin
  set routed_hold_margin $top_routed_hold_margin
  source $::env(HOOKS)/routed_repair.tcl
  filler_placement $fill_cells
  global_connect
  check_placement
  puts "eco_top: repair round run"
} else {
  puts "eco_top: no repair needed, revision A1's layout kept whole"
}
source flow/vt_mix.tcl

write_db $results/$out.odb
write_def $results/$out.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $results/$out.v
