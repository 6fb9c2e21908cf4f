# routed ECO on a finished top
# A round on the routed and filled database, in one corner: the wires are
# read from OpenROAD's extraction (flow/extract.tcl), the misses and the
# endpoints inside the ECO's margin are repaired, and only the nets that
# changed are routed again. A round at the slow corner (ECO_CORNER = slow)
# repairs setup and then hold there, and may also give back clock gate
# buffers (ECO_GATES = 1, revision A's top); a round at the fast corner
# (ECO_CORNER = fast) repairs hold. Each corner has a session of its own,
# since with both loaded the timer counted the port budgets from a register
# chosen for the other corner (31 ps off at core3_rsp_data[95]). Outline,
# pins, slices, power grid, taps, the clock tree apart from the given-back
# buffers, and every other wire are kept. Reasons and figures: Veldt-LSU
# floorplan, section Routed ECO.
source flow/settings.tcl
set level top
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set out $::env(ECO_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
set corner $::env(ECO_CORNER)
foreach lib $::env([expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]) {
  read_liberty $lib
}
set_dont_use $dont_use_cells
read_db $::env(START_DB)

# The wires come before the constraints: the port budgets count from the
# register nearest the mean clock arrival, which is chosen when the
# constraints are read.
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_global_routing_layer_adjustment $top_signal_layers $top_route_adjustment
# As in the routing stage, scan_en is released, so that the scan links are
# timed for hold too.
unset_case_analysis [get_ports scan_en]

proc eco_report {when} {
  puts [format "eco_routed: %s at the %s corner, worst setup %.1f, worst hold %.1f" $when $::corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
eco_report "at the start"
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/${out}_start.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $reports/${out}_start.txt

global_route -start_incremental

# clock gate buffers
# The clock gate step counted each gate's enable slack on placement
# estimates, which read the top's port paths into the gates 30 ps and more
# short of the extracted wires, so gates of the ingress and egress units of
# cores 0 and 3 took two buffers, and their registers, which are port
# registers, lay up to 46.7 ps after the mean clock arrival (limit 45.45 ps,
# run record Tenth pass). Each such gate in the units that hold the port
# registers (eco_gate_units) gives back the buffer beside its clock pin,
# unless its enable would then lack more than eco_gate_deficit, which the
# setup repair that follows wins back (mostly by a stronger driver of the
# enable, whose slew sets the gate's setup time). The net that the buffer
# drove joins the one before it. Gates elsewhere keep their buffers, since
# giving them back only moves the mean arrival earlier.
set removed 0
if {$::env(ECO_GATES) eq "1" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pattern $eco_gate_units {
      if {[string match $pattern [$inst getName]]} { lappend gates [$inst getName]; break }
    }
  }
  foreach name $gates {
    set inst [$block findInst $name]
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match gate_clock* [$driver getName]]} break
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] < 2} continue
    set slack [get_property [get_pins $name/ENA] slack_max]
    set buffer_name [[lindex $chain 0] getName]
    set delay [expr {[get_property [get_pins $buffer_name/Y] arrival_max_rise] - [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
    if {$slack - $delay < -$eco_gate_deficit} {
      puts [format "eco_routed: %s keeps %d gate buffers (%.1f ps), enable slack %.1f" $name [llength $chain] $delay $slack]
      continue
    }
    set buffer [lindex $chain 0]
    set output [[$buffer findITerm Y] getNet]
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    incr removed
    puts [format "eco_routed: %s gives back one of %d gate buffers (%.1f ps), enable slack %.1f" $name [llength $chain] $delay $slack]
  }
  puts "eco_routed: $removed gate buffers given back"
  eco_report "after the gate buffers"
}

# repair
# The fill comes out, and the rows are filled again after the repair. A round
# with nothing to give back or repair writes the database as it came.
set need_setup [expr {$corner eq "slow" && [sta::worst_slack -max] < $eco_setup_margin}]
set need_hold [expr {[sta::worst_slack -min] < $eco_hold_margin}]
if {$removed == 0 && !$need_setup && !$need_hold} {
  puts "eco_routed: nothing to repair, the database is kept whole"
  global_route -end_incremental
} else {
  remove_fillers
  # Cells stay where they stand, apart from new and resized ones. Hold
  # repair pads only the ends that miss the margin: by default it also padded
  # the ends that met hold narrowly, and put in 6,766 buffers for 9 ends at
  # revision B's top, which then missed setup by 79.8 ps.
  if {$need_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  }
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  eco_report "after repair, on the changed nets' estimates"
  detailed_route -output_drc $reports/${out}_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement
}
source flow/vt_mix.tcl

write_db $results/$out.odb
write_def $results/$out.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $results/$out.v
