source flow/settings.tcl
set level $::env(LEVEL)
# the bad-input run judges a layout against the reverse order
if {[info exists ::env(SCAN_CLOCK_ORDER)]} { set scan_clock_order $::env(SCAN_CLOCK_ORDER) }

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc report {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc highest_layer {range} {
  layer_level [lindex [split $range -] end]
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  return $boxes
}

proc signal_bterms {block} {
  lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }
}

# Pins of a frozen table must keep its layer and centre. place_pin gives a shape
# an even number of database units, so a centre may move by half a unit.
proc moved_pins {block entries} {
  set moved {}
  foreach entry $entries {
    lassign $entry name layer x y width height
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend moved "$name missing"; continue }
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] != 1} { lappend moved "$name has [llength $boxes] shapes"; continue }
    set box [lindex $boxes 0]
    set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    if {[[$box getTechLayer] getName] ne $layer || abs($centre_x - $x) > 0.001 || abs($centre_y - $y) > 0.001} {
      lappend moved $name
    }
  }
  return $moved
}

proc insts_of {block pattern} {
  lmap inst [$block getInsts] { expr {[string match $pattern [[$inst getMaster] getName]] ? $inst : [continue]} }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# scan chains
# A chain link may pass repair buffers and inverters, so each link is followed
# through them to the scan input, slice or port behind it.
proc scan_load {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} { lappend found $iterm }
      if {[$master isBlock] && [string match scan_in* $pin]} { lappend found $iterm }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# The clock port behind a flop, found back through the tree's buffers,
# inverters and clock gates. Nets already traced are kept.
proc clock_port {inst} {
  global clock_ports
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set port ""
  while {$net ne "NULL" && [llength $path] < 100} {
    if {[info exists clock_ports($net)]} { set port $clock_ports($net); break }
    lappend path $net
    if {[llength [$net getBTerms]]} { set port [[lindex [$net getBTerms] 0] getName]; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    set net $next
  }
  foreach traced $path { set clock_ports($traced) $port }
  return $port
}

proc trace_chains {block count slice_chains} {
  global synchronizer_first_stages scan_clock_order order_faults
  set order_faults {}
  set complete 0
  set visited {}
  set faults {}
  for {set k 0} {$k < $count} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend faults "scan_in\[$k\] is missing"; continue }
    set net [$bterm getNet]
    set last ""
    set slices {}
    set ended 0
    set domain 0
    for {set step 0} {$step < 1000000} {incr step} {
      set loads [scan_load $net]
      if {[llength $loads] != 1} { lappend faults "chain $k forks or stops at net [$net getName]"; break }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$k\]"} { set ended 1 } else { lappend faults "chain $k ends at [$load getName]" }
        break
      }
      set inst [$load getInst]
      # A chain may pass from one clock to a later one in scan_clock_order, never
      # back, since the earlier clock's tree is the longer one in shift.
      set port [expr {[[$inst getMaster] isBlock] ? [lindex $scan_clock_order 0] : [clock_port $inst]}]
      set order [lsearch -exact $scan_clock_order $port]
      if {$order < 0} { lappend order_faults "chain $k reaches [$inst getName], whose clock comes from no port of scan_clock_order" }
      if {$order >= 0 && $order < $domain} { lappend order_faults "chain $k passes back from [lindex $scan_clock_order $domain] to $port at [$inst getName]" }
      if {$order > $domain} { set domain $order }
      if {[[$inst getMaster] isBlock]} {
        regexp {\[([0-9]+)\]} [[$load getMTerm] getName] -> index
        lappend slices "[$inst getName]:$index"
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      } else {
        dict set visited [$inst getName] 1
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
      if {$net eq "NULL"} { lappend faults "chain $k stops at [$inst getName]"; break }
    }
    if {!$ended} continue
    if {$slices eq "" || $slice_chains == 0} {
      foreach pattern $synchronizer_first_stages {
        if {$last ne "" && [string match $pattern $last]} { lappend faults "chain $k ends on synchronizer stage $last" }
      }
    }
    if {$slice_chains > 0} {
      set expected {}
      set slice_name ""
      set slice_index -1
      foreach entry $slices { lappend expected [lindex [split $entry :] 1]; set slice_name [lindex [split $entry :] 0] }
      regexp {([0-9]+)[^0-9]*$} $slice_name -> slice_index
      set want {}
      for {set j 0} {$j < $slice_chains} {incr j} { lappend want $j }
      if {$expected ne $want || $slice_index != $k} {
        lappend faults "chain $k passes [join $slices {, }] in place of the $slice_chains chains of slice $k in order"
        continue
      }
    }
    incr complete
  }
  list $complete [dict size $visited] $faults
}

