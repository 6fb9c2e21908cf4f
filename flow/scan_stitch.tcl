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

# The clock port at the root of a clock net, through the tree's buffers,
# inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} break
    set net $next
  }
  return ""
}

# After the clock tree, flops on one leaf of the tree follow each other, with
# the leaves in a serpentine of their centres, so that a link between
# neighbours sees no skew and needs no hold buffer. The clock domains follow
# each other in the order of scan_clock_order, so that a chain changes clock
# once, from the later clocked domain to the earlier one, where hold is safe.
proc by_clock_leaf {flops band} {
  global scan_clock_order
  set groups {}
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set domain [lsearch -exact $scan_clock_order [clock_root $net]]
    set xs 0
    set ys 0
    foreach flop $members {
      lassign [center $flop] x y
      incr xs $x
      incr ys $y
    }
    set x [expr {$xs / [llength $members]}]
    set row [expr {$ys / [llength $members] / $band}]
    lappend keyed [list $domain $row [expr {$row % 2 ? -$x : $x}] [serpentine $members [expr {$band / 4}]]]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  concat {*}[lmap entry $ordered { lindex $entry 3 }]
}

proc chain_order {flops band} {
  global scan_order
  if {[info exists scan_order] && $scan_order eq "clock"} {
    return [by_clock_leaf $flops $band]
  }
  serpentine $flops $band
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    odb::dbNet_create $block $name
    $bterm connect [$block findNet $name]
  }
  $bterm getNet
}

# A chain starts behind the input port's own buffer, where it has one.
proc chain_input {block name} {
  set net [port_net $block $name]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
  }
  return $net
}

# An output port keeps its own buffer, which the chain then feeds. Otherwise
# the port leaves its old net, and a tie or buffer that drove nothing else
# there goes with it.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] == 1} {
    set buffer [[lindex [$old getITerms] 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      return
    }
  }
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
    set chain [keep_synchronizer_inside [chain_order [lrange $ordered $first $last] $band]]
    set tail [link_chain $block $chain [chain_input $block "scan_in\[$k\]"]]
    drive_port $block "scan_out\[$k\]" $tail
    puts "scan_stitch: chain $k has [llength $chain] flops"
  }
} else {
  # top chains, each through the four chains of its slice and then its own segment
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
  # The RTL feeds each slice's first chain from its scan input and joins the
  # slice's chains in order, so the slice comes first and the segment, which
  # only the layout adds, follows it.
  for {set k 0} {$k < $top_scan_chains} {incr k} {
    set slice [dict get $slices $k]
    set net [chain_input $block "scan_in\[$k\]"]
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
    set chain [keep_synchronizer_inside [chain_order [dict get $segments $k] $band]]
    set net [link_chain $block $chain $net]
    drive_port $block "scan_out\[$k\]" $net
    puts "scan_stitch: chain $k has [llength $chain] top flops and slice [$slice getName]"
  }
}

remove_unread_ties $block

# A net that kept a port's name after the port moved to another net is renamed,
# or the netlist would read it as the port.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_chain"
  }
}

# A chain stitched again leaves behind links that no scan input reads.
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    odb::dbNet_destroy $net
  }
}
