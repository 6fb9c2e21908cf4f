source flow/settings.tcl
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $dont_use_cells

# Revision A's power grid stage is the start. Its outline, rows, tracks, pins,
# memories, taps and power grid are kept as they are. Its standard cells are
# still unplaced there, so the new revision's netlist replaces them and is
# placed, stitched, clocked and routed by revision A's own stages after this
# one.
read_db $::env(START_DB)
set block [ord::get_db_block]

proc kept_layout {block} {
  set items {}
  foreach {name area} [list die [$block getDieArea] core [$block getCoreArea]] {
    lappend items "$name [$area xMin] [$area yMin] [$area xMax] [$area yMax]"
  }
  foreach row [$block getRows] {
    lappend items "row [$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount]"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend items "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master} {
      lappend items "cell [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        lappend items "grid [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  lsort $items
}
set kept [kept_layout $block]

# revision A netlist out
# Every standard cell goes, and the memories and ports leave their nets. Taps,
# memories, ports and the supply nets stay.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
  } elseif {[$master getName] ne $tap_master} {
    odb::dbInst_destroy $inst
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} { $bterm disconnect }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { odb::dbNet_destroy $net }
}

# new netlist in
set db [ord::get_db]
set source [open $::env(ECO_NETLIST)]
set cells 0
while {[gets $source line] >= 0} {
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      } elseif {[[$inst getMaster] getName] ne $master_name} {
        error "$name is a [[$inst getMaster] getName] in revision A and a $master_name in the new netlist"
      }
      incr cells
    }
    net {
      lassign $line kind name ports pins
      set net [odb::dbNet_create $block $name]
      foreach port $ports {
        [$block findBTerm $port] connect $net
      }
      foreach pin $pins {
        [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $net
      }
    }
  }
}
close $source
puts "eco_slice: $cells cells of the new netlist, [llength [$block getInsts]] with the taps"

# scan flops
source flow/scan_swap.tcl
global_connect

# kept layout
set now [kept_layout $block]
if {$now ne $kept} {
  set lost [lmap item $kept { expr {[lsearch -sorted -exact $now $item] < 0 ? $item : [continue]} }]
  puts "eco_slice: [llength $lost] kept items changed, first [lrange $lost 0 4]"
  error "the netlist change moved what revision A's layout keeps"
}
puts "eco_slice: [llength $kept] items of revision A's layout kept (outline, rows, pins, memories, taps, grid)"

read_sdc $::env(SDC_FILE)

# port buffers
# The ports are buffered here, and the nets between port and buffer are kept
# as they are. In release 1.1's netlist the request's op reaches the picks'
# write enable, and the timing repair of the later stages rebuilt that logic
# straight onto req_op, with no buffer between the port and the logic. The
# clock, and scan_en under case analysis, are left to the placement stage.
buffer_ports -inputs -outputs
set kept_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} continue
  $net setDoNotTouch 1
  incr kept_ports
}
puts "eco_slice: $kept_ports of [llength [$block getBTerms]] port nets buffered and kept"

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
