source flow/settings.tcl
set base $::env(BASE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $base/6_final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $base/6_final.spef

set spread [get_cells {u_packer.u_encoder.spread*}]
set capture [get_cells {u_packer.g_capture*}]
set packed [get_cells {u_packer.g_pack_word*}]
set header [get_cells {u_packer.pack_*}]
if {[llength $spread] == 0 || [llength $capture] == 0 || [llength $packed] == 0 || [llength $header] == 0} {
  puts "encoder_paths: a register group matches nothing"
  exit 1
}

# widths into the packed register and into the pack header
report_checks -path_delay max -from $spread -to $packed -digits 1 -fields {fanout cap slew}
report_checks -path_delay max -from $spread -to $header -digits 1 -format summary

# capture register into the packed register
report_checks -path_delay max -from $capture -to $packed -digits 1 -format summary

# bank read data into the encoder
report_checks -path_delay max -to $spread -digits 1 -fields {fanout cap slew}
