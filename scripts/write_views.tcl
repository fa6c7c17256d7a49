set views $::env(VIEWS_DIR)
set database $::env(VIEW_DB)
set step $::env(VIEW_STEP)

if {![file exists $database]} {
  puts "write_views: FAIL: no database $database"
  exit 1
}

# layout views
if {$step eq "layout"} {
  read_db $database
  set design [[ord::get_db_block] getName]

  # abstract
  # Metal1 to Metal5 are obstructed whole. The TopMetal1 obstruction that the
  # writer adds over the whole die is taken out, so that the supply straps stay
  # open to vias from TopMetal2.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.raw
  set file [open $views/$design.lef.raw]
  set text [read $file]
  close $file
  set text [regsub {\n    LAYER TopMetal1 ;\n     RECT [^\n]*;(?=\n  END\nEND )} $text ""]
  set file [open $views/$design.lef w]
  puts -nonewline $file $text
  close $file
  file delete $views/$design.lef.raw

  # netlist, without the cells that carry no logic, as the flow writes it
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [regexp {^(CORE_(SPACER|ANTENNACELL|WELLTAP|FEEDTHROUGH)|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v

  # parasitics
  # The via resistances and the capacitance scale of each corner are those of
  # the sign-off extraction. One extraction is written at typ, and the slow
  # and fast files differ from it only in the SPEF's capacitance unit.
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_typ.spef

  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $views/${design}_typ.spef]
    set target [open $views/${design}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        puts $target "*C_UNIT $scale PF"
        break
      }
      puts $target $line
    }
    if {[eof $source]} {
      puts "write_views: FAIL: no *C_UNIT line in ${design}_typ.spef"
      exit 1
    }
    fcopy $source $target
    close $source
    close $target
  }
  exit
}

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock to output. The cells' Liberty is the flow's, which differs
# from the kit's copy.
set corner $step
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[lindex $suffix 0].lib
read_db $database
set design [[ord::get_db_block] getName]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![info exists loaded($master)]} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[lindex $suffix 1].lib
    set loaded($master) 1
  }
}
read_spef $views/${design}_$corner.spef

# The SDC has no set_driving_cell here, since the model would otherwise count
# the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

report_worst_slack -max
report_worst_slack -min
foreach clock {clk_core clk_ahb} {
  puts [format "view $corner: mean arrival of $clock at the registers %.3f ns from the pin" [mean_clock_arrival $clock]]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_WORK)/${design}_$corner.raw.lib

# write_timing_model gives each clocked output one arc, built from its latest
# arrival, so that an output that several registers reach through logic
# (ahb_hreadyout, ahb_hresp) reads in the view as late at hold as at setup.
# The earliest and latest arrival of each output, by clock and edge, go to a
# table, from which scripts/view_min_arcs.py adds a second arc that carries
# the earliest one.
# write_timing_model sets the SDC's derates aside while it builds the arcs,
# so the table is taken without them too; the top applies its own.
#
# The top's derates reach the model's delay arcs but not its setup and hold
# arcs, which would then allow an input up to 0.26 ns more at slow than the
# flat block does. The window of each input is taken with and without the
# derates, and the difference goes into its setup and hold arcs.
proc input_windows {} {
  set windows {}
  foreach port [get_ports -filter "direction == input"] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end is_path_delay]} {
            continue
          }
          set clock [get_name [get_property $path_end endpoint_clock]]
          set arrival [[[$path_end path] start_path] arrival]
          set time [expr {($side eq "max" ? $arrival + [$path_end slack] : $arrival - [$path_end slack]) * 1e9}]
          set key [list [get_full_name $port] $clock $rf $side]
          if {[dict exists $windows $key]} {
            set time [expr {$side eq "max" ? min($time, [dict get $windows $key]) : max($time, [dict get $windows $key])}]
          }
          dict set windows $key $time
        }
      }
    }
  }
  return $windows
}
set derated [input_windows]
unset_timing_derate
set plain [input_windows]
set table [open $::env(VIEW_WORK)/${design}_$corner.constraints w]
dict for {key time} $derated {
  if {![dict exists $plain $key]} {
    puts "write_views: FAIL: $key has a window only with derates"
    exit 1
  }
  set other [dict get $plain $key]
  set tighter [expr {[lindex $key 3] eq "max" ? $other - $time : $time - $other}]
  puts $table [join [concat $key [format %.5f $tighter]] \t]
}
close $table
set table [open $::env(VIEW_WORK)/${design}_$corner.arrivals w]
foreach port [get_ports -filter "direction == output"] {
  foreach rf {rise fall} {
    foreach side {max min} {
      foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $path_end startpoint_clock]]
        puts $table [join [list [get_full_name $port] $clock $rf $side [format %.5f [expr {[$path_end data_arrival_time] * 1e9}]]] \t]
      }
    }
  }
}
close $table
exit
