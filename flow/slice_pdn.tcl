source flow/settings.tcl
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_db $results/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M6 straps are the slice's supply pins, and the top joins them from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# The memories' supply pins are M4 bars, which the M5 straps cross and join.
define_pdn_grid -name memories -macro -cells [list $bank_master $meta_master] \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
