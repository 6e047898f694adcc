# Thrymr-MXD synthesis

lassign $argv out_dir order_depth
if {$out_dir eq ""} { error "usage: gatesyn tools/synth.tcl OUT_DIR \[ORDER_DEPTH\]" }
if {$order_depth eq ""} { set order_depth 16 }
file mkdir $out_dir
set_thread_count 8
puts "synth: ORDER_DEPTH=$order_depth into $out_dir"

# Read the slow corner, LVT first because the first file sets the units.
# RVT is left out: mixed in, it took nearly every cell and cost 40 ps.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the SRAMs last, because their Liberty counts in ns
set macros {fakeram7_64x256 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells that layout or scan insertion cannot take.
# Scan swaps DFFHQN for SDFH, so every other flop is barred, DFFHQx4 above all.
# The reset synchronizer alone needs DFFASRHQN, which the check below holds to.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Take wire loads from the kit's layers
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Keep every register of the RTL under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and the layout constraints
read_rtl -top thrymr_mxd -parameter ORDER_DEPTH=$order_depth [lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff constraints/thrymr_mxd_flow.sdc

# Keep the instantiated clock gates, including any that are always enabled
set clock_gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Keep the inner stages, which guide the equivalence check
synthesize -stages $out_dir/stages

# Write the reports
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/checks.txt

# Count cells by kind and threshold voltage
array set count {cells 0 buffers 0 inverters 0 ties 0 flops 0 async_flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0}
set area 0.0
set macro_area 0.0
set misplaced {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(cells)
  set cell_area [get_property $cell area]
  set area [expr {$area + $cell_area}]
  if {$master in $macros} {
    incr count(macros)
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  switch -glob $master {
    *_ASAP7_75t_L  { incr count(LVT) }
    *_ASAP7_75t_R  { incr count(RVT) }
    *_ASAP7_75t_SL { incr count(SLVT) }
  }
  switch -glob $master {
    BUF*        { incr count(buffers) }
    INV*        { incr count(inverters) }
    TIE*        { incr count(ties) }
    ICG*        { incr count(clock_gates) }
    DFFHQN*     { incr count(flops) }
    DFFASRHQN*  {
      incr count(async_flops)
      if {![string match *release_n* [get_full_name $cell]]} { lappend misplaced [get_full_name $cell] }
    }
    DFF* - SDF* - DHL* - DLL* { lappend misplaced [get_full_name $cell] }
  }
}
set logic_cells [expr {$count(cells) - $count(buffers) - $count(ties)}]
set standard [expr {$count(cells) - $count(macros)}]
set counts [open $out_dir/counts.txt w]
puts $counts "order_depth $order_depth"
foreach key {cells macros buffers inverters ties flops async_flops clock_gates LVT RVT SLVT} {
  puts $counts "$key $count($key)"
}
puts $counts "logic_cells $logic_cells"
puts $counts [format "slvt_share %.4f" [expr {$standard ? double($count(SLVT)) / $standard : 0}]]
puts $counts [format "area_um2 %.1f" $area]
puts $counts [format "cell_area_um2 %.1f" [expr {$area - $macro_area}]]
puts $counts "wns_ps [worst_slack -max]"
puts $counts "tns_ps [total_negative_slack -max]"
close $counts
puts "synth: $count(cells) cells ($logic_cells logic), $count(flops) flops, $count(macros) macros"
puts [format "synth: area %.1f um2, %.1f um2 without the macros" $area [expr {$area - $macro_area}]]

# Stop if any flop lacks a scan twin, or an asynchronous one lies outside the reset synchronizer
if {[llength $misplaced]} {
  puts "synth: flops without a scan twin or outside the reset synchronizer:"
  foreach name [lrange $misplaced 0 19] { puts "  $name" }
  exit 1
}

# Stop above the specification's SLVT share. The layout flow bars SLVT in repair, so
# the share can only fall from here.
if {$count(SLVT) > 0.25 * $standard} {
  puts "synth: SLVT on $count(SLVT) of $standard cells, above 25%"
  exit 1
}

# Write the netlist once the checks have passed
write_netlist $out_dir/thrymr_mxd.v
puts "synth: wrote $out_dir/thrymr_mxd.v"
