source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $dont_use_cells
read_db $results/2_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers

# utilization
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "utilization: %.1f%% (cells %.0f um2, core %.0f um2, memories %.0f um2)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]

# global placement
global_placement -timing_driven -density $slice_density
source flow/scan_stitch.tcl
global_placement -incremental -density $slice_density
global_connect

# port buffers and electrical repair
# Every port that switches gets a buffer of its own. Both steps leave a net
# under case analysis as it is, so scan_en is released while its buffer and
# its tree are built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair
repair_timing -setup -setup_margin $slice_setup_margin
source flow/vt_mix.tcl

# legal places
# Repair buffers can land in blockages, so the cells are legalized before the
# database is written.
detailed_placement
check_placement

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells [list $tap_master] $results/3_place.v

# timing at ss
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 20

# stage checks
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "memory $name is not fixed"
  }
  if {![[$block getDieArea] contains [$box getBox]]} {
    error "memory $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "memory $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "memories $name and [$other getName] overlap"
    }
  }
}

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (are|is) ([0-9]+) unconstrained} $text -> verb count]} {
  puts $text
  error "$count unconstrained endpoints"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
