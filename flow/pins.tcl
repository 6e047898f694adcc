# Pin placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Find the spine and the control band from the placed bank macros
set bottoms {}
foreach inst [instances_of $BANK_MACRO] {
  lappend bottoms [um [[$inst getBBox] yMin]]
}
set rows [lsort -real -unique $bottoms]
set macro_height [um [[[lindex [instances_of $BANK_MACRO] 0] getMaster] getHeight]]
set spine_low [expr {[lindex $rows 1] + $macro_height + $HALO_Y}]
set spine_high [expr {[lindex $rows 2] - $HALO_Y}]
set band_low [expr {[lindex $rows 3] + $macro_height + $HALO_Y}]
set band_high [expr {[um [[$block getCoreArea] yMax]] - $HALO_Y}]

# Collect the supply straps that close tracks to pins
proc strap_spans {layer_name horizontal} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} { continue }
        set margin [um [$layer getPitch]]
        if {$horizontal} {
          lappend spans [list [expr {[um [$box yMin]] - $margin}] [expr {[um [$box yMax]] + $margin}]]
        } else {
          lappend spans [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box xMax]] + $margin}]]
        }
      }
    }
  }
  return $spans
}

# List free pin slots, every PIN_TRACKS-th track of a layer between two coordinates
proc edge_slots {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set spans [strap_spans $layer_name $horizontal]
  set slots {}
  set count 0
  foreach track $tracks {
    set position [um $track]
    if {$position < $low || $position > $high} { continue }
    if {[incr count] % $::PIN_TRACKS != 1 && $::PIN_TRACKS > 1} { continue }
    set free 1
    foreach span $spans {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [list $position $layer_name]
    }
  }
  return $slots
}

# Spread pins evenly over the free slots of one edge stretch, in the order given
proc place_side {pins edge layers low high} {
  global die_width die_height
  set slots {}
  foreach layer $layers {
    set slots [concat $slots [edge_slots $layer $low $high]]
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $pins]
  if {$count > [llength $slots]} {
    error [format "pins: %d pins for %d slots on the %s edge, %.2f to %.2f um" $count [llength $slots] $edge $low $high]
  }
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]]
    lassign $slot position layer
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "flow: %4d pins on the %-5s edge %8.2f to %8.2f um, %4d slots on %s" \
    $count $edge $low $high [llength $slots] [join $layers " "]]
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc interleave {args} {
  set merged {}
  set length [llength [lindex $args 0]]
  for {set i 0} {$i < $length} {incr i} {
    foreach list $args {
      lappend merged [lindex $list $i]
    }
  }
  return $merged
}

proc without {names remove} {
  set kept {}
  foreach name $names {
    if {$name ni $remove} {
      lappend kept $name
    }
  }
  return $kept
}

# Interleave the row buses along the spine, with the control pins at its middle
proc spine_order {buses} {
  set data [interleave {*}$buses]
  set half [expr {[llength $data] / 2}]
  return [list [lrange $data 0 [expr {$half - 1}]] [lrange $data $half end]]
}

set l2_data [list [ports l2_req_data*] [ports l2_rsp_data*]]
lassign [spine_order $l2_data] west_low west_high
set west_control [without [ports l2_*] [concat {*}$l2_data]]
set west_spine [concat $west_low $west_control $west_high]

set array_data [list [ports arr_opa_data*] [ports arr_opb_data*] [ports arr_res_data*]]
lassign [spine_order $array_data] east_low east_high
set east_control [without [without [ports arr_*] [concat {*}$array_data]] [ports arr_cmd_*]]
set east_spine [concat $east_low $east_control $east_high]

set west_band [concat [ports snot_*] [ports disp_*]]
set east_band [ports arr_cmd_*]

# North: scan on the west, clocks and resets in the middle, AHB over the slave on the east
set core_x0 [um [[$block getCoreArea] xMin]]
set core_x1 [um [[$block getCoreArea] xMax]]
set span [expr {$core_x1 - $core_x0}]
set north_scan [concat scan_en test_mode [ports scan_in*] [ports scan_out*]]
set north_clock {rst_n clk hclk hresetn}
set north_bus [ports ahb_*]

place_side $west_spine west $SPINE_LAYERS $spine_low $spine_high
place_side $east_spine east $SPINE_LAYERS $spine_low $spine_high
place_side $west_band west $BAND_LAYER $band_low $band_high
place_side $east_band east $BAND_LAYER $band_low $band_high
place_side $north_scan north $NORTH_LAYER [expr {$core_x0 + 0.10 * $span}] [expr {$core_x0 + 0.40 * $span}]
place_side $north_clock north $NORTH_LAYER [expr {$core_x0 + 0.45 * $span}] [expr {$core_x0 + 0.52 * $span}]
place_side $north_bus north $NORTH_LAYER [expr {$core_x0 + 0.55 * $span}] [expr {$core_x0 + 0.95 * $span}]

# Check that every port has a place
set placed [concat $west_spine $east_spine $west_band $east_band $north_scan $north_clock $north_bus]
set missing [without [ports *] $placed]
if {[llength $missing] > 0 || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "pins: unplaced or doubly placed ports: $missing"
}

save_stage 4_pins
