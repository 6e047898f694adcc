# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $NETLIST
link_design $DESIGN

# Sum cell and macro area, counting each flop at its scan twin's size
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match $SCAN_SOURCE $name] && ![matches_any [$inst getName] $SCAN_EXCLUDE]} {
    regsub {^DFFHQN} $name $SCAN_TARGET twin
    set twin_master [$db findMaster $twin]
    if {$twin_master ne "NULL"} {
      set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
    }
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Estimate taps and end caps from the row count
# Taps alternate between rows, and cut rows add end caps.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} { break }
}
set row_height [um [$site getHeight]]
set tap_master [$db findMaster $TAP_MASTER]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]

proc tap_estimate {core_width core_height} {
  global TAP_DISTANCE row_height tap_area
  set rows [expr {$core_height / $row_height}]
  return [expr {$rows * ($core_width / (2.0 * $TAP_DISTANCE) + 1.5) * $tap_area}]
}

# Solve die width for the target utilization at an aspect of 1:2
set grown_area [expr {$cell_area * $PLACE_GROWTH}]
set die_width [expr {sqrt(($grown_area + $macro_area) / $TARGET_UTILIZATION / $ASPECT)}]
for {set i 0} {$i < 20} {incr i} {
  set core_width [expr {$die_width - 2 * $CORE_MARGIN}]
  set core_height [expr {$ASPECT * $die_width - 2 * $CORE_MARGIN}]
  set taps [tap_estimate $core_width $core_height]
  set need [expr {($grown_area + $macro_area + $taps) / $TARGET_UTILIZATION}]
  set a $ASPECT
  set b [expr {-2 * $CORE_MARGIN * (1 + $ASPECT)}]
  set c [expr {4 * $CORE_MARGIN * $CORE_MARGIN - $need}]
  set die_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
}
set derived_width [snap_up $die_width $OUTLINE_GRID]
if {$FROZEN_DIE_WIDTH > 0} {
  set die_width $FROZEN_DIE_WIDTH
} else {
  set die_width $derived_width
}
set die_height [expr {$ASPECT * $die_width}]
set core_width [expr {$die_width - 2 * $CORE_MARGIN}]
set core_height [expr {$die_height - 2 * $CORE_MARGIN}]
set taps [tap_estimate $core_width $core_height]
set expected [expr {($grown_area + $macro_area + $taps) / ($core_width * $core_height)}]

puts "flow: outline derivation"
puts [format "  standard cells after scan swap  %10.1f um2 (%d flops as %s)" $cell_area $flops $SCAN_TARGET]
puts [format "  placement growth %.3f           %10.1f um2" $PLACE_GROWTH $grown_area]
puts [format "  macros                          %10.1f um2" $macro_area]
puts [format "  taps and end caps, estimated    %10.1f um2" $taps]
puts [format "  derived die                     %10.3f x %.3f um" $derived_width [expr {$ASPECT * $derived_width}]]
if {$FROZEN_DIE_WIDTH > 0} {
  puts [format "  frozen die (used)               %10.3f x %.3f um" $die_width $die_height]
}
puts [format "  core                            %10.3f x %.3f um" $core_width $core_height]
puts [format "  expected utilization            %10.1f %%" [expr {100 * $expected}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $PLATFORM/openRoad/make_tracks.tcl

source [file join [file dirname [info script]] scan_swap.tcl]

save_stage 1_floorplan
