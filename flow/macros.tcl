# Macro placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Map each bank macro to its bank and half from the hierarchical name
set banks [instances_of $BANK_MACRO]
if {[llength $banks] != 16} {
  error "macros: expected 16 $BANK_MACRO, found [llength $banks]"
}
set slots {}
foreach inst $banks {
  set name [$inst getName]
  if {![regexp {bank[^0-9.]{0,3}([0-9]+)} $name -> bank] || $bank > 7} {
    error "macros: no bank index in $name"
  }
  if {[regexp {(low|lo)([^a-z]|$)} $name]} {
    set half low
  } elseif {[regexp {(high|hi)([^a-z]|$)} $name]} {
    set half high
  } elseif {[regexp {sram[^0-9.]{0,3}([01])} $name -> index]} {
    set half [expr {$index ? "high" : "low"}]
  } else {
    error "macros: no half in $name"
  }
  if {[dict exists $slots $bank,$half]} {
    error "macros: bank $bank $half twice ($name)"
  }
  dict set slots $bank,$half $inst
}

set master [[lindex $banks 0] getMaster]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]

# Columns C0 | ch1 | C1 || C2 | ch2 | C3, the outer ones flush with the core
set c0 [snap_up $core_x0 $MACRO_GRID_X]
set c3 [snap_down [expr {$core_x1 - $macro_width}] $MACRO_GRID_X]
set gap $PAIR_GAP
set channel [expr {($c3 - $c0 - 3 * $macro_width - $gap) / 2.0}]
if {$channel < $CHANNEL_MIN} {
  error [format "macros: channels of %.2f um are under %.1f um, so the outline is too narrow" $channel $CHANNEL_MIN]
}

# Give width beyond the widest channels to edge strips that can hold taps, else to the blocked gap
if {$channel > $CHANNEL_MAX} {
  set extra [expr {2 * ($channel - $CHANNEL_MAX)}]
  set channel $CHANNEL_MAX
  if {$extra / 2 >= $MIN_STRIP + $HALO_X} {
    set c0 [snap_up [expr {$c0 + $extra / 2}] $MACRO_GRID_X]
    set c3 [snap_down [expr {$c3 - $extra / 2}] $MACRO_GRID_X]
  } elseif {$extra >= $MIN_STRIP + $HALO_X} {
    set c0 [snap_up [expr {$c0 + $extra}] $MACRO_GRID_X]
  } else {
    set gap [expr {$gap + $extra}]
  }
}
set c1 [snap_down [expr {$c0 + $macro_width + $channel}] $MACRO_GRID_X]
set c2 [snap_up [expr {$c3 - $channel - $macro_width}] $MACRO_GRID_X]
set columns [list $c0 $c1 $c2 $c3]
set orients {MY R0 MY R0}

# Rows 0 and 1 on the south edge, the spine, rows 2 and 3, the control band
set row0 [snap_up $core_y0 $MACRO_GRID_Y]
set row1 [snap_up [expr {$row0 + $macro_height}] $MACRO_GRID_Y]
set row2 [snap_up [expr {$row1 + $macro_height + $SPINE_HEIGHT}] $MACRO_GRID_Y]
set row3 [snap_up [expr {$row2 + $macro_height}] $MACRO_GRID_Y]
set rows [list $row0 $row1 $row2 $row3]
set band [expr {$row3 + $macro_height}]
if {$band + 2 * 28.0 >= $core_y1} {
  error "macros: the control band above [format %.2f $band] um is too short"
}

# Place bank k in row k mod 4 of ch1 (banks 0 to 3) or ch2 (banks 4 to 7)
for {set bank 0} {$bank < 8} {incr bank} {
  set pair [expr {$bank / 4}]
  set y [lindex $rows [expr {$bank % 4}]]
  foreach half {low high} {
    set column [expr {2 * $pair + ($half eq "high")}]
    set inst [dict get $slots $bank,$half]
    place_macro -macro_name [$inst getName] \
      -location [list [lindex $columns $column] $y] \
      -orientation [lindex $orients $column]
    $inst setPlacementStatus FIRM
  }
}

# Stack the queue register files in the control band near the dispatch pins
set queues [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $QUEUE_MACRO]]
set queue_height [um [[[lindex $queues 0] getMaster] getHeight]]
set stack [expr {[llength $queues] * $queue_height + ([llength $queues] - 1) * $QUEUE_GAP}]
set y [snap_up [expr {($band + $core_y1 - $stack) / 2}] $MACRO_GRID_Y]
set x [snap_up [expr {$core_x0 + $QUEUE_OFFSET_X}] $MACRO_GRID_X]
foreach inst $queues {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [snap_up [expr {$y + $queue_height + $QUEUE_GAP}] $MACRO_GRID_Y]
}

# Block the gap between C1 and C2 over both macro pairs
foreach bottom [list $row0 $row2] {
  set top [expr {$bottom + [lindex $rows 1] - $row0 + $macro_height}]
  create_blockage -region [list [expr {$c1 + $macro_width}] $bottom $c2 $top]
}

puts "flow: macro field"
puts [format "  columns x  %s" [join [lmap x $columns {format %.3f $x}] " "]]
puts [format "  channels   ch1 %.3f ch2 %.3f, C1-C2 gap %.3f um" \
  [expr {$c1 - $c0 - $macro_width}] [expr {$c3 - $c2 - $macro_width}] [expr {$c2 - $c1 - $macro_width}]]
puts [format "  rows y     %s" [join [lmap y $rows {format %.3f $y}] " "]]
puts [format "  spine      %.3f to %.3f um (%.2f um)" [expr {$row1 + $macro_height}] $row2 [expr {$row2 - $row1 - $macro_height}]]
puts [format "  band       %.3f to %.3f um (%.2f um)" $band $core_y1 [expr {$core_y1 - $band}]]
foreach inst [concat $banks $queues] {
  set box [$inst getBBox]
  puts [format "  %-48s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

save_stage 2_macros
