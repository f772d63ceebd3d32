# rdoq_engine supply drop ECO on the touch-up stage's result
#
# Moves every cell of the clock network (clock buffers, inverters and clock
# gates: each cell that drives a clock net) that stands on a rail end fed
# from one side (flow/scripts/rail_ends.tcl) to the nearest free sites on
# the fed side of its row's outermost strap pair, within a few rows of its
# place. A clock cell switches every cycle and draws about twenty times the
# current of an average cell, so those are the cells whose drop gathers on
# a one-sided rail; every other cell stays where it is. Sign-off's ir check
# judges the result.
#
# The moved cells' nets and the nets of the cells beside their new sites
# are routed again; flow/rdoq_engine/eco_ir.sh routes the patch in a fresh
# session, extracts it and keeps it only where its timing holds.

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
source $::env(FLOW_SCRIPTS)/eco_guides.tcl
source $::env(FLOW_SCRIPTS)/rail_ends.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
set_wire_parasitics
set out $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
file mkdir $out $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Rows searched above and below a moved cell's row
set reach_rows 6
if {[info exists ::env(IR_REACH_ROWS)]} {
  set reach_rows $::env(IR_REACH_ROWS)
}

remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
report_corners "eco ir: before"

# Clock cells on one-sided rail ends, more than 1.35 um beyond the strap
set rail_reach [expr {round(1.35 * $dbu)}]
set rows [rail_rows $block]
set vdd_straps [rail_straps $block VDD M5]
set vss_straps [rail_straps $block VSS M5]
set movers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} continue
  set end [rail_end_of $rows $vdd_straps $vss_straps $inst $rail_reach]
  if {$end eq ""} continue
  if {[lindex $end 0] eq "none"} {
    error "eco ir: [$inst getName] stands on a row that no strap pair crosses"
  }
  lappend movers [list $inst {*}$end]
}
puts "eco ir: [llength $movers] clock cells on rail ends fed from one side"

# Occupied intervals of each row, by lower edge
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free site nearest a target x in one row segment, with the cell's
# centre on the fed side of strap_x, or {} if none
proc free_site {taken segment y width side strap_x target site_width reach} {
  lassign $segment x0 x1
  set intervals {}
  if {[dict exists $taken $y]} {
    set intervals [lsort -integer -index 0 [dict get $taken $y]]
  }
  # Gaps between the occupied intervals
  set gaps {}
  set cursor $x0
  foreach interval $intervals {
    lassign $interval a b
    if {$b <= $x0 || $a >= $x1} continue
    if {$a > $cursor} {
      lappend gaps [list $cursor $a]
    }
    set cursor [expr {max($cursor, $b)}]
  }
  if {$cursor < $x1} {
    lappend gaps [list $cursor $x1]
  }
  set best {}
  set best_cost {}
  foreach gap $gaps {
    lassign $gap g0 g1
    # Sites of the row
    set lo [expr {$x0 + (($g0 - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set hi [expr {$x0 + (($g1 - $width - $x0) / $site_width) * $site_width}]
    if {$side eq "left"} {
      # Centre no more than reach left of the strap
      set min_x [expr {$strap_x - $reach - $width / 2}]
      set min_x [expr {$x0 + (($min_x - $x0 + $site_width - 1) / $site_width) * $site_width}]
      set lo [expr {max($lo, $min_x)}]
    } else {
      set max_x [expr {$strap_x + $reach - ($width + 1) / 2}]
      set max_x [expr {$x0 + (($max_x - $x0) / $site_width) * $site_width}]
      set hi [expr {min($hi, $max_x)}]
    }
    if {$lo > $hi} continue
    set want [expr {$target - $width / 2}]
    set x [expr {min(max($want, $lo), $hi)}]
    set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
    if {$x < $lo} {
      set x $lo
    }
    set cost [expr {abs($x + $width / 2 - $target)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $x
      set best_cost $cost
    }
  }
  return $best
}

set record [record_nets $block]
global_route -start_incremental
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved {}
foreach entry $movers {
  lassign $entry inst side strap_x
  set box [$inst getBBox]
  set width [$box getDX]
  set y [$box yMin]
  set old_x [$box xMin]
  # Rows nearest first; the cost is the distance from the strap plus the
  # rows crossed
  set best {}
  set best_cost {}
  for {set step 0} {$step <= $reach_rows} {incr step} {
    foreach dy [lsort -unique [list $step [expr {-$step}]]] {
      set row_y [expr {$y + $dy * $row_height}]
      set segment [rail_row_at $rows $strap_x $row_y]
      if {$segment eq ""} continue
      set x [free_site $taken $segment $row_y $width $side $strap_x $strap_x $site_width $rail_reach]
      if {$x eq ""} continue
      set cost [expr {abs($x + $width / 2 - $strap_x) + abs($dy) * $row_height}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $x $row_y [lindex $segment 2]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco ir: no free site for [$inst getName] within $reach_rows rows"
  }
  lassign $best new_x new_y orient
  # Free the old interval and take the new one
  set kept {}
  foreach interval [dict get $taken $y] {
    if {$interval ne [list $old_x [$box xMax]]} {
      lappend kept $interval
    }
  }
  dict set taken $y $kept
  dict lappend taken $new_y [list $new_x [expr {$new_x + $width}]]
  $inst setOrient $orient
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  puts [format "eco ir: %s (%s) from (%.3f, %.3f) to (%.3f, %.3f), %s end, strap at %.3f um" \
    [$inst getName] [[$inst getMaster] getName] [expr {$old_x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $side [expr {$strap_x / double($dbu)}]]
  lappend moved $inst
}
puts "eco ir: [llength $moved] cells moved"
check_placement -verbose

# Route again the moved cells' nets and those of the cells beside them
drop_changed_wires $block $record
drop_neighbour_wires $block $moved 0.0
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_ir.rpt
straighten_guides $block {M1 M2 M3 M4 M5} 2.0 6 40.0

write_db $out/6_1_repair.odb
puts "eco ir: wrote $out/6_1_repair.odb"
