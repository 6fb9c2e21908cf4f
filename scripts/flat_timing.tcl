source flow/settings.tcl
set design $::env(DESIGN_NAME)
set block $::env(BLOCK_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)

# libraries of one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# both netlists, linked with the hierarchy kept
# read_spef -path needs the block instances as modules, so the link keeps the
# hierarchy. A block with no module of that name stops the link. Every
# instance after the first gets a copy of the module, named after it.
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $design
set instances {}
foreach module_instance [[ord::get_db_block] getModInsts] {
  set module [[$module_instance getMaster] getName]
  set name [$module_instance getName]
  if {$module eq $block || $module eq "${block}_$name"} {
    lappend instances $name
  }
}
if {![llength $instances]} {
  error "flat_timing: $design holds no instance of $block"
}

# parasitics
# They are read ahead of the constraints, because the port budgets count from
# the mean clock arrival, which needs the wires.
foreach instance $instances {
  read_spef -path $instance $::env(BLOCK_SPEF)
}
read_spef $::env(TOP_SPEF)

# unannotated nets
# Unused adder outputs drive nets without loads, which extraction leaves out.
# Only nets that reach a load count.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net]} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
set unannotated_limit $::env(UNANNOTATED_LIMIT)
if {[llength $unannotated] > $unannotated_limit} {
  error "flat_timing: [llength $unannotated] nets have no parasitics, more than $unannotated_limit, for example [lrange $unannotated 0 4]"
}

# constraints
# Every message of read_sdc is kept, so that a line that matches nothing
# stops the run instead of leaving its paths untimed.
set clock_tree_built 1
sta::with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_messages]
if {$unmatched} {
  error "flat_timing: $unmatched constraints in $::env(SDC_FILE) match nothing"
}
set_propagated_clock [all_clocks]

# The top's constraints do not reach the memories inside the blocks, so the
# block's own derate for their typical-only view is repeated here.
set memory_cells [get_lib_cells [list */$bank_master */$meta_master]]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# slack
proc worst_slack_of {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return "none" }
  return [format %+.1f $worst]
}

set edge_pins [get_pins [lmap instance $instances { string cat $instance /* }]]
set registers [all_registers]
set groups [list "every path" {} "between registers" [list -from $registers -to $registers] \
  "across the edge" [list -through $edge_pins] "from inputs" [list -from [all_inputs]] "to outputs" [list -to [all_outputs]]]
set slack {}
foreach {label filter} $groups {
  dict set slack $label [list [worst_slack_of max {*}$filter] [worst_slack_of min {*}$filter]]
}
lassign [dict get $slack "every path"] setup_slack hold_slack
lassign [dict get $slack "across the edge"] edge_setup_slack edge_hold_slack
set summary [format "flat_timing %s %s: setup %s ps (%s across the edge), %d of %d endpoints miss; hold %s ps (%s across the edge), %d miss" \
  $mode $corner $setup_slack $edge_setup_slack [sta::endpoint_violation_count max] [sta::endpoint_count] \
  $hold_slack $edge_hold_slack [sta::endpoint_violation_count min]]

# report
set report_file $::env(REPORT_FILE)
set report [open $report_file w]
puts $report $summary
puts $report ""
puts $report "top netlist     $::env(TOP_NETLIST)"
puts $report "top parasitics  $::env(TOP_SPEF)"
puts $report "block netlist   $::env(BLOCK_NETLIST)"
puts $report "block spef      $::env(BLOCK_SPEF), read into [join $instances {, }]"
puts $report "constraints     $::env(SDC_FILE)"
puts $report "libraries       [join $::env(LIB_FILES) "\n                "]"
puts $report "unannotated     [llength $unannotated] nets with loads (limit $unannotated_limit)"
puts $report ""
puts $report "worst slack (ps)         setup    hold"
dict for {label values} $slack {
  puts $report [format "%-20s %10s %7s" $label {*}$values]
}
puts $report [format "%-20s %10.1f %7.1f" "total negative" [total_negative_slack -max] [total_negative_slack -min]]
close $report
foreach {title side filter} [list "setup" max {} "hold" min {} \
  "setup across the edge" max [list -through $edge_pins] "hold across the edge" min [list -through $edge_pins]] {
  set report [open $report_file a]
  puts $report "\nworst paths, $title"
  close $report
  report_checks -path_delay $side {*}$filter -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
}

# verdict
# Paths between registers are judged, inside the blocks, across their edges and
# in the top. Port paths are reported only: their budgets count from the mean
# clock arrival of the registers loaded, which here include every block's, so
# they are judged by the top's sign-off, where the blocks are macros.
puts $summary
lassign [dict get $slack "between registers"] register_setup_slack register_hold_slack
puts [format "flat_timing %s %s: judged between registers: setup %s ps, hold %s ps" $mode $corner $register_setup_slack $register_hold_slack]
if {$register_setup_slack eq "none" || $register_hold_slack eq "none"} {
  error "flat_timing: no timed path between registers in $mode at $corner"
}
if {$register_setup_slack < 0 || $register_hold_slack < 0} {
  error "flat_timing: negative slack in $mode at $corner"
}
