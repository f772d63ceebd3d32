# Rail ends fed from one side
#
# The M1 and M2 rails of a row are fed by the M5 straps that cross the row,
# through the via stacks at each crossing. Between two straps a cell draws
# from both sides; beyond the outermost strap of a row, where the row ends
# at a macro's halo, the rail is fed from one side only, over up to 3.6 um
# of rail in this floorplan (right of the level store's SRAM, rows from
# 46.55 um, first VDD strap at 50.17 um). A cell that draws much current
# there drops its rail furthest: in run release-8 the two level-1 buffers
# of one gated clock of lane 0 stood at the left end of two rows that share
# one VDD rail, 3.1 um from the strap, and sign-off read 0.551% of drop on
# VDD there against the partition's 0.5%, with 0.13 mV on average.
#
# rail_straps returns the x centres (dbu) of the M5 straps of a supply net.
# rail_end_of returns, for a placed cell, {side strap_x} when the cell's
# centre lies more than reach (dbu) beyond the outermost strap pair of its
# row (side is left or right, strap_x the centre of the outer strap of that
# pair), and {} otherwise. Between two straps 5.4 um apart a cell is at most
# 2.7 um from each and is fed from both sides, which makes half of that
# length of one-sided rail; a cell up to 1.35 um beyond its row's last strap
# therefore draws over no more rail than the midpoint of a span.

proc rail_straps {block net_name layer_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "rail ends: no net $net_name"
  }
  set xs {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      # Upright straps only
      if {[$box getDY] <= [$box getDX]} continue
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "rail ends: no $layer_name strap on $net_name"
  }
  return [lsort -integer -unique $xs]
}

# Rows indexed by their lower edge: {xMin xMax orient}
proc rail_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $row]
  }
  return $rows
}

# The row segment that holds a point, or {}
proc rail_row_at {rows x y} {
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x <= $x1} {
      return $segment
    }
  }
  return {}
}

# The straps that cross a row segment
proc rail_straps_over {straps x0 x1} {
  set over {}
  foreach x $straps {
    if {$x >= $x0 && $x <= $x1} {
      lappend over $x
    }
  }
  return $over
}

# {side strap_x} for a cell beyond its row's outermost straps, else {}.
# Both nets' straps count: a cell beyond the first VSS strap or the first
# VDD strap of its row's end is fed from one side on that rail.
proc rail_end_of {rows vdd_straps vss_straps inst reach} {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set segment [rail_row_at $rows $cx [$box yMin]]
  if {$segment eq ""} {
    return {}
  }
  lassign $segment x0 x1
  set vdd [rail_straps_over $vdd_straps $x0 $x1]
  set vss [rail_straps_over $vss_straps $x0 $x1]
  if {[llength $vdd] == 0 || [llength $vss] == 0} {
    return [list none 0]
  }
  set first [expr {max([lindex $vdd 0], [lindex $vss 0])}]
  set last [expr {min([lindex $vdd end], [lindex $vss end])}]
  if {$cx < $first - $reach} {
    return [list left $first]
  }
  if {$cx > $last + $reach} {
    return [list right $last]
  }
  return {}
}
