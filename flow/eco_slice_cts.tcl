source flow/slice_cts.tcl

# clock gates on port paths
# In revision B the request and write enables reach their clock gates through
# two gates more than in revision A, and a clock gate is clocked well
# ahead of the registers (130 to 150 ps), so these gating checks miss setup by up to 40 ps
# after the tree. Each clock gate short of the setup margin gets buffers ahead
# of its clock pin, at most three, which clock it and its registers later.
# The hold repair that follows mends what the later registers cost.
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
