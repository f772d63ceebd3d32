# rdoq_engine clock tree

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
source $::env(FLOW_SCRIPTS)/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the net
# They get a branch of their own once the register tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    puts "cts: [$inst getName] taken off [[$iterm getNet] getName]"
    $iterm disconnect
    lappend srams $inst
  }
}

# Size the clock gates by their fanout
# Synthesis leaves every gate at ICGx1 in RVT, which is too slow for a tree
# that must balance gated branches against the free clock.
set gates {}
foreach inst [$block getInsts] {
  if {![clock_tree::is_gate $inst]} {
    continue
  }
  set fanout [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$fanout <= 4} {
    set size 2
  } elseif {$fanout <= 16} {
    set size 3
  } elseif {$fanout <= 64} {
    set size 4
  } else {
    set size 5
  }
  $inst swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_SL]
  lappend gates $inst
}
puts "cts: [llength $gates] clock gates sized in SLVT"

# Place each clock gate at the centroid of what it drives
# Placement leaves a gate near its enable logic, up to 76 um from its
# registers, and the builder then spends a subtree on the distance. Inner
# gates are moved first, so that an outer gate sees their new places.
set sinks [clock_tree::walk [$block findNet clk]]
clock_tree::gate_distances $sinks "cts: before moving the gates"
set by_level {}
foreach inst $gates {
  set record [dict get $sinks [$inst getName]/CLK]
  lappend by_level [list [dict get $record gates] $inst]
}
foreach item [lsort -integer -decreasing -index 0 $by_level] {
  set inst [lindex $item 1]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [clock_tree::pin_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
  $inst setLocation $x $y
}
detailed_placement
set sinks [clock_tree::walk [$block findNet clk]]
clock_tree::gate_distances $sinks "cts: after moving the gates"

# Derive the leaf clusters from the slew limit
# Leaf nets route on the signal layers (two thirds of their length on M2 and
# M3 in run engine-9), where the engine's routed leaves extracted at
# 51.9 ohm/um and 0.182 fF/um. A leaf may add 40 ps of slew at TT, which with
# the leaf buffer's own 20 ps keeps a sink under 45 ps before routing.
proc cluster_diameter {size pin_capacitance} {
  set resistance 0.0519
  set capacitance 0.182
  set elmore [expr {40.0 / log(9.0)}]
  set a [expr {$resistance * $capacitance / 2.0}]
  set b [expr {$resistance * $size * $pin_capacitance}]
  expr {int((-$b + sqrt($b * $b + 4.0 * $a * $elmore)) / (2.0 * $a))}
}
set cluster_size 16
set cluster_diameter [cluster_diameter $cluster_size 0.67]
puts "cts: register clusters of up to $cluster_size sinks within $cluster_diameter um"

# Gates, which the builder clusters as macros, have a 2.35 fF clock pin
set gate_cluster_size 4
set gate_cluster_diameter [cluster_diameter $gate_cluster_size 2.35]
puts "cts: gate clusters of up to $gate_cluster_size gates within $gate_cluster_diameter um"

# Build the tree
# Non-default rules are left off, since repair_timing after the tree can
# stop on the rule's vias (ODB-0445).
clock_tree_synthesis \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -macro_clustering_size $gate_cluster_size \
  -macro_clustering_max_diameter $gate_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# Legalize the tree buffers
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Clock the SRAMs ahead of their registers
# Each SRAM gets a buffer on the ungated tree, on the net whose arrival at SS
# is nearest the register mean less the offset. The 40 ps covers the SRAMs'
# 50 ps hold at FF without hold buffers on their write data.
set sram_offset 40.0
set sram_buffer BUFx8_ASAP7_75t_SL
set sram_buffer_delay 20.0
lassign [::clock_arrival::measure clk] name pins means
set target [expr {[sta::time_sta_ui [dict get $means SS]] - $sram_offset}]
set candidates {}
set queue [list [$block findNet clk]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![clock_tree::is_repeater $inst]} {
      continue
    }
    set out [clock_tree::output_net $inst]
    if {$out eq "NULL"} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
    lappend candidates [list $out [sta::time_sta_ui [dict get $arrival clk SS]] [clock_tree::pin_xy [$inst findITerm Y]]]
    lappend queue $out
  }
}
puts [format "cts: SRAM target %.1f ps at SS, %d tree nets to choose from" $target [llength $candidates]]

