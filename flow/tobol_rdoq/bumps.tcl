# tobol_rdoq bump feed points

read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find the M9 straps of each supply net
proc straps {net_name} {
  global block dbu
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box xMax] - [$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return [lsort -real -index 0 -unique $found]
}

# Find the spine between the engines
set spine_west 0.0
set spine_east $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rdoq_engine"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {double([$box xMin]) / $dbu}]
  set east [expr {double([$box xMax]) / $dbu}]
  if {$east < $die_width / 2} {
    set spine_west [expr {max($spine_west, $east)}]
  } else {
    set spine_east [expr {min($spine_east, $west)}]
  }
}
puts [format "bumps: spine from %.3f to %.3f um" $spine_west $spine_east]

# Lay out the bump sites
# Sites stand on a 25 um grid centred on the die, in columns 12.5 um either
# side of the centre line. Over the engines only every other row is used, so
# each rail has a bump every 50 um with the rails in alternate columns. The
# banks draw most of the current on a small area, so every site over the
# spine has a bump, and the rails alternate along each column as well.
set pitch 25.0
set pad 16.0
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set first_column [expr {-int(floor(($centre_x - 12.5 - $pad / 2) / $pitch))}]
set first_row [expr {-int(floor(($centre_y - $pad / 2) / $pitch))}]
set sites {}
for {set column $first_column} {1} {incr column} {
  set x [expr {$centre_x - 12.5 + $column * $pitch}]
  if {$x + $pad / 2 > $die_width} {
    break
  }
  set in_spine [expr {$x - $pad / 2 >= $spine_west && $x + $pad / 2 <= $spine_east}]
  for {set row $first_row} {1} {incr row} {
    set y [expr {$centre_y + $row * $pitch}]
    if {$y + $pad / 2 > $die_height} {
      break
    }
    if {!$in_spine && $row % 2 != 0} {
      continue
    }
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    lappend sites [list $net_name $x $y]
  }
}

# Feed each pad's straps
# A pad is moved to the nearest point midway between two straps of its net,
# so that both lie wholly under it. Each of them is fed at five points along
# the pad.
set output [open $::env(OUTPUT) w]
foreach net_name {VDD VSS} {
  set strap_list [straps $net_name]
  set points {}
  set bumps 0
  set fed_straps 0
  foreach site $sites {
    lassign $site site_net x y
    if {$site_net ne $net_name} {
      continue
    }
    incr bumps

    set pad_x $x
    set nearest inf
    foreach left [lrange $strap_list 0 end-1] right [lrange $strap_list 1 end] {
      set middle [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
      if {abs($middle - $x) < $nearest} {
        set nearest [expr {abs($middle - $x)}]
        set pad_x $middle
      }
    }

    foreach strap $strap_list {
      lassign $strap strap_x strap_width low high
      if {abs($strap_x - $pad_x) + $strap_width / 2 > $pad / 2} {
        continue
      }
      incr fed_straps
      foreach step {-7.0 -3.5 0.0 3.5 7.0} {
        set point_y [expr {$y + $step}]
        if {$point_y > $low && $point_y < $high} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
  puts "bumps: $net_name has $bumps bumps on $fed_straps strap crossings, [llength $points] feed points"
  if {$fed_straps < 2 * $bumps} {
    error "bumps: some $net_name pads do not cover two straps"
  }
  puts $output "sources.$net_name = \["
  foreach point $points {
    puts $output "  $point,"
  }
  puts $output "\]"
}
close $output
puts "bumps: wrote $::env(OUTPUT)"
