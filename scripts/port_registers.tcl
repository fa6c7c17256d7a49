# Registers on port paths and their clock arrival against the mean arrival
# of their clock's registers, at the slow corner, on DB (PORT_DB) with the
# func SDC. Parasitics: PORT_SPEF if given, else the stored global routes with
# PORT_ROUTES=global, else estimated from placement. An arrival is midway
# between the early and late latency at the clock pin. Used for the trials
# of runs/clock_tree.rst and the chain-end figures; it is a figure, not a
# check: sign-off's clocks check judges port registers.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach m {256x48 1024x64 1024x32} { read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${m}_c2_bm_bist_slow_1p08V_125C.lib }
read_db $::env(PORT_DB)
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
source flow/psync_func.sdc
# estimates' parasitics: the flow's own where ESTIMATE_RC names them (psync32)
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(ESTIMATE_RC)]} {
  set rc_file $::env(ESTIMATE_RC)
  set ::env(RC_CORNER) slow
}
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
} else {
  source $rc_file
  if {[info exists ::env(PORT_ROUTES)] && $::env(PORT_ROUTES) eq "global"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
report_worst_slack -max > /dev/null
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set t {}
  foreach side {min max} { set p [sta::vertex_worst_arrival_path_rf $vertex rise $side]; lappend t [$p arrival] }
  return [expr {([lindex $t 0]+[lindex $t 1])/2*1e9}]
}
foreach clk {clk_core clk_ahb} {
  set pins [all_registers -clock $clk -edge_triggered -clock_pins]
  set sum 0; set n 0
  foreach p $pins { set a([get_full_name $p]) [arrival $p]; set sum [expr {$sum+$a([get_full_name $p])}]; incr n }
  set mean($clk) [expr {$sum/$n}]
  foreach p $pins { set cl([get_full_name $p]) $clk }
}
set ins {}
foreach p [all_inputs] { if {[get_name $p] ni {clk_core clk_ahb}} { lappend ins $p } }
set regs [dict create]
foreach pe [find_timing_paths -from $ins -group_path_count 100000 -endpoint_path_count 1] {
  set e [get_property $pe endpoint]; set i [$e instance]
  if {$i eq "NULL"} continue
  dict set regs [get_full_name $i] in
}
foreach pe [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set s [get_property $pe startpoint]; set i [$s instance]
  if {$i eq "NULL"} continue
  dict set regs [get_full_name $i] out
}
set rows {}
dict for {inst k} $regs {
  foreach pn {CLK A_CLK GATE} { if {[info exists a($inst/$pn)]} { set c $cl($inst/$pn); lappend rows [list [expr {$a($inst/$pn)-$mean($c)}] $k $c $inst] } }
}
set rows [lsort -real -index 0 $rows]
if {[llength $rows] == 0} { puts "port_registers: FAIL: no register on a port path"; exit 1 }
set over 0
foreach r $rows { if {abs([lindex $r 0]) > 0.5} { incr over } }
puts "port_registers: mean clk_core [format %.3f $mean(clk_core)] clk_ahb [format %.3f $mean(clk_ahb)]; [llength $rows] port registers, $over over 0.5 ns from the mean"
foreach r [lrange $rows 0 14] { puts [format "  %+.3f %-3s %-8s %s" {*}$r] }
puts "  ..."
foreach r [lrange $rows end-9 end] { puts [format "  %+.3f %-3s %-8s %s" {*}$r] }
