source /opt/signoff/sdc.tcl

# clocks
# Both clocks come from the tester at 25 MHz in phase, so they are timed as one
# synchronous group and the scan paths between them are checked both ways.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_ahb}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ahb}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# test controls
# scan shift selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]
# test mode opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# With scan_en high every scan flop samples its scan input, so its functional
# input is not checked. The Liberty checks on D carry no condition on SCE.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdfrbp*]

# chain heads
# Each scan input is timed against the clock of the flop that heads its chain,
# as the tester drives it in step with that clock. The chain that holds the
# clk_ahb flops starts with them. Timing a clk_core head against the 0.6 ns
# clk_ahb tree would give a hold bound that no such tester sees.
proc scan_head {port} {
  set pins [get_pins -of_objects [get_nets [get_name $port]] -filter "direction == input"]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      if {[string match {*/SCD} [get_full_name $pin]]} {
        return [get_full_name [get_cells -of_objects $pin]]
      }
      set cell [get_cells -of_objects $pin]
      if {[string match {sg13g2_buf_*} [get_property $cell ref_name]] ||
          [string match {sg13g2_dlygate*} [get_property $cell ref_name]]} {
        set out [get_pins -of_objects $cell -filter "direction == output"]
        lappend next {*}[get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]
      }
    }
    set pins $next
  }
  return ""
}

set ahb_registers {}
foreach register [all_registers -clock clk_ahb] {
  lappend ahb_registers [get_full_name $register]
}
set core_heads {}
set ahb_heads {}
foreach port [get_ports scan_in*] {
  set head [scan_head $port]
  if {$head ne "" && $head in $ahb_registers} {
    lappend ahb_heads $port
  } else {
    lappend core_heads $port
  }
}
# a lockup latch means a chain crosses from clk_ahb, so a clk_ahb head must exist
if {![llength $ahb_heads] && [llength [get_cells -quiet scan_lockup_*]]} {
  error "psync_shift.sdc: no scan input heads a clk_ahb chain"
}

# core ports
# The resets are driven by the tester in step with the shift clock and reach
# the flops through the synchronizer bypass, so they are timed as inputs here.
set core_clock [at_mean_arrival clk_core]
set core_inputs [concat [get_ports {fft_* res_ready scan_en test_mode rst_core_n}] $core_heads]
set core_outputs [get_ports {fwd_* res_valid res_data* scan_out*}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# ahb-lite ports
set ahb_clock [at_mean_arrival clk_ahb]
set ahb_inputs [concat [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_ahb_n}] $ahb_heads]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_clock -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs
