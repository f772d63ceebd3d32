# Nets that an ECO changed
#
# record_nets keeps each signal net's pins, with their cells' masters, places
# and orientations. drop_changed_wires then destroys the wires of every net
# that is new or whose record differs, so that the router routes them again
# and leaves the rest as they are.

proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

proc eco_signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

proc record_nets {block} {
  set record [dict create]
  foreach net [eco_signal_nets $block] {
    dict set record [$net getName] [eco_net_signature $net]
  }
  return $record
}

proc drop_changed_wires {block record} {
  set touched 0
  set new_nets 0
  foreach net [eco_signal_nets $block] {
    set name [$net getName]
    if {![dict exists $record $name]} {
      incr new_nets
    } elseif {[dict get $record $name] eq [eco_net_signature $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: $touched nets to route again ($new_nets of them new)"
  return $touched
}

# Give slow register clock pins a buffer of their own
# Pins whose slew is over limit_ps (the worst corner loaded) are grouped by
# net, and each group within 15 um of its first pin gets a buffer at the
# group's centre. By default the buffer is a BUFx4f fed from the same net, a
# stage below the others on it, which makes the group about 35 ps later at SS
# than the rest of its leaf (run clk-9: the 19 such buffers held the engine's
# latest registers). With sibling set to 1, a group whose net is driven by a
# clock buffer and drives only registers gets its BUFx4f fed from that
# buffer's own input net instead, beside the leaf's buffer, so that it
# arrives with the rest of its leaf; a group that holds every load of its net,
# or whose net is driven by a clock gate or also drives tree cells, stays a
# stage below.
# The new cells are placed but not legalized. Returns the number of buffers
# added.
proc sharpen_clock_pins {block limit_ps prefix {sibling 0}} {
  set slow [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow [[$iterm getNet] getName] $iterm
    }
  }
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set siblings 0
  dict for {net_name iterms} $slow {
    set net [$block findNet $net_name]
    # The leaf's driver, and the net that feeds it when it is a buffer
    # A net that also drives tree cells is a trunk, not a leaf: a group on
    # it stays a stage below, since its buffer's input can be levels earlier.
    set feed NULL
    set loads 0
    set trunk 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set feed [[$inst findITerm A] getNet]
        }
      } else {
        incr loads
        if {[regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]]} {
          set trunk 1
        }
      }
    }
    if {$trunk} {
      set feed NULL
    }
    while {[llength $iterms] > 0} {
      lassign [[lindex $iterms 0] getAvgXY] ok sx sy
      set group {}
      set rest {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $sx) + abs($y - $sy) <= 15 * $dbu} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set iterms $rest
      set cx 0
      set cy 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] ok x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      if {$sibling && $feed ne "NULL" && [llength $group] < $loads} {
        set inst [odb::dbInst_create $block $master ${prefix}_buffer_$added]
        [$inst findITerm A] connect $feed
        set loads [expr {$loads - [llength $group]}]
        incr siblings
      } else {
        set inst [odb::dbInst_create $block $master ${prefix}_buffer_$added]
        [$inst findITerm A] connect $net
      }
      set out_net [odb::dbNet_create $block ${prefix}_net_$added]
      $out_net setSigType CLOCK
      [$inst findITerm Y] connect $out_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out_net
      }
      $inst setLocation [expr {round($cx / [llength $group])}] [expr {round($cy / [llength $group])}]
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  puts "clock pins: [dict size $slow] clock nets with pins over $limit_ps ps, $added buffers added, $siblings of them beside their leaf's buffer"
  return $added
}

# Drop the wires of the nets of cells beside changed cells
# A pin next to a new or resized cell can lose every access point that its
# old wire allows, and the router then stops (DRT-1231). Each signal net of a
# cell in the same or an adjacent row within margin_um of a changed cell
# loses its wire too. changed is a list of instances. Clock nets keep their
# wires unless keep_clock is 0, as it is around a pin that stopped the router.
proc drop_neighbour_wires {block changed margin_um {keep_clock 1}} {
  set kept_types {POWER GROUND}
  if {$keep_clock} {
    lappend kept_types CLOCK
  }
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set dropped 0
  set seen [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      if {![dict exists $rows $y]} continue
      foreach entry [dict get $rows $y] {
        lassign $entry ex0 ex1 other
        if {$ex1 < $x0 || $ex0 > $x1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          # Clock nets keep their wires: routed again, a leaf net moves the
          # clock arrival of every register on it, and the repair's figures
          # no longer hold. The first ECO round left all hold at +8 ps or
          # more, and extraction then read -10.6 ps on a scan path with no
          # hold buffer, its capture clock 74 ps after its launch (run
          # engine-16).
          if {$net eq "NULL" || [$net getSigType] in $kept_types} continue
          set name [$net getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
          }
        }
      }
    }
  }
  puts "eco: $dropped more nets beside [llength $changed] changed cells to route again"
  return $dropped
}