# The chains are stitched again by clock leaf after the tree, so their clock
# order is judged on the routed database alone.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
proc report_clock_order {} {
  global routed order_faults scan_clock_order
  if {!$routed} {
    puts "SKIP scan_clock_order: judged on the routed database, since the chains are stitched again by clock leaf after the tree"
    return
  }
  report scan_clock_order [expr {![llength $order_faults]}] \
    "chains pass [join $scan_clock_order { to }] and never back[expr {[llength $order_faults] ? ", but [join [lrange $order_faults 0 3] {; }]" : ""}]"
}

if {$level eq "slice"} {
  # utilization
  # Placement adds repair buffers, so the cells before repair are counted in the
  # database of the stage before placement, which holds the same outline.
  set cell_area 0.0
  set macro_area 0.0
  set before [odb::dbDatabase_create]
  odb::read_lef $before $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs] {
    odb::read_lef $before $lef
  }
  set unplaced [[odb::read_def [$before getTech] $::env(UNPLACED_DEF_FILE)] getBlock]
  foreach inst [$unplaced getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  # Revision B's utilization is what its change makes it in the frozen outline,
  # and is reported, not held to revision A's figure (design review RB-5).
  if {[info exists ::env(UTILIZATION)] && $::env(UTILIZATION) eq "report"} {
    puts [format "REPORT utilization: %.1f%%, reported only (cells %.0f um2 over %.0f um2 of core less memories)" \
      [expr {100 * $utilization}] $cell_area [expr {$core_area - $macro_area}]]
  } else {
    report utilization [expr {abs($utilization - $slice_utilization) <= 0.01}] \
      [format "%.1f%% against %.0f%% (cells %.0f um2 over %.0f um2 of core less memories)" \
        [expr {100 * $utilization}] [expr {100 * $slice_utilization}] $cell_area [expr {$core_area - $macro_area}]]
  }

  # pin side and layers
  set stray {}
  foreach bterm [signal_bterms $block] {
    foreach box [pin_boxes $bterm] {
      if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ni $pin_layers} { lappend stray [$bterm getName] }
    }
  }
  report pin_side [expr {[llength $stray] == 0}] \
    "[llength $stray] signal pins off the spine edge or off [join $pin_layers { and }][expr {[llength $stray] ? ", such as [lrange $stray 0 4]" : ""}]"

  # pin order
  set previous -1e9
  set order_ok 1
  set detail {}
  foreach {interface patterns} $slice_pin_order {
    set xs {}
    foreach bterm [signal_bterms $block] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          foreach box [pin_boxes $bterm] { lappend xs [um [$box xMin]] }
        }
      }
    }
    if {![llength $xs]} { set order_ok 0; lappend detail "$interface has no pins"; continue }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low < $previous} { set order_ok 0; lappend detail "$interface starts at $low um, before the end of the interface ahead of it" }
    set previous $high
  }
  report pin_order $order_ok [expr {$order_ok ? "interfaces follow the spine's order" : [join $detail {; }]}]

  # frozen pins
  source flow/slice_pins.tcl
  set moved [moved_pins $block $slice_frozen_pins]
  set frozen_names [lmap entry $slice_frozen_pins { lindex $entry 0 }]
  foreach bterm [signal_bterms $block] {
    if {[$bterm getName] ni $frozen_names} { lappend moved "[$bterm getName] not in the table" }
  }
  report frozen_pins [expr {[llength $moved] == 0}] \
    "[llength $moved] of [llength $slice_frozen_pins] pins off their frozen place[expr {[llength $moved] ? ", such as [lrange $moved 0 4]" : ""}]"

  # memories
  set macros_ok 1
  set detail {}
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of $block $bank_master]]
  set arrays [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of $block $meta_master]]
  if {[llength $banks] != 2 || [llength $arrays] != 2} {
    set macros_ok 0
    lappend detail "[llength $banks] banks and [llength $arrays] arrays in place of two each"
  } else {
    foreach memory [list [lindex $banks 0] [lindex $arrays 0]] {
      set box [$memory getBBox]
      if {[$memory getOrient] ne "MY" || [$box xMin] != [$core xMin]} { set macros_ok 0; lappend detail "[$memory getName] is [$memory getOrient] at x [um [$box xMin]], not MY on the west edge" }
    }
    foreach memory [list [lindex $banks 1] [lindex $arrays 1]] {
      set box [$memory getBBox]
      if {[$memory getOrient] ne "R0" || [$box xMax] != [$core xMax]} { set macros_ok 0; lappend detail "[$memory getName] is [$memory getOrient] ending at x [um [$box xMax]], not R0 on the east edge" }
    }
    foreach bank $banks array $arrays {
      if {[[$bank getBBox] yMin] != [$die yMin]} { set macros_ok 0; lappend detail "[$bank getName] is off the spine edge" }
      if {[[$array getBBox] yMin] < [[$bank getBBox] yMax]} { set macros_ok 0; lappend detail "[$array getName] is not above [$bank getName]" }
    }
  }
  report memories $macros_ok [expr {$macros_ok ? "banks MY west and R0 east on the spine edge, arrays above them" : [join $detail {; }]}]

  # scan
  lassign [trace_chains $block $slice_scan_chains 0] complete flops faults
  set total [llength [insts_of $block SDFH*]]
  report scan_chains [expr {$complete == $slice_scan_chains && $flops == $total && ![llength $faults]}] \
    "$complete of $slice_scan_chains chains complete, $flops of $total scan flops on them[expr {[llength $faults] ? ", [join [lrange $faults 0 3] {; }]" : ""}]"
  report_clock_order

  # layers
  set top [expr {[layer_level M6]}]
  set high_pins [lmap bterm [$block getBTerms] { expr {[[[lindex [pin_boxes $bterm] 0] getTechLayer] getRoutingLevel] > $top ? [$bterm getName] : [continue]} }]
  report routing_layers [expr {[highest_layer $slice_signal_layers] <= $top && [highest_layer $slice_clock_layers] <= $top && ![llength $high_pins]}] \
    "signals $slice_signal_layers, clocks $slice_clock_layers, [llength $high_pins] pins above M6"
} else {
  # slices and channels
  set slices [insts_of $block lsu_slice]
  set rows_ok 1
  set detail {}
  foreach slice $slices {
    regexp {([0-9]+)[^0-9]*$} [$slice getName] -> index
    set box [$slice getBBox]
    if {$index < 4 && ([$slice getOrient] ne "R0" || [$box yMax] != [$die yMax])} { set rows_ok 0; lappend detail "slice $index is not R0 in the north row" }
    if {$index >= 4 && ([$slice getOrient] ne "MX" || [$box yMin] != [$die yMin])} { set rows_ok 0; lappend detail "slice $index is not MX in the south row" }
    dict lappend by_row [expr {$index < 4}] $slice
  }
  report slice_rows [expr {$rows_ok && [llength $slices] == 8}] \
    [expr {$rows_ok ? "[llength $slices] slices, 0 to 3 R0 north and 4 to 7 MX south" : [join $detail {; }]}]
  set widest 0.0
  set narrowest 1e9
  dict for {row members} $by_row {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [um [expr {[[[lindex $sorted $i] getBBox] xMin] - [[[lindex $sorted [expr {$i - 1}]] getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
    }
  }
  report channels [expr {$widest <= 12.0 && $narrowest > 0}] [format "channels %.3f to %.3f um, at most 12" $narrowest $widest]

  # keep-out
  set die_centre [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
  set spine_centre [expr {[um [$die yMax]] / 2}]
  set want_x [expr {$die_centre + $keepout_offset}]
  set found ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set width [um [$box getDX]]
    set height [um [$box getDY]]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {abs($width - 20.0) < 0.01 && abs($height - 20.0) < 0.01 && abs($x - $want_x) < 0.1 && abs($y - $spine_centre) < 0.1} { set found $box }
  }
  set keepout_ok [expr {$found ne ""}]
  set detail [list [expr {$keepout_ok ? "20 x 20 um placement blockage at [format %.3f $want_x] [format %.3f $spine_centre]" : "no 20 x 20 um placement blockage centred at [format %.3f $want_x] [format %.3f $spine_centre]"}]]
  if {$keepout_ok} {
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$found xMin] && [$box xMax] >= [$found xMax] && [$box yMin] <= [$found yMin] && [$box yMax] >= [$found yMax]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4} {
      if {$layer ni $covered} { set keepout_ok 0; lappend detail "no $layer routing blockage over it" }
    }
    # Cells are not yet legal after global placement, so a cell counts as inside
    # when its centre is.
    set intruders 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > [$found xMin] && $x < [$found xMax] && $y > [$found yMin] && $y < [$found yMax]} { incr intruders }
    }
    if {$intruders} { set keepout_ok 0; lappend detail "$intruders cells inside it" }
    set wires 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$box getTechLayer] getName]
          }
          if {$layer in $keepout_layers && [$box xMin] < [$found xMax] && [$found xMin] < [$box xMax] && [$box yMin] < [$found yMax] && [$found yMin] < [$box yMax]} { incr wires }
        }
      }
    }
    if {$wires} { set keepout_ok 0; lappend detail "$wires supply shapes on [join $keepout_layers {, }] inside it" }
  }
  report keepout $keepout_ok [join $detail {; }]
  set keepout_box $found

  # pin sides
  set quarter [expr {[um [$die dx]] / 4}]
  set stray {}
  foreach bterm [signal_bterms $block] {
    set name [$bterm getName]
    foreach box [pin_boxes $bterm] {
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set layer [[$box getTechLayer] getName]
      set north [expr {[$box yMax] == [$die yMax] && $layer eq $top_pin_layer}]
      set south [expr {[$box yMin] == [$die yMin] && $layer eq $top_pin_layer}]
      set spine [expr {$y > $spine_centre - $spine_height / 2 && $y < $spine_centre + $spine_height / 2}]
      if {[regexp {^core([0-3])_} $name -> core]} {
        set ok [expr {$north && $x >= $core * $quarter && $x <= ($core + 1) * $quarter}]
      } elseif {[string match l2_rd_* $name]} {
        set ok [expr {$south && $x < $die_centre}]
      } elseif {[string match l2_wr_* $name]} {
        set ok [expr {$south && $x > $die_centre}]
      } elseif {$name in {clk rst_n}} {
        set ok [expr {$south && abs($x - $die_centre) <= $channel / 2}]
      } elseif {[string match reg_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $spine && $layer in $top_side_pin_layers}]
      } elseif {[string match scan_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && $spine && $layer in $top_side_pin_layers}]
      } else {
        set ok 0
      }
      if {!$ok} { lappend stray $name }
    }
  }
  report pin_sides [expr {![llength $stray]}] "[llength $stray] pins off their edge[expr {[llength $stray] ? ", such as [lrange $stray 0 4]" : ""}]"

  # frozen side pins
  source flow/top_side_pins.tcl
  set moved [moved_pins $block $top_side_pins]
  set side_names [lmap entry $top_side_pins { lindex $entry 0 }]
  foreach bterm [signal_bterms $block] {
    if {[regexp {^(reg|scan)_} [$bterm getName]] && [$bterm getName] ni $side_names} { lappend moved "[$bterm getName] not in the table" }
  }
  report frozen_pins [expr {[llength $moved] == 0}] \
    "[llength $moved] of [llength $top_side_pins] west and east pins off their frozen place[expr {[llength $moved] ? ", such as [lrange $moved 0 4]" : ""}]"

  # scan
  lassign [trace_chains $block $top_scan_chains $slice_scan_chains] complete flops faults
  set total [llength [insts_of $block SDFH*]]
  report scan_chains [expr {$complete == $top_scan_chains && $flops == $total && ![llength $faults]}] \
    "$complete of $top_scan_chains chains complete through their slices, $flops of $total top scan flops on them[expr {[llength $faults] ? ", [join [lrange $faults 0 3] {; }]" : ""}]"
  report_clock_order

  # layers
  set top [layer_level M7]
  set high_pins [lmap bterm [$block getBTerms] { expr {[[[lindex [pin_boxes $bterm] 0] getTechLayer] getRoutingLevel] > $top ? [$bterm getName] : [continue]} }]
  report routing_layers [expr {[highest_layer $top_signal_layers] <= $top && [highest_layer $top_clock_layers] <= $top && ![llength $high_pins]}] \
    "signals $top_signal_layers, clocks $top_clock_layers, [llength $high_pins] pins above M7"
}

