#!/usr/bin/env tclsh

if {[llength $argv] != 3 || [lindex $argv 2] ni {swap cut enable gate}} {
  puts "usage: tclsh scripts/scan_bad_netlist.tcl IN.v OUT.v swap|cut|enable|gate"
  exit 2
}
lassign $argv input output fault

set channel [open $input]
set statements [split [read $channel] ";"]
close $channel

# scan flops and clock gates
set flops {}
set gates {}
set by_scan_input {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*ICG\S+\s} $statement]} { lappend gates $index }
  if {[regexp {^\s*SDFH\S+\s+(\\\S+|\S+)\s*\(} $statement -> name]
      && [regexp {\.SI\(([^()]*)\)} $statement -> scan_input]
      && [regexp {\.QN\(([^()]*)\)} $statement -> output_net]} {
    lappend flops [list $index $name [string trim $scan_input] [string trim $output_net]]
    dict set by_scan_input [string trim $scan_input] [llength $flops]
  }
  incr index
}
if {[llength $flops] < 4} {
  puts "scan_bad_netlist: $input has [llength $flops] scan flops"
  exit 1
}

proc follower {flop} {
  global flops by_scan_input
  set net [lindex $flop 3]
  if {![dict exists $by_scan_input $net]} { return "" }
  lindex $flops [expr {[dict get $by_scan_input $net] - 1}]
}

# The fault goes to a flop A near the middle of the netlist that three flops
# follow without a buffer between them (A, B1, B2, B).
set chosen ""
set count [llength $flops]
for {set step 0} {$step < $count && $chosen eq ""} {incr step} {
  set first [lindex $flops [expr {($count / 2 + $step) % $count}]]
  set row [list $first]
  for {set link 0} {$link < 3} {incr link} {
    set next [follower [lindex $row end]]
    if {$next eq ""} break
    lappend row $next
  }
  if {[llength $row] == 4} { set chosen $row }
}
if {$chosen eq ""} {
  puts "scan_bad_netlist: no four flops linked in a row"
  exit 1
}
lassign $chosen flop_a flop_b1 flop_b2 flop_b
set index_a [lindex $flop_a 0]
set index_b [lindex $flop_b 0]

proc set_pin {statement pin connection} {
  regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($connection\)"
}

switch $fault {
  swap {
    # the chain skips A, B1 and B2, which shift in a loop of their own
    lset statements $index_a [set_pin [lindex $statements $index_a] SI "[lindex $flop_b 2] "]
    lset statements $index_b [set_pin [lindex $statements $index_b] SI "[lindex $flop_a 2] "]
    set summary "[lindex $flop_a 1] and [lindex $flop_b 1] exchange their scan inputs"
  }
  cut {
    lset statements $index_a [set_pin [lindex $statements $index_a] SI ""]
    set summary "[lindex $flop_a 1] has its scan input open"
  }
  enable {
    lset statements $index_a [set_pin [lindex $statements $index_a] SE "1'b0"]
    set summary "[lindex $flop_a 1] has its scan enable tied low"
  }
  gate {
    # the flops behind the gate see a clock only where its functional enable is 1
    set index [lindex $gates [expr {[llength $gates] / 2}]]
    if {$index eq ""} {
      puts "scan_bad_netlist: $input has no clock gate"
      exit 1
    }
    lset statements $index [set_pin [lindex $statements $index] SE "1'b0"]
    regexp {^\s*\S+\s+(\S+)} [lindex $statements $index] -> name
    set summary "clock gate $name has its test enable tied low"
  }
}

set channel [open $output w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "scan_bad_netlist: $fault: $summary"
