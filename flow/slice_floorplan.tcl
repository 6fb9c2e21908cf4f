source flow/settings.tcl
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $dont_use_cells
read_verilog $::env(NETLIST)
link_design lsu_slice
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# The rows stop one row short of the top and bottom edges, so that no rail or
# via stack of the power grid reaches the edge, where the spine's wires meet
# the slice's pins. The memories still stand on the spine edge.
set core_bottom $slice_core_margin
set core_top [expr {$slice_height - $slice_core_margin}]
initialize_floorplan -die_area "0 0 $slice_width $slice_height" -core_area "0 $core_bottom $slice_width $core_top" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# memories
# Banks sit in the two corners of the spine edge with their pins facing the logic,
# and each 128x64 array stands on top of a bank, flush with the same side edge.
# A small gap between them leaves the router room at the bank's top pin, which
# lies within a spacing of the array's edge when the two abut.
set block [ord::get_db_block]
set banks {}
set arrays {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} { lappend banks [$inst getName] }
  if {$master eq $meta_master} { lappend arrays [$inst getName] }
}
set banks [lsort $banks]
set arrays [lsort $arrays]
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster $bank_master] getHeight]]
set array_width [ord::dbu_to_microns [[[ord::get_db] findMaster $meta_master] getWidth]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]

# The banks reach below the lowest row, where the macro placer refuses them, so
# the memories are placed in the database.
proc place_memory {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
place_memory [lindex $banks 0] 0 0 MY
place_memory [lindex $banks 1] [expr {$core_right - $bank_width}] 0 R0
set array_y [expr {$bank_height + $memory_stack_gap}]
place_memory [lindex $arrays 0] 0 $array_y MY
place_memory [lindex $arrays 1] [expr {$core_right - $array_width}] $array_y R0

# pins
# At the RTL freeze the interfaces were laid along the spine edge in the order
# of the top's spine, each on a stretch in proportion to its pin count between
# the banks, and the pin placer chose each pin's place in its stretch. Those
# places are frozen since, so that a change of the slice's netlist moves no
# pin: each pin is placed from the table that was read off that floorplan.
source flow/slice_pins.tcl
set placed_pins 0
foreach entry $slice_frozen_pins {
  lassign $entry name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed_pins
}
set design_pins [llength [get_ports *]]
if {$placed_pins != $design_pins} {
  error "frozen pin table holds $placed_pins pins, the design has $design_pins"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
source flow/scan_swap.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