# Choose the tree net for an SRAM branch
# A wire adds about 1 ps for every 5 um at SS.
proc branch_source {pin candidates target delay} {
  global dbu
  lassign [clock_tree::pin_xy $pin] x y
  set best ""
  set best_error inf
  foreach candidate $candidates {
    lassign $candidate net arrival place
    set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($dbu)}]
    set error [expr {abs($arrival + $delay + $distance / 5.0 - $target)}]
    if {$distance <= 60.0 && $error < $best_error} {
      set best [linsert $candidate end $distance]
      set best_error $error
    }
  }
  return $best
}

# Branch each SRAM, then choose again with the branch's measured delay
set branches {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_[$inst getName]]
  set branch [odb::dbNet_create $block clknet_sram_[$inst getName]]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  dict set branches $inst [list $buffer $sram_buffer_delay]
}
foreach pass {1 2} {
  dict for {inst branch} $branches {
    lassign $branch buffer delay
    set pin [$inst findITerm clk]
    lassign [branch_source $pin $candidates $target $delay] net arrival place distance
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    lassign [clock_tree::pin_xy $pin] x y
    $buffer setLocation [expr {([lindex $place 0] + $x) / 2}] [expr {([lindex $place 1] + $y) / 2}]
    $buffer setPlacementStatus PLACED
    dict set branches $inst [list $buffer $delay $arrival $distance]
    puts [format "cts: pass %d, %s clocked from %s (%.1f ps at SS, %.1f um away)" $pass [$inst getName] \
      [$net getName] $arrival $distance]
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {inst branch} $branches {
    lassign $branch buffer delay arrival distance
    set measured [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise]
    set time [sta::time_sta_ui [dict get $measured clk SS]]
    puts [format "cts: pass %d, %s clock %.1f ps at SS against %.1f" $pass [$inst getName] $time $target]
    dict set branches $inst [list $buffer [expr {$time - $arrival - $distance / 5.0}]]
  }
}


# Report the tree at each corner
proc report_tree {stage} {
  global corners srams
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner $corners {
    set times {}
    dict for {pin arrivals} $pins {
      lappend times [dict get $arrivals $corner]
    }
    set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
    set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
    set mean [sta::time_sta_ui [dict get $means $corner]]
    puts [format "%s: %s insertion mean %.1f ps, from %.1f to %.1f ps over %d registers, spread %.1f ps" \
      $stage $corner $mean $low $high [llength $times] [expr {$high - $low}]]
    foreach inst $srams {
      set pin [get_pins [$inst getName]/clk]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set time [sta::time_sta_ui [dict get $arrival clk $corner]]
      puts [format "%s: %s %s clock %.1f ps, %.1f ps ahead of the mean, skew with the latest %.1f ps" \
        $stage $corner [$inst getName] $time [expr {$mean - $time}] [expr {$high - min($low, $time)}]]
    }
  }
  report_clock_skew
}
report_corners "cts: before repair"
report_tree "cts: tree"
set sinks [clock_tree::walk [$block findNet clk]]
clock_tree::gate_distances $sinks "cts: tree"
clock_tree::levels $sinks "cts: tree"

# Repair setup, then hold with margin at both corners
# Flat timing reads hold a few ps worse than the block alone, so hold is
# repaired to 10 ps.
set before [llength [get_cells -quiet hold*]]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -max_utilization 75
puts "cts: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers added"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "cts: after repair"
report_tree "cts: tree after repair"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"] \
  -format end -group_path_count 5

write_db $::env(OUTPUT)
puts "cts: wrote $::env(OUTPUT)"
