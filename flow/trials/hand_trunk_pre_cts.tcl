# Trial of runs/clock_tree.rst (scripts/trial.sh hand-trunk), not part of the
# flow: a clock trunk built by hand, an H-tree of sg13g2_buf_8 to 16 taps over
# the core, each clk_core sink moved to the tap of its region, and the tree
# builder given only the tap nets, the gated nets and clk_ahb.
# Hook scripts are sourced inside a procedure, so shared names are global.
global block db dbu core x0 y0 x1 y1 buf clk count
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [$core xMin]; set y0 [$core yMin]; set x1 [$core xMax]; set y1 [$core yMax]
set buf [$db findMaster sg13g2_buf_8]
set clk [$block findNet clk_core]
set count 0
proc x2_buffer {name x y in_net} {
  global block buf count
  set inst [odb::dbInst_create $block $buf $name]
  set w [[$inst getMaster] getWidth]; set h [[$inst getMaster] getHeight]
  $inst setLocation [expr {int($x - $w/2)}] [expr {int($y - $h/2)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out
  incr count
  return $out
}
# sinks before any change
set sinks {}
foreach it [$clk getITerms] { lappend sinks $it }
# port to root: two repeaters on the way to the centre
set bt [$block findBTerm clk_core]
set pb [$bt getBBox]
set px [expr {([$pb xMin]+[$pb xMax])/2}]; set py [expr {([$pb yMin]+[$pb yMax])/2}]
set cx [expr {($x0+$x1)/2}]; set cy [expr {($y0+$y1)/2}]
set n1 [x2_buffer x2_port_0 [expr {$px + ($cx-$px)/3}] [expr {$py + ($cy-$py)/3}] $clk]
set n2 [x2_buffer x2_port_1 [expr {$px + 2*($cx-$px)/3}] [expr {$py + 2*($cy-$py)/3}] $n1]
set root [x2_buffer x2_root $cx $cy $n2]
# H-tree: split in x, then y, then x, then y
set level [list [list $root $x0 $y0 $x1 $y1]]
foreach {axis depth} {x 1 y 2 x 3 y 4} {
  set next {}
  set k 0
  foreach node $level {
    lassign $node net ax0 ay0 ax1 ay1
    if {$axis eq "x"} {
      set mid [expr {($ax0+$ax1)/2}]
      set parts [list [list $ax0 $ay0 $mid $ay1] [list $mid $ay0 $ax1 $ay1]]
    } else {
      set mid [expr {($ay0+$ay1)/2}]
      set parts [list [list $ax0 $ay0 $ax1 $mid] [list $ax0 $mid $ax1 $ay1]]
    }
    foreach part $parts {
      lassign $part bx0 by0 bx1 by1
      set out [x2_buffer x2_h${depth}_$k [expr {($bx0+$bx1)/2}] [expr {($by0+$by1)/2}] $net]
      lappend next [list $out $bx0 $by0 $bx1 $by1]
      incr k
    }
  }
  set level $next
}
# each sink to the tap whose region holds it
set taps {}
foreach node $level { lappend taps [lindex $node 0] }
set moved 0
foreach it $sinks {
  set inst [$it getInst]
  set b [$inst getBBox]
  set sx [expr {([$b xMin]+[$b xMax])/2}]; set sy [expr {([$b yMin]+[$b yMax])/2}]
  set best ""; set bd 1e18
  foreach node $level {
    lassign $node net bx0 by0 bx1 by1
    set d [expr {abs($sx-($bx0+$bx1)/2.0)+abs($sy-($by0+$by1)/2.0)}]
    if {$d < $bd} { set bd $d; set best $net }
  }
  $it disconnect
  $it connect $best
  incr moved
}
set nets {}
foreach t $taps { lappend nets [$t getName] }
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set o [[$inst findITerm GCLK] getNet]
    if {$o ne "NULL"} { lappend nets [$o getName] }
  }
}
lappend nets clk_ahb
set ::env(CTS_ARGS) [concat [list {*}$::env(CTS_ARGS)] [list -clk_nets [join $nets " "]]]
puts "trial hand-trunk: $count trunk buffers, $moved sinks moved to 16 taps, [llength $nets] nets given to the tree builder"
detailed_placement
check_placement -verbose
