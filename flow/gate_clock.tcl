# clock gates on port paths
# A clock gate is clocked 110 to 175 ps ahead of the mean register arrival,
# from which the port budgets count, so an input that reaches a gate's enable
# has that much less time than one that reaches a register, and the path is
# mostly wire that repair cannot shorten. Each clock gate still short of the
# setup margin after the first repair gets buffers ahead of its clock pin,
# which clock it and its registers later, up to the level's count, which the
# port-register skew bounds. Setup is repaired again around the later
# registers, and the hold repair that follows mends them.
set gate_margin [set $::env(LEVEL)_setup_margin]
set gate_buffers_max [set $::env(LEVEL)_gate_clock_buffers]
set gate_clock_buffer BUFx4_ASAP7_75t_L
set skew_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set before [get_property [get_pins $name/ENA] slack_max]
  for {set k 0} {$k < $gate_buffers_max && [get_property [get_pins $name/ENA] slack_max] < $gate_margin} {incr k} {
    set box [[$inst findITerm CLK] getBBox]
    insert_buffer -buffer_cell $gate_clock_buffer -load_pins [get_pins $name/CLK] \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name gate_clock -net_name gate_clock
    estimate_parasitics -placement
    incr skew_buffers
  }
  if {$k > 0} {
    puts [format "gate_clock: %s %d buffers, enable slack %.1f to %.1f" $name $k $before [get_property [get_pins $name/ENA] slack_max]]
  }
}
puts "gate_clock: $skew_buffers buffers"
if {$skew_buffers > 0} {
  repair_timing -setup -setup_margin $gate_margin
}
