#!/usr/bin/env tclsh

proc fail {message} {
  puts "scan_chains: FAIL $message"
  exit 1
}

# instances of a flat netlist
# Each instance becomes {master name {pin connection ...}}. A concatenation
# is kept as a list of its nets, most significant first.
proc read_netlist {path} {
  global chain_count
  if {[catch {open $path} channel]} { fail "cannot read $path" }
  set text [read $channel]
  close $channel
  if {![regexp {input\s+\[([0-9]+):0\]\s+scan_in\s*;} $text -> msb]} { fail "$path has no scan_in bus" }
  set chain_count [expr {$msb + 1}]

  set instances {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {//[^\n]*} $statement ""]]
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module wire input output assign}} continue
    set pins {}
    foreach {-> pin connection} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
      set connection [string trim $connection]
      if {[string match "\{*" $connection]} {
        set nets [lmap net [split [string trim $connection "{} \n"] ,] { string trim $net }]
      } else {
        set nets [list $connection]
      }
      lappend pins $pin $nets
    }
    lappend instances [list $master [string trim $name] $pins]
  }
  return $instances
}

# Scan loads of each net: the scan inputs of flops and slices, and the buffers
# and inverters that a link may pass.
proc index_netlist {instances} {
  global loads flop_count
  array unset loads
  set flop_count 0
  foreach instance $instances {
    lassign $instance master name pins
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      fail "$name ($master) is a register without scan"
    }
    if {[string match SDFH* $master]} {
      incr flop_count
      lappend loads([lindex [dict get $pins SI] 0]) [list flop $name [lindex [dict get $pins QN] 0]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set kind [expr {[string match *INV* $master] ? "inverter" : "buffer"}]
      lappend loads([lindex [dict get $pins A] 0]) [list $kind $name [lindex [dict get $pins Y] 0]]
    } elseif {$master eq "lsu_slice"} {
      set inputs [dict get $pins scan_in]
      set outputs [dict get $pins scan_out]
      set width [llength $inputs]
      for {set bit 0} {$bit < $width} {incr bit} {
        set index [expr {$width - 1 - $bit}]
        lappend loads([lindex $inputs $bit]) [list slice $name $index [lindex $outputs $bit]]
      }
    }
  }
}

# The one scan load behind a net, through buffers and inverters, with the
# number of inverters passed. A functional buffer on a flop's output leads to
# no scan load and drops out.
proc next_link {net} {
  global loads
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverters
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[regexp {^scan_out\[([0-9]+)\]$} $net -> index]} {
      lappend found [list port $net $index $inverters]
    }
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      switch [lindex $load 0] {
        buffer { lappend pending [list [lindex $load 2] $inverters] }
        inverter { lappend pending [list [lindex $load 2] [expr {$inverters + 1}]] }
        default { lappend found [concat $load $inverters] }
      }
    }
  }
  return $found
}

# Each chain from its scan input to its scan output. A slice's chain counts
# with the flops and inverters that the slice's own trace gave it.
proc trace {count slice_facts} {
  set chains {}
  set visited {}
  for {set k 0} {$k < $count} {incr k} {
    set net "scan_in\[$k\]"
    set flops 0
    set inverters 0
    set passed {}
    set ahead 0
    set behind 0
    set ended 0
    while {!$ended} {
      set links [next_link $net]
      if {[llength $links] != 1} {
        fail "chain $k has [llength $links] scan loads behind net $net"
      }
      set link [lindex $links 0]
      incr inverters [lindex $link end]
      switch [lindex $link 0] {
        port {
          if {[lindex $link 2] != $k} { fail "chain $k ends at [lindex $link 1]" }
          set ended 1
        }
        flop {
          set name [lindex $link 1]
          if {[dict exists $visited $name]} { fail "chain $k meets flop $name a second time" }
          dict set visited $name $k
          incr flops
          if {[llength $passed]} { incr behind }
          set net [lindex $link 2]
        }
        slice {
          lassign $link -> name index net
          if {![dict exists $slice_facts $index]} { fail "chain $k enters $name at a scan input the slice lacks" }
          lassign [dict get $slice_facts $index] slice_flops slice_inverters
          if {![llength $passed]} { set ahead $flops }
          set behind 0
          incr flops $slice_flops
          incr inverters $slice_inverters
          lappend passed "$name:$index"
          if {[dict exists $visited $name:$index]} { fail "chain $k passes $name:$index a second time" }
          dict set visited $name:$index $k
        }
      }
    }
    dict set chains $k [list $flops $inverters $passed $ahead $behind]
  }
  list $chains [llength [lmap key [dict keys $visited] { expr {[string match *:* $key] ? [continue] : $key} }]]
}

if {[llength $argv] ni {2 3}} {
  puts "usage: tclsh scripts/scan_chains.tcl SLICE.v ?TOP.v? PLUSARGS.f"
  exit 2
}
set slice_netlist [lindex $argv 0]
set output [lindex $argv end]
set top_netlist [expr {[llength $argv] == 3 ? [lindex $argv 1] : ""}]

# slice
set instances [read_netlist $slice_netlist]
index_netlist $instances
set slice_chains $chain_count
lassign [trace $slice_chains {}] slice_facts slice_flops_on_chains
if {$slice_flops_on_chains != $flop_count} {
  fail "slice: $slice_flops_on_chains of $flop_count scan flops lie on the chains"
}
set level slice
set facts $slice_facts
set flops_on_chains $slice_flops_on_chains
set total $flop_count

# top
if {$top_netlist ne ""} {
  set instances [read_netlist $top_netlist]
  index_netlist $instances
  lassign [trace $chain_count $slice_facts] facts flops_on_chains
  if {$flops_on_chains != $flop_count} {
    fail "top: $flops_on_chains of $flop_count top scan flops lie on the chains"
  }
  set slices 0
  foreach instance $instances {
    if {[lindex $instance 0] eq "lsu_slice"} { incr slices }
  }
  if {$slices * $slice_chains != [llength [concat {*}[lmap {k chain} $facts { lindex $chain 2 }]]]} {
    fail "top: not every chain of the $slices slices lies on a top chain"
  }
  set level top
  set total $flop_count
}

# report and plusargs
set channel [open $output w]
puts $channel "+chains=[dict size $facts]"
dict for {k chain} $facts {
  lassign $chain flops inverters passed ahead behind
  set inverting [expr {($flops + $inverters) % 2}]
  puts $channel "+length_$k=$flops +inverting_$k=$inverting"
  puts [format "scan_chains: %s chain %d: %d flops, %d inverters, %s%s" $level $k $flops $inverters \
    [expr {$inverting ? "inverting" : "not inverting"}] \
    [expr {[llength $passed] ? ", $ahead top flops, [join $passed {, }], $behind top flops" : ""}]]
}
close $channel
puts "scan_chains: $level: $flops_on_chains of $total scan flops of its own on [dict size $facts] chains"
