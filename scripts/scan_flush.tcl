proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

foreach name {SCAN_DB SCAN_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(SCAN_DB)]} {
  fail "$::env(SCAN_DB) does not exist"
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set work $::env(SCAN_DIR)

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Cells that pass a shifted bit on unclocked: buffers, delay cells and
# inverters that repair may put on a chain, and the lockup latch, which is
# open while its clock is low and so adds no cycle.
proc is_pass_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dllrq)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# {scan inputs reached with their inversions, lockup latches, whether the
# port is reached, inversions on the way to it}
proc scan_loads {net port} {
  set found {}
  set lockups {}
  set reached 0
  set inversions 0
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front]} {
    lassign [lindex $front 0] net parity
    set front [lrange $front 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set reached 1
        set inversions $parity
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $inst $parity]
      } elseif {[is_pass_cell $inst] && [[$iterm getMTerm] getName] ne "GATE_N"} {
        set next $parity
        if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
          set next [expr {!$parity}]
        }
        if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
          lappend lockups [$inst getName]
        }
        foreach output [output_nets $inst] {
          lappend front [list $output $next]
        }
      }
    }
  }
  return [list $found $lockups $reached $inversions]
}

# Follows chain i from scan_in[i] to scan_out[i]. A flop that shares its scan
# input with the next one but feeds no scan input itself is left off the
# chain and counted as hanging.
proc trace_chain {block chain} {
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} {} 0 0 {} "scan_in\[$chain\] is missing"]
  }
  set flops {}
  set lockups {}
  set hanging {}
  set parity 0
  set nets [list [$bterm getNet]]
  set limit [llength [$block getInsts]]
  while {[llength $flops] <= $limit} {
    set next ""
    set done 0
    set candidates {}
    foreach net $nets {
      lassign [scan_loads $net $port] found latches reached inversions
      lappend lockups {*}$latches
      if {$reached} {
        set done 1
        set parity [expr {$parity ^ $inversions}]
      }
      lappend candidates {*}$found
    }
    if {$done} {
      break
    }
    foreach candidate $candidates {
      lassign $candidate inst step
      set onward 0
      foreach net [output_nets $inst] {
        lassign [scan_loads $net $port] found latches reached inversions
        if {[llength $found] || $reached} {
          set onward 1
        }
      }
      if {$onward && $next eq ""} {
        set next $candidate
      } else {
        lappend hanging [$inst getName]
      }
    }
    if {$next eq "" && [llength $candidates]} {
      set next [lindex $candidates 0]
      set first [[lindex $next 0] getName]
      set hanging [lsearch -all -inline -exact -not $hanging $first]
    }
    if {$next eq ""} {
      return [list $flops $lockups $parity 0 $hanging "chain $chain ends after [llength $flops] flops without reaching $port"]
    }
    lassign $next inst step
    lappend flops $inst
    set parity [expr {$parity ^ $step}]
    set nets [output_nets $inst]
  }
  if {!$done} {
    return [list $flops $lockups $parity 0 $hanging "chain $chain loops"]
  }
  return [list $flops $lockups $parity 1 $hanging ""]
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {!$chain_count} {
  fail "the block has no scan_in ports"
}

# chain cut for the bad case
# SCAN_CUT=i joins the scan input of chain i's middle flop to that of the
# flop before it, so that the chain skips one flop and is one shorter.
if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) ne ""} {
  set flops [lindex [trace_chain $block $::env(SCAN_CUT)] 0]
  if {[llength $flops] < 4} {
    fail "chain $::env(SCAN_CUT) is too short to cut"
  }
  set middle [expr {[llength $flops] / 2}]
  set skipped [lindex $flops $middle]
  set after [[lindex $flops [expr {$middle + 1}]] findITerm SCD]
  $after disconnect
  $after connect [[$skipped findITerm SCD] getNet]
  puts "cut: chain $::env(SCAN_CUT) now bypasses [$skipped getName]"
}

# trace
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
file mkdir $work
set stream [open $work/chains.txt w]
set on_chains 0
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $block $chain] flops lockups parity complete hanging problem
  if {$problem ne ""} {
    lappend problems $problem
  }
  foreach name $hanging {
    lappend problems "[string map {\\ {}} $name] hangs off chain $chain"
  }
  set lockups [lsort -unique $lockups]
  puts $stream "chain $chain length [llength $flops] inverted $parity complete $complete lockups [llength $lockups] {$lockups}"
  incr on_chains [llength $flops]
}
puts $stream "scan_flops $scan_flops on_chains $on_chains"
foreach problem $problems {
  puts $stream "problem $problem"
}
close $stream

# netlist and the masters it uses
write_verilog $work/psync.v
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] [expr {[$master isBlock] ? "macro" : "cell"}]
}
set stream [open $work/masters.txt w]
dict for {name kind} $masters {
  puts $stream "$name $kind"
}
close $stream
puts "scan_flush: $chain_count chains, $on_chains of $scan_flops scan flops on them, netlist in $work/psync.v"
