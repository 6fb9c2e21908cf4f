source flow/settings.tcl
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(SLICE_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(SLICE_LIB)] {
  read_liberty $lib
}
set_dont_use $dont_use_cells
read_verilog $::env(NETLIST)
link_design veldt_lsu
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# outline
set slice [[ord::get_db] findMaster lsu_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set slice_pitch [expr {$slice_width + $channel}]
set die_width [expr {4 * $slice_width + 3 * $channel}]
set die_height [expr {2 * $slice_height + $spine_height}]
set spine_bottom $slice_height
set spine_top [expr {$slice_height + $spine_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, slice pitch %.3f um" $die_width $die_height $slice_pitch]

# slices
# Slices 0 to 3 form the north row and 4 to 7 the south row, mirrored so that
# every slice has its pin edge on the spine.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lsu_slice"} continue
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
  set column [expr {$index % 4}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location "[expr {$column * $slice_pitch}] $spine_top" -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location "[expr {$column * $slice_pitch}] 0" -orientation MX -exact
  }
}

# rows in the spine only
# The channels between slices are left without rows, so that no short row
# there is left without a tap. Rows that cross the keep-out are cut at its
# edges.
set keepout_x [expr {$die_width / 2 + $keepout_offset - $keepout_size / 2}]
set keepout_y [expr {$spine_bottom + $spine_height / 2 - $keepout_size / 2}]
set keepout_left [ord::microns_to_dbu $keepout_x]
set keepout_right [ord::microns_to_dbu [expr {$keepout_x + $keepout_size}]]
set keepout_low [ord::microns_to_dbu $keepout_y]
set keepout_high [ord::microns_to_dbu [expr {$keepout_y + $keepout_size}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside_spine [expr {[$box yMin] >= [ord::microns_to_dbu $spine_bottom] && [$box yMax] <= [ord::microns_to_dbu $spine_top]}]
  if {!$inside_spine} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] <= $keepout_low || [$box yMin] >= $keepout_high} continue
  set name [$row getName]
  set row_site [$row getSite]
  set site_width [$row_site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  set left_sites [expr {($keepout_left - [$box xMin]) / $site_width}]
  set right_start [expr {(($keepout_right + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site [$box xMin] $y $orient HORIZONTAL $left_sites $site_width
  odb::dbRow_create $block ${name}_east $row_site $right_start $y $orient HORIZONTAL $right_sites $site_width
}

# keep-out
# The monitor's 20 x 20 um square takes no cells and no wires on M1 to M4.
odb::dbBlockage_create $block $keepout_left $keepout_low $keepout_right $keepout_high
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keepout_left $keepout_low $keepout_right $keepout_high
}

# pins
# North and south pins stand over the slices on M7, where the pin placer sees
# no free slots, so they are spaced out here on M7 tracks between the straps.
# Each core's ports take a quarter of the north edge in core order. The L2
# channels sit on the south edge either side of the clock and reset in the
# centre channel.
proc place_edge_pins {names edge start end} {
  global die_height m7_strap_offset m7_strap_pitch m7_strap_width m7_strap_spacing top_pin_layer pin_strap_clearance placed_ports
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $top_pin_layer]]
  lassign [$tracks getGridPatternX 0] track_origin track_count track_step
  set track_pitch [ord::dbu_to_microns $track_step]
  set track_offset [ord::dbu_to_microns $track_origin]
  set strap_span [expr {2 * $m7_strap_width + $m7_strap_spacing + 2 * $pin_strap_clearance}]
  set slots {}
  for {set x [expr {ceil(($start - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]} {$x < $end} {set x [expr {$x + $track_pitch}]} {
    set into_pitch [expr {fmod($x - $m7_strap_offset + $m7_strap_width / 2 + $pin_strap_clearance, $m7_strap_pitch)}]
    if {$into_pitch >= 0 && $into_pitch < $strap_span} continue
    lappend slots $x
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  if {$step < 2} { error "[llength $names] pins do not fit on the $edge edge from $start to $end um" }
  set y [expr {$edge eq "top" ? $die_height : 0}]
  set index 0
  foreach name $names {
    set x [lindex $slots [expr {int($index * $step + $step / 2)}]]
    place_pin -pin_name $name -layer $top_pin_layer -location "$x $y" -force_to_die_boundary
    lappend placed_ports $name
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

set placed_ports {}
set quarter [expr {$die_width / 4}]
for {set core 0} {$core < 4} {incr core} {
  set names [port_names [lmap signal {req_valid req_ready req_op* req_addr* req_mask* req_data* req_tag* rsp_valid rsp_ready rsp_tag* rsp_data*} { string cat core${core}_ $signal }]]
  place_edge_pins $names top [expr {$core * $quarter + 1}] [expr {($core + 1) * $quarter - 1}]
}
set centre [expr {$die_width / 2}]
place_edge_pins {clk rst_n} bottom [expr {$centre - $channel / 2}] [expr {$centre + $channel / 2}]
place_edge_pins [port_names {l2_rd_req_valid l2_rd_req_credit l2_rd_req_addr* l2_rd_req_id* l2_rd_rsp_valid l2_rd_rsp_id* l2_rd_rsp_data*}] \
  bottom [expr {$centre - $channel / 2 - $l2_pin_stretch}] [expr {$centre - $channel / 2}]
place_edge_pins [port_names {l2_wr_valid l2_wr_credit l2_wr_addr* l2_wr_mask* l2_wr_id* l2_wr_data* l2_wr_done_valid l2_wr_done_id*}] \
  bottom [expr {$centre + $channel / 2}] [expr {$centre + $channel / 2 + $l2_pin_stretch}]

# side pins
# The register port stands on the west end of the spine and scan on the east
# end, where the pin placer put them at release 1.0, clear of the M6 straps
# across the spine. They are frozen there, so that a new netlist moves no pin.
# Their shapes are made in the database, because place_pin gives a shape an
# even number of database units: the 69 nm M6 pins would grow by 1 nm, which
# moves the placement of the whole top.
source flow/top_side_pins.tcl
foreach entry $top_side_pins {
  lassign $entry name layer x y width height
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "side pin table names $name, which the design lacks" }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu [expr {$y - $height / 2}]] \
    [ord::microns_to_dbu [expr {$x + $width / 2}]] [ord::microns_to_dbu [expr {$y + $height / 2}]]
  $pin setPlacementStatus FIRM
  lappend placed_ports $name
}

# every port placed once
foreach name $placed_ports {
  dict incr placements $name
}
set misplaced {}
foreach port [get_ports *] {
  set name [get_name $port]
  set count [expr {[dict exists $placements $name] ? [dict get $placements $name] : 0}]
  if {$count != 1} { lappend misplaced "$name $count times" }
}
if {[llength $misplaced] || [dict size $placements] != [llength [get_ports *]]} {
  error "[llength $placed_ports] pins placed for [llength [get_ports *]] ports, [llength $misplaced] ports not placed once, such as [lrange $misplaced 0 4]"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# scan flops
source flow/scan_swap.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
