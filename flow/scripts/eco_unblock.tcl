# Drop the wires around pins the patch route could not reach, or around the markers it left

source $::env(FLOW_SCRIPTS)/eco_nets.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stuck {}
set marked_nets {}

# Find the cells of the pins named by DRT-1231
set log [open $::env(ROUTE_LOG)]
while {[gets $log line] >= 0} {
  if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco unblock: no cell $name"
    }
    lappend stuck $inst
  }
}
close $log

# Find the nets and cells at each marker of the router's last report
# A marker between a wire and the power grid, or between two wires, stayed
# through two more passes in run release-6 (25 markers in one spot of 12 by
# 5 um), so those nets and every cell within 1 um of the marker route again.
if {[info exists ::env(MARKER_REPORT)]} {
  set handle [open $::env(MARKER_REPORT)]
  set boxes {}
  while {[gets $handle line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend marked_nets $name
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
        [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
    }
  }
  close $handle
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend stuck $inst
        break
      }
    }
  }
  puts "eco unblock: [llength $boxes] markers, [llength $stuck] cells beside them"
}
if {[llength $stuck] == 0 && [llength $marked_nets] == 0} {
  error "eco unblock: the route log names no pin without access, and no marker is given"
}

# Drop every wire on the marked nets, and on those cells and the cells beside them
set dropped 0
foreach name [lsort -unique $marked_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
if {[llength $stuck] > 0} {
  incr dropped [drop_neighbour_wires $block $stuck 1.0 0]
}
puts "eco unblock: [llength $stuck] cells, $dropped nets to route again"
write_db $::env(INPUT)
