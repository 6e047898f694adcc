# Thrymr-MXD shared constraints

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# On-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry 10% either way.
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 90 [all_clocks]

# Port budgets, one clock a port
proc budget {ports reference delay} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# Scan chains 0 to 14 shift on clk, chain 15 on hclk
set engine_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend engine_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set bus_scan {scan_in[15] scan_out[15]}

# Clock domain crossings
# Receivers are the first stage of every two-flop synchronizer and the data
# register of every four-phase handshake, found by name in the flat netlist.
proc crossing_receivers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {[string match {*_sync.stage*} $name] || [string match {*.receive_data*} $name]} {
      lappend found $cell
    }
  }
  return $found
}
set engine_receivers [crossing_receivers clk]
set bus_receivers [crossing_receivers hclk]
set engine_registers [all_registers -clock clk -cells]
set bus_registers [all_registers -clock hclk -cells]
set crossing_bound 1071

# The AHB slave hands words to the engine through handshakes and
# synchronizers. hclk and clk are asynchronous, so bound these paths to one
# functional engine period, in every mode, rather than to an edge pair that
# has no meaning. That also lets a handshake word settle before its
# synchronized request loads it.
set_max_delay $crossing_bound -ignore_clock_latency -from $bus_registers -to $engine_receivers

# Drop hold from the AHB registers into the engine receivers, because
# asynchronous clocks have no hold relation and the synchronizers absorb any
# capture edge.
set_false_path -hold -from $bus_registers -to $engine_receivers

# The engine returns its snapshot, its mode copy and its reset state to the
# AHB slave the same way, so these paths get the same one-period bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $engine_registers -to $bus_receivers

# Drop hold from the engine registers into the AHB receivers, for the same reason.
set_false_path -hold -from $engine_registers -to $bus_receivers

# Engine reset
# rst_n is asynchronous. It is released through the reset synchronizer, or
# directly by the tester in test mode, so it gets a delay bound of one engine
# period of the mode in place of an input delay.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check on rst_n, which has no launching edge to hold against.
set_false_path -hold -from [get_ports rst_n]
