source flow/settings.tcl
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lsu_slice
read_sdc $::env(SDC_FILE)

# A session holds one design, and the ECO stage holds revision A's database,
# so the synthesized netlist is handed to it as a list of cells and nets.
set block [ord::get_db_block]
set out [open $results/eco_netlist.txt w]
foreach inst [$block getInsts] {
  puts $out [list cell [$inst getName] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  puts $out [list net [$net getName] $ports $pins]
}
close $out
puts "eco_netlist: [llength [$block getInsts]] cells and [llength [$block getNets]] nets of [file tail $::env(NETLIST)]"
