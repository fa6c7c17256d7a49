# Clock arrival at each SRAM against the registers on its own clock branch
# (the wrapper's pin registers and output capture), from the gate or port
# that the branch starts at. Run in a session with the tree built and the
# SDC read.

namespace eval macro_clock {
  proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # first cell up the tree that is not a repeater, and the net it drives
  proc branch_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_repeater $driver]} {
        return [list $driver $net]
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    return [list NULL $net]
  }

  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend found {*}[sinks $next]
        }
      } else {
        lappend found $iterm
      }
    }
    return $found
  }

  # mean of early and late rising arrival, in ns, by corner
  proc arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      dict for {corner seconds} $corners {
        dict set found $corner [expr {$seconds * 1e9}]
      }
    }
    return $found
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  lassign [macro_clock::branch_root [$clock_pin getNet]] root net
  set root_name [expr {$root eq "NULL" ? "port" : [$root getName]}]
  set macro_arrival [macro_clock::arrival $clock_pin]
  set registers {}
  foreach sink [macro_clock::sinks $net] {
    set cell [$sink getInst]
    if {$cell ne $inst && [[$sink getMTerm] getName] eq "CLK" && [$cell findITerm GCLK] eq "NULL"} {
      lappend registers $sink
    }
  }
  foreach corner [dict keys $macro_arrival] {
    set times {}
    foreach register $registers {
      set time [macro_clock::arrival $register]
      if {[dict exists $time $corner]} {
        lappend times [dict get $time $corner]
      }
    }
    if {![llength $times]} {
      puts "macro_clock [$inst getName] $corner: no register on its branch from $root_name"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "macro_clock %s %s: macro %.3f ns, %d registers from %s %.3f to %.3f (mean %.3f), macro minus mean %+.3f ns" \
      [$inst getName] $corner [dict get $macro_arrival $corner] [llength $times] $root_name \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [expr {[dict get $macro_arrival $corner] - $mean}]]
  }
}
