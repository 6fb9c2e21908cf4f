# revision A1's top: the port mends as a cell ECO on revision A's routed top
# Revision A's final top is the start, and its places, clock tree, wires and
# fill are kept. The mends of the register port and of the four core ports
# are made in cells: an AND on each core port's ready and valid with the
# synchronized core reset, and the register port's request field gate
# enabled by the raised request alone. Only the new and changed nets are
# routed. The rounds of flow/eco_routed.tcl then repair timing on the
# extraction of this database (Veldt-LSU floorplan, Revision A1).
source flow/settings.tcl
set level top
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set out $::env(ECO_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $dont_use_cells
read_db $::env(START_DB)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_global_routing_layer_adjustment $top_signal_layers $top_route_adjustment

set db [ord::get_db]
set block [ord::get_db_block]
global_route -start_incremental
remove_fillers

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "revision A's top has no cell $name" }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "[$inst getName] drives no net"
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { error "net [$net getName] has no cell driver" }
  return [$iterm getInst]
}

# A new cell stands on its neighbour's place; detailed placement moves it to
# the nearest free sites.
proc new_cell {master_name name beside} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  lassign [$beside getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net is never named as a cell, which a Verilog reader refuses.
proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

set and_master AND2x2_ASAP7_75t_L
set reset_master INVx8_ASAP7_75t_L
set repeater_master BUFx12f_ASAP7_75t_L

# synchronized core reset
# The synchronizer's last flop has only an inverted output, weak and loaded
# by the tree of buffers and inverters that resets the top's registers, and
# it stands beside rst_n at the middle of the south edge. The tree's leaves
# arrive some 150 ps too late for a port path, and a strong inverter on the
# flop itself for each port loaded it to a 244 ps slew and drove a wire of
# up to 450 um with a slew of 449 ps. Each core port therefore takes the
# reset through a line of buffers of its own, one beside the flop and one
# every reset_pitch along the way, and an inverter beside the port.
set reset_flop [inst_of {u_core_reset.u_sync.stage2$_DFF_P_}]
set reset_root [[$reset_flop findITerm QN] getNet]
set reset_pitch [ord::microns_to_dbu 120]

proc new_cell_at {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc reset_for {core beside} {
  lassign [$::reset_flop getLocation] x0 y0
  lassign [$beside getLocation] x1 y1
  set stages [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $::reset_pitch)))}]
  set net $::reset_root
  for {set index 0} {$index < $stages} {incr index} {
    set buffer [new_cell_at $::repeater_master eco_reset${core}_$index \
      [expr {$x0 + ($x1 - $x0) * $index / double($stages)}] [expr {$y0 + ($y1 - $y0) * $index / double($stages)}]]
    [$buffer findITerm A] connect $net
    set net [new_net eco_reset${core}_${index}_out]
    [$buffer findITerm Y] connect $net
  }
  set inverter [new_cell $::reset_master eco_reset$core $beside]
  [$inverter findITerm A] connect $net
  set reset_net [new_net eco_reset${core}_out]
  [$inverter findITerm Y] connect $reset_net
  puts [format "eco_ports: core %d takes the reset through %d buffers over %.0f um" $core $stages \
    [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
  return $reset_net
}

# core ports
# The ready that leaves for core i and the valid that arrives from it each
# pass an AND with the synchronized reset. The valid's AND stands after the
# port's own buffer, so that every load of the valid sees the gated one.
for {set core 0} {$core < 4} {incr core} {
  set ready_port [$block findBTerm core${core}_req_ready]
  set ready_buffer [driver_of [$ready_port getNet]]
  set ready_in [[$ready_buffer findITerm A] getNet]
  set reset_net [reset_for $core $ready_buffer]

  set ready_and [new_cell $and_master eco_ready$core $ready_buffer]
  set ready_gated [new_net eco_ready${core}_out]
  [$ready_buffer findITerm A] disconnect
  [$ready_and findITerm A] connect $ready_in
  [$ready_and findITerm B] connect $reset_net
  [$ready_and findITerm Y] connect $ready_gated
  [$ready_buffer findITerm A] connect $ready_gated

  set valid_port [$block findBTerm core${core}_req_valid]
  set valid_loads [[$valid_port getNet] getITerms]
  if {[llength $valid_loads] != 1} { error "core${core}_req_valid drives [llength $valid_loads] cells, not its buffer alone" }
  set valid_buffer [[lindex $valid_loads 0] getInst]
  set valid_net [output_net $valid_buffer]
  set valid_and [new_cell $and_master eco_valid$core $valid_buffer]
  set valid_gated [new_net eco_valid${core}_out]
  foreach iterm [$valid_net getITerms] {
    if {[$iterm getInst] eq $valid_buffer} continue
    $iterm disconnect
    $iterm connect $valid_gated
  }
  [$valid_and findITerm A] connect $valid_net
  [$valid_and findITerm B] connect $reset_net
  [$valid_and findITerm Y] connect $valid_gated
  puts "eco_ports: core $core ready through [$ready_and getName] into [$ready_buffer getName], valid through [$valid_and getName] after [$valid_buffer getName]"
}

# register port
# The request field gate's enable is the raised request and the inverted
# request level alone, where revision A also opened it in reset.
set gate [inst_of u_reg_port.u_request_gate.u_icg]
set enable_net [[$gate findITerm ENA] getNet]
set enable_cell [driver_of $enable_net]
set level_n [[[inst_of {u_reg_port.request_level$_DFF_P_}] findITerm QN] getNet]
set request_port_net [[$block findBTerm reg_req] getNet]
set request_net ""
foreach iterm [$request_port_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set request_net [output_net [$iterm getInst]]
  }
}
if {$request_net eq ""} { error "reg_req has no port buffer" }
set enable_inputs [lsort [lmap iterm [$enable_cell getITerms] {
  expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}
}]]
if {[lsearch -exact $enable_inputs [$level_n getName]] < 0 || [lsearch -exact $enable_inputs [$request_net getName]] < 0} {
  error "the request gate's enable cell [$enable_cell getName] does not take the request level and reg_req"
}
set enable_and [new_cell $and_master eco_request_enable $enable_cell]
set freed {}
foreach iterm [$enable_cell getITerms] {
  if {[$iterm isInputSignal]} {
    lappend freed [$iterm getNet]
    $iterm disconnect
  }
}
[$enable_cell findITerm Y] disconnect
[$enable_and findITerm A] connect $level_n
[$enable_and findITerm B] connect $request_net
[$enable_and findITerm Y] connect $enable_net
puts "eco_ports: request gate enabled by [$enable_and getName] in place of [[$enable_cell getMaster] getName] [$enable_cell getName]"
odb::dbInst_destroy $enable_cell

# cells left without a load
# The old enable's reset term may have fed that cell alone. A net of the old
# enable that now reaches nothing goes with its driver, and then the
# driver's own inputs are looked at in turn.
set removed 0
while {[llength $freed]} {
  set freed [lassign $freed net]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[[$driver getMaster] isBlock] || [string match *DFF* [[$driver getMaster] getName]]} continue
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    $iterm disconnect
    if {[$iterm isInputSignal]} { lappend freed $pin_net }
  }
  puts "eco_ports: [[$driver getMaster] getName] [$driver getName] has no load and goes"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "eco_ports: $removed cells without a load removed"

# legal places and wires
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco_ports: after the cells, on global routing at the slow corner, worst setup %.1f, worst hold %.1f" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
detailed_route -output_drc $reports/${out}_drc.rpt
filler_placement $fill_cells
global_connect
check_placement
source flow/vt_mix.tcl

write_db $results/$out.odb
write_def $results/$out.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $results/$out.v
