# Floorplan and scan targets of the placed partition

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Measure utilization at the start of placement
if {$::env(STAGE) eq "start"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
  # Judge against the placement density
  # The outline is fixed by the plan at 54% for the first netlist, so a later
  # netlist moves the start. It must stay below the density that placement
  # spreads to, or the placer has no room.
  set density $::env(PLACE_DENSITY)
  puts [format "start utilization %.3f (the plan's outline was sized at 0.54)" $start_utilization]
  if {$start_utilization < $density} {
    pass [format "start utilization %.3f below the placement density %.2f" $start_utilization $density]
  } else {
    fail [format "start utilization %.3f, at or above the placement density %.2f" $start_utilization $density]
  }
  if {$failures == 0} {
    puts "FLOORPLAN CHECK PASS (start)"
    exit 0
  }
  puts "FLOORPLAN CHECK FAIL ($failures, start)"
  exit 1
}

# Collect the macros
set macros {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match "DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
    incr flops
    if {![string match "SDF*" [$master getName]]} {
      lappend plain_flops [$inst getName]
    }
  }
}

# Check the SRAMs: placed, fixed, mirrored and flush with the outer edge
set expected_macros [split $::env(MACROS) " "]
if {[llength $macros] != [llength $expected_macros]} {
  fail "[llength $macros] macros placed, [llength $expected_macros] expected"
}
set outer_edge_found 0
foreach inst $macros {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  if {$status ne "FIRM" && $status ne "LOCKED"} {
    fail "macro $name status $status, expected FIRM or LOCKED"
  }
  if {[$inst getOrient] ne $::env(MACRO_ORIENT)} {
    fail "macro $name orientation [$inst getOrient], expected $::env(MACRO_ORIENT) so that its pins face the spine"
  } else {
    pass "macro $name orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] == [$core xMin]} {
    set outer_edge_found 1
  }
}
if {$outer_edge_found} {
  pass "an SRAM is flush with the outer edge"
} else {
  fail "no SRAM is flush with the outer (west) edge"
}

# Check the keep-out around each macro
set keepout [expr {round($::env(KEEPOUT_UM) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [[$other getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      incr intruders
    }
  }
  if {$intruders == 0} {
    pass "keep-out of $::env(KEEPOUT_UM) um around [$inst getName] is clear"
  } else {
    fail "$intruders cells inside the $::env(KEEPOUT_UM) um keep-out of [$inst getName]"
  }
}

# Check the pins: all on the spine-facing edge, on the pin layer
set wrong_side 0
set wrong_layer 0
set clock_offset -1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ne $::env(PIN_LAYER)} {
        incr wrong_layer
      }
      set on_edge 0
      switch $::env(PIN_SIDE) {
        east { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
        west { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
      }
      if {!$on_edge} {
        incr wrong_side
      }
      if {[$bterm getName] eq "clk"} {
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
        set clock_offset [um [expr {abs(([$shape yMin] + [$shape yMax]) / 2 - $middle)}]]
      }
    }
  }
}
if {$wrong_side == 0} {
  pass "every pin on the $::env(PIN_SIDE) edge"
} else {
  fail "$wrong_side pin shapes off the $::env(PIN_SIDE) edge"
}
if {$wrong_layer == 0} {
  pass "every pin on $::env(PIN_LAYER)"
} else {
  fail "$wrong_layer pin shapes not on $::env(PIN_LAYER)"
}
if {$clock_offset >= 0 && $clock_offset <= 2.0} {
  pass [format "clk %.2f um from the middle of the edge" $clock_offset]
} else {
  fail "clk is not within 2 um of the middle of the edge"
}

# Check the scan flops
if {[llength $plain_flops] == 0} {
  pass "all $flops flops are scan flops"
} else {
  fail "[llength $plain_flops] of $flops flops are not scan flops, first [lindex $plain_flops 0]"
}

# Check the routing layers of the flow against the limits
set limits [open $::env(LIMITS) r]
set top_layer ""
foreach line [split [read $limits] "\n"] {
  regexp {^top_layer\s*=\s*"(\w+)"} $line -> top_layer
}
close $limits
set flow_top [lindex [split $::env(ROUTING_LAYERS) "-"] 1]
if {$top_layer ne "" && $flow_top eq $top_layer} {
  pass "flow routes up to $flow_top, as the limits allow"
} else {
  fail "flow routes up to $flow_top, limits give '$top_layer'"
}

# Check placement legality
set placed_failures [catch {check_placement} message]
if {$placed_failures == 0} {
  pass "check_placement is clean"
} else {
  fail "check_placement: $message"
}

if {$failures == 0} {
  puts "FLOORPLAN CHECK PASS"
} else {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
