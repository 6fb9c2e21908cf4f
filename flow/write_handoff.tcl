source flow/settings.tcl
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set out $::env(OUT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# netlist with supply pins
# Taps and fillers stay in, because they connect to the supplies.
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $out/$design.supply.v
}

# constraints with resolved budgets
# The port budgets count from a reference register that the constraints pick
# on the routed clock tree, so the SDC is written back from this layout with
# that register named and the sign-off procedures left out.
set clock_tree_built 1
read_spef $results/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $out/$design.$mode.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
