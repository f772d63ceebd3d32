# Threshold flavour swaps in an ECO

# The three threshold flavours of an ASAP7 cell share outline and pin shapes,
# so a cell that only changed flavour keeps its wires. In run release-6 the
# closing round's setup repair had swapped seven cells among the engine's
# ctx_cost inputs, and routing their nets and their neighbours' again left
# 25 markers in that spot.
proc eco_footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {_ASAP7_75t} footprint
  return $footprint
}

# Take the nets whose pins differ from the record only by flavour as unchanged
proc keep_flavour_swaps {block record} {
  set kept 0
  foreach net [eco_signal_nets $block] {
    set name [$net getName]
    if {![dict exists $record $name]} continue
    set now [eco_net_signature $net]
    set was [dict get $record $name]
    if {$now eq $was || [llength $now] != [llength $was]} continue
    set same 1
    foreach a $now b $was {
      lset a 2 [eco_footprint [lindex $a 2]]
      lset b 2 [eco_footprint [lindex $b 2]]
      if {$a ne $b} {
        set same 0
        break
      }
    }
    if {$same} {
      dict set record $name $now
      incr kept
    }
  }
  puts "eco: $kept nets differ only by threshold flavour and keep their wires"
  return $record
}
