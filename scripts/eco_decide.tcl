#!/usr/bin/env tclsh
# usage: eco_decide.tcl ROUND_LOG SETUP_MARGIN
# exit 0 when the round met every figure, 1 when it did not, 2 when its
# figures cannot be read

lassign $argv log_file setup_margin
if { [llength $argv] != 2 || ![string is double -strict $setup_margin] } {
  puts "eco_decide: FAIL: usage: eco_decide.tcl ROUND_LOG SETUP_MARGIN"
  exit 2
}
if { [catch { open $log_file } channel] } {
  puts "eco_decide: FAIL: $channel"
  exit 2
}
set lines [split [read $channel] "\n"]
close $channel

set number {(-?[0-9]+\.[0-9]+)}
set figures_pattern [string cat {^eco after: setup wns } $number { tns } $number { \(slow\), hold wns } \
  $number { \(fast\) } $number { \(slow\), max slew ([0-9]+), max cap ([0-9]+), max fanout ([0-9]+)$}]
set route_pattern {^eco after: ([0-9]+) router violations, ([0-9]+) antenna nets$}
set violators_pattern {^eco after: violators at (slow|fast):( |$)}

# every line of the round's result must be read
set figures {}
set route {}
foreach line $lines {
  set line [string trimright $line]
  if { ![string match "eco after:*" $line] } {
    continue
  }
  if { [regexp $figures_pattern $line -> setup tns hold_fast hold_slow slew cap fanout] } {
    lappend figures [list $setup $tns $hold_fast $hold_slow $slew $cap $fanout]
  } elseif { [regexp $route_pattern $line -> drc antennas] } {
    lappend route [list $drc $antennas]
  } elseif { ![regexp $violators_pattern $line] } {
    puts "eco_decide: FAIL: unreadable line in $log_file: $line"
    exit 2
  }
}
if { [llength $figures] != 1 || [llength $route] != 1 } {
  puts "eco_decide: FAIL: $log_file holds [llength $figures] timing and [llength $route]\
    routing lines of figures after the round, not one of each"
  exit 2
}
lassign [lindex $figures 0] setup tns hold_fast hold_slow slew cap fanout
lassign [lindex $route 0] drc antennas

# stop rule
set misses {}
if { $setup < $setup_margin } {
  lappend misses "setup $setup ns at slow under $setup_margin"
}
if { $hold_fast < 0 } {
  lappend misses "hold $hold_fast ns at fast"
}
if { $hold_slow < 0 } {
  lappend misses "hold $hold_slow ns at slow"
}
foreach {count kind} [list $slew slew $cap capacitance $fanout fanout] {
  if { $count == 1 } {
    lappend misses "1 $kind pin over the limit"
  } elseif { $count > 1 } {
    lappend misses "$count $kind pins over the limit"
  }
}
if { $drc > 0 } {
  lappend misses "$drc router violations"
}
if { $antennas > 0 } {
  lappend misses "$antennas antenna nets"
}

if { [llength $misses] } {
  puts "eco_decide: not met: [join $misses {, }]"
  exit 1
}
puts "eco_decide: met: setup $setup ns, hold $hold_fast ns (fast) $hold_slow ns (slow)"
exit 0
