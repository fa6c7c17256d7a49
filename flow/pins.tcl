set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macro_box { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  utl::error FLW 201 "no macro matches $pattern"
}

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# the keep-out that the floorplan gave the macros
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set halo [expr { [[$inst getHalo] xMin] / double($dbu) }]
    break
  }
}

# west: FFT stream at mid-height, below the PA buffer's keep-out
lassign [macro_box u_buffer?u_pb?u_macro] pb_x0 pb_y0 pb_x1 pb_y1
set middle [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]
set top [expr { min($middle + 40.0, $pb_y0 - $halo) }]
set_io_pin_constraint -pin_names [port_names {fft_*}] -region "left:[expr { $top - 160.0 }]-$top"

# east: forwarded stream above the metric store, results below it
lassign [macro_box u_metric_store?u_store?u_macro] ms_x0 ms_y0 ms_x1 ms_y1
lassign [macro_box u_table?u_bank1?u_macro] t1_x0 t1_y0 t1_x1 t1_y1
lassign [macro_box u_table?u_bank3?u_macro] t3_x0 t3_y0 t3_x1 t3_y1
set_io_pin_constraint -pin_names [port_names {fwd_*}] \
  -region "right:[expr { $ms_y1 + $halo }]-[expr { $t1_y0 - $halo }]"
set_io_pin_constraint -pin_names [port_names {res_*}] \
  -region "right:[expr { $t3_y1 + $halo }]-[expr { $ms_y0 - $halo }]"

# north: bus, clocks and resets between the upper table banks
lassign [macro_box u_table?u_bank0?u_macro] t0_x0 t0_y0 t0_x1 t0_y1
set_io_pin_constraint -pin_names [port_names {ahb_* clk_* rst_*}] \
  -region "top:[expr { $t0_x1 + 10.0 }]-[expr { $t1_x0 - 10.0 }]"

# south: test pins between the lower table banks
lassign [macro_box u_table?u_bank2?u_macro] t2_x0 t2_y0 t2_x1 t2_y1
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] \
  -region "bottom:[expr { $t2_x1 + 10.0 }]-[expr { $t3_x0 - 10.0 }]"
