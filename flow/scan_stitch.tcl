set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_position {flops axis} {
  set keyed [lmap flop $flops { list [lindex [center $flop] $axis] $flop }]
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    odb::dbNet_create $block $name
    $bterm connect [$block findNet $name]
  }
  $bterm getNet
}

# The port leaves its old net, and a tie or buffer that drove nothing else
# there goes with it.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old eq "NULL" || $old eq $net || [llength [$old getBTerms]] > 0} return
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    set others [expr {[llength [$old getITerms]] > 1}]
    if {[$iterm isOutputSignal] && !$others && [regexp {^(TIELO|TIEHI|BUFx)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "[$flop getName]_scan"]
    $iterm connect $net
  }
  $iterm getNet
}

proc link_chain {block chain in_net} {
  set net $in_net
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $flop]
  }
  return $net
}

proc remove_unread_ties {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIELO|TIEHI|BUFx)} [[$inst getMaster] getName]]} continue
      set read 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set read 1 }
      }
      if {!$read} {
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# A chain never ends on the first stage of a synchronizer, whose output may carry
# nothing but the second stage.
proc keep_synchronizer_inside {chain} {
  global synchronizer_first_stages
  set last [lindex $chain end]
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [$last getName]] && [llength $chain] > 1} {
      set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
      break
    }
  }
  return $chain
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lsu_slice"} {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    dict set slices $index $inst
  }
}
set band [ord::microns_to_dbu 5.0]

if {[dict size $slices] == 0} {
  # slice chains
  set ordered [by_position $flops 0]
  set count [llength $ordered]
  for {set k 0} {$k < $slice_scan_chains} {incr k} {
    set first [expr {$k * $count / $slice_scan_chains}]
    set last [expr {($k + 1) * $count / $slice_scan_chains - 1}]
    set chain [keep_synchronizer_inside [serpentine [lrange $ordered $first $last] $band]]
    set tail [link_chain $block $chain [port_net $block "scan_in\[$k\]"]]
    drive_port $block "scan_out\[$k\]" $tail
    puts "scan_stitch: chain $k has [llength $chain] flops"
  }
} else {
  # top chains, each through its own segment and then the four chains of its slice
  set columns [by_position $flops 0]
  set count [llength $columns]
  set per_row [expr {$top_scan_chains / 2}]
  for {set column 0} {$column < $per_row} {incr column} {
    set members [lrange $columns [expr {$column * $count / $per_row}] [expr {($column + 1) * $count / $per_row - 1}]]
    set by_height [by_position $members 1]
    set half [expr {[llength $by_height] / 2}]
    dict set segments [expr {$column + $per_row}] [lrange $by_height 0 [expr {$half - 1}]]
    dict set segments $column [lrange $by_height $half end]
  }
  for {set k 0} {$k < $top_scan_chains} {incr k} {
    set slice [dict get $slices $k]
    set chain [serpentine [dict get $segments $k] $band]
    set net [link_chain $block $chain [port_net $block "scan_in\[$k\]"]]
    for {set j 0} {$j < $slice_scan_chains} {incr j} {
      set iterm [$slice findITerm "scan_in\[$j\]"]
      $iterm disconnect
      $iterm connect $net
      set iterm [$slice findITerm "scan_out\[$j\]"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$slice getName]_scan_out_$j"]
        $iterm connect $net
      }
    }
    drive_port $block "scan_out\[$k\]" $net
    puts "scan_stitch: chain $k has [llength $chain] top flops and slice [$slice getName]"
  }
}

remove_unread_ties $block