# vt mix
set cells 0
set fast 0
set fast_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_SL $name]} {
    incr fast
    if {[regexp {^(SDF|DFF|ICG)} $name]} { incr fast_flops }
  }
}
report vt_mix [expr {$fast <= 0.28 * $cells && $fast_flops == 0}] \
  [format "SLVT %.1f%% of %d cells, at most 28%%, and %d SLVT flops or clock gates" [expr {100.0 * $fast / max($cells, 1)}] $cells $fast_flops]

# routed wires
# A routed database must keep every signal wire within its level's layers, and
# at the top no wire on M1 to M4 may cross the keep-out. A path is decoded point
# by point, and each pair of points on one layer is a segment.
proc segment_crosses {box x0 y0 x1 y1} {
  expr {min($x0, $x1) < [$box xMax] && max($x0, $x1) > [$box xMin] && min($y0, $y1) < [$box yMax] && max($y0, $y1) > [$box yMin]}
}

set routed_nets 0
set high_wires 0
set keepout_wires 0
set top_level [expr {$level eq "slice" ? [layer_level M6] : [layer_level M7]}]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  incr routed_nets
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }
    if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} continue
    set layer [$decoder getLayer]
    set point [lrange [$decoder getPoint] 0 1]
    if {[$layer getRoutingLevel] > $top_level} { incr high_wires }
    if {$level eq "top" && $keepout_box ne "" && [$layer getName] in $keepout_layers && [llength $previous] && [lindex $previous 0] eq $layer
        && [segment_crosses $keepout_box {*}[lindex $previous 1] {*}$point]} {
      incr keepout_wires
    }
    set previous [list $layer $point]
  }
}
if {$routed_nets} {
  report routed_layers [expr {!$high_wires}] "$high_wires wire points above [expr {$level eq "slice" ? "M6" : "M7"}] on $routed_nets routed nets"
  if {$level eq "top"} {
    set overlaps 0
    if {$keepout_box ne ""} {
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$keepout_box xMax] && [$box xMax] > [$keepout_box xMin] && [$box yMin] < [$keepout_box yMax] && [$box yMax] > [$keepout_box yMin]} { incr overlaps }
      }
    }
    report keepout_routed [expr {$keepout_box ne "" && !$keepout_wires && !$overlaps}] \
      "$keepout_wires wire segments on [join $keepout_layers {, }] and $overlaps cells overlap the keep-out"
  }
}

# flow settings
report settings [expr {$channel <= 12.0 && $keepout_size == 20.0 && $keepout_offset == -60.0 && $keepout_layers eq {M1 M2 M3 M4}
  && [highest_layer $slice_signal_layers] <= [layer_level M6] && [highest_layer $top_signal_layers] <= [layer_level M7]}] \
  "channel $channel um, keep-out $keepout_size um at $keepout_offset um on $keepout_layers, slice to [lindex [split $slice_signal_layers -] end], top to [lindex [split $top_signal_layers -] end]"

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
