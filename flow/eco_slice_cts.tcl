source flow/slice_cts.tcl

# clock gates on port paths
# A clock gate is clocked 110 to 150 ps ahead of the mean register arrival,
# from which the port budgets count. Revision B's request enable reaches its
# clock gate through one gate more than revision A's, and after the tree the
# request and write gates missed setup by up to 38 ps. Each clock gate short
# of the setup margin gets buffers ahead of its clock pin, at most three,
# which clock it and its registers later. The hold repair that follows mends
# what the later registers cost.
set skew_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set before [get_property [get_pins $name/ENA] slack_max]
  for {set k 0} {$k < 3 && [get_property [get_pins $name/ENA] slack_max] < $slice_setup_margin} {incr k} {
    set box [[$inst findITerm CLK] getBBox]
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $name/CLK] \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name gate_clock -net_name gate_clock
    estimate_parasitics -placement
    incr skew_buffers
  }
  if {$k > 0} {
    puts [format "gate_clock: %s %d buffers, enable slack %.1f to %.1f" $name $k $before [get_property [get_pins $name/ENA] slack_max]]
  }
}

if {$skew_buffers > 0} {
  repair_timing -setup -setup_margin $slice_setup_margin
  repair_timing -hold -hold_margin $slice_hold_margin
  source flow/vt_mix.tcl
  detailed_placement
  check_placement

  write_db $results/4_cts.odb
  write_def $results/4_cts.def

  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
