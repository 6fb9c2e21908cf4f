# extraction for the routed ECO
# The routed repair judges the top on the place-and-route session's own
# extraction, which read revision B's top 30 ps better on a path of ten
# buffered M5 and M6 nets than OpenROAD's extractor with the kit's rules does
# (design -3.9 ps against +26.2 ps at u_slice3/l2_rd_rsp_data[4]; Veldt-LSU
# floorplan, section Routed ECO). This script writes OpenROAD's extraction of
# a routed DEF, which the ECO (flow/eco_routed.tcl) reads into both corners.
# The cut layers get the kit's via resistances, which the technology LEF
# leaves out.
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
