source flow/settings.tcl
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(SLICE_LEF)] {
  read_lef $lef
}
read_db $results/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M7 straps cross the whole die, over the slices, and are the block's
# supply pins.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# slices
# Each slice is fed where the M7 straps cross its M6 straps. The vias there keep
# the kit's spacing only at this cut pitch.
define_pdn_grid -name slices -macro -cells lsu_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
