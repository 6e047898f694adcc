# Scan flop swap

# The scan twin of DFFHQNxN is SDFHxN. Both have D, CLK and QN, so the
# swap keeps every functional connection and adds SE and SI.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
set scan_en [$scan_en_term getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en
}

set swapped 0
set excluded 0
set missing 0
foreach inst [instances_of $SCAN_SOURCE] {
  set name [$inst getName]
  if {[matches_any $name $SCAN_EXCLUDE]} {
    incr excluded
    continue
  }
  regsub {^DFFHQN} [[$inst getMaster] getName] $SCAN_TARGET twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    incr missing
    puts "flow: no scan twin $twin_name for $name"
    continue
  }

  # Note the functional nets, then replace the cell under the same name
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
puts "flow: scan swap $swapped flops to $SCAN_TARGET, $excluded kept off the chains, $missing without a twin"
if {$missing > 0} {
  error "scan swap: $missing flops have no scan twin"
}

# Report the clock gates' test enables
set gated 0
set other {}
foreach inst [instances_of ICG*] {
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_en getName]} {
    incr gated
  } else {
    lappend other [$inst getName]
  }
}
puts "flow: clock gates with SE on scan_en: $gated, others: [llength $other]"
foreach name $other {
  puts "flow:   clock gate SE not on scan_en: $name"
}
