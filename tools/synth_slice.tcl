lassign $argv file_list out_dir
source flow/settings.tcl
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# libraries
# The first library sets the time unit, so the memories' views, which are in
# ns, come last.
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
flow_source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells

# registers as written
# Constant, equal and complementary registers stay, so that the sign-off
# check on the RTL pairs every register and equivalence keeps its polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
foreach line [split [read [open $file_list]] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
  lappend sources $line
}
read_rtl -top lsu_slice {*}$sources
link_design lsu_slice

read_sdc -read_dir /opt/signoff constraints/lsu_slice.func.sdc
# The clock gates come from the clock_gate wrapper. They are kept as written,
# also where an enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# netlist
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/synth.v
