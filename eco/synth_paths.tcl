source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lsu_slice
read_sdc $::env(SDC_FILE)

# register groups of the encoder and packer, by revision
set groups {
  spread u_packer.u_encoder.spread*
  trackers {u_packer.u_encoder.low* u_packer.u_encoder.high*}
  held u_packer.u_encoder.held_*
  capture u_packer.g_capture*
  packed u_packer.g_pack_word*
  header {u_packer.pack_widths* u_packer.pack_base*}
  choice {u_packer.pack_select* u_packer.pack_prefix* u_packer.pack_end* u_packer.pack_raw* u_packer.pack_last_sector* u_packer.pack_code*}
  send u_packer.g_send_sector*
  decoded u_unpacker.g_slot*
}
foreach {name patterns} $groups {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_cells -quiet $pattern]]
  }
  set group($name) $cells
  puts "group $name: [llength $cells] registers"
}

foreach {from to} {spread header spread packed spread choice capture packed held trackers trackers choice header choice header packed choice packed packed packed packed send} {
  if {[llength $group($from)] == 0 || [llength $group($to)] == 0} {
    puts "path $from -> $to: none"
    continue
  }
  set path [find_timing_paths -from $group($from) -to $group($to) -path_delay max]
  if {[llength $path] == 0} {
    puts "path $from -> $to: none"
  } else {
    puts [format "path %s -> %s: slack %.1f ps" $from $to [expr {[get_property $path slack] * 1.0}]]
  }
}
report_checks -path_delay max -to $group(decoded) -digits 1 -format summary
