source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}

# corners
# Setup is repaired at SS and hold at FF, in the same session.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_dont_use $dont_use_cells
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers
set block [ord::get_db_block]

# memory clock pins
# Left on the clock net, the memories would get a tree of their own and be
# clocked well before their registers. Their clock pins leave the net while the
# tree is built and join the register tree after it.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend memory_clock_pins $pin
  $pin disconnect
}

# clock tree
source $::env(HOOKS)/slice_tree.tcl

# Leaves are the nets of the tree that clock registers, reached from the clock
# port through buffers and an even number of inverters, with no clock gate on
# the way.
set leaves {}
set nets [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName] -> kind]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    } elseif {!$inverted && [regexp {^(SDF|DFF)} [$master getName]] && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
}
set leaves [lsort -unique $leaves]

# Each memory takes a buffer of its own beside its clock pin, on the net that
# drives the nearest leaf buffer, so that it is clocked with the registers and
# its pin's load stays off the leaf.
foreach pin $memory_clock_pins {
  set box [$pin getBBox]
  set best ""
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    set place [$driver getBBox]
    set distance [expr {abs([$place xCenter] - [$box xCenter]) + abs([$place yCenter] - [$box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set branch ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} { set branch [$iterm getNet] }
  }
  $pin connect $branch
  set memory [$pin getInst]
  set memory_box [$memory getBBox]
  set side [expr {[$box xCenter] < [$memory_box xCenter] ? -1 : 1}]
  set x [expr {[ord::dbu_to_microns [$box xCenter]] + $side * $memory_clock_offset}]
  set y [ord::dbu_to_microns [$box yCenter]]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins [$memory getName]/clk] \
    -location [list $x $y] -buffer_name memory_clock -net_name memory_clock
  puts [format "memory_clock: %s from %s, %.1f um from the pin" [$memory getName] [$branch getName] [ord::dbu_to_microns $best_distance]]
}

# scan chains by clock leaf
set scan_order clock
source flow/scan_stitch.tcl

# port budgets after the tree
# The budgets count from the mean clock arrival, which exists once the tree
# does, so the constraints are read again.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair
repair_timing -setup -setup_margin $slice_setup_margin
source flow/gate_clock.tcl
repair_timing -hold -hold_margin $slice_hold_margin
source flow/vt_mix.tcl

# legal places
detailed_placement
check_placement

write_db $results/4_cts.odb
write_def $results/4_cts.def

# timing at ss and ff
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
