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

# Clone each clock gate whose loads spread wider than a gate's reach
# A gate at the centroid of loads spread over the partition needs a deep
# subtree of its own, and the builder then delays every other branch to
# match that subtree. ENGINE_GATE_REACH_UM sets the reach; without it no gate
# is cloned. Loads are halved along the longer side of their box until each
# group fits the reach, and no group has fewer than ENGINE_GATE_MIN_GROUP
# loads. A clone has the gate's clock, enable and test enable, sits at the
# centroid of its group, and is sized by its fanout like the others. Inner
# gates are split first, so that an outer gate sees where they now stand.
set gate_reach 0.0
if {[info exists ::env(ENGINE_GATE_REACH_UM)] && $::env(ENGINE_GATE_REACH_UM) ne ""} {
  set gate_reach $::env(ENGINE_GATE_REACH_UM)
}
set gate_min_group 4
if {[info exists ::env(ENGINE_GATE_MIN_GROUP)] && $::env(ENGINE_GATE_MIN_GROUP) ne ""} {
  set gate_min_group $::env(ENGINE_GATE_MIN_GROUP)
}

proc gate_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_loads {loads reach min_group} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [clock_tree::pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {max($width, $height) <= $reach || [llength $loads] < 2 * $min_group} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [clock_tree::pin_xy $iterm] $index] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend high [lindex $item 1]
  }
  concat [split_loads $low $reach $min_group] [split_loads $high $reach $min_group]
}

proc gate_size {fanout} {
  if {$fanout <= 4} {
    return 2
  } elseif {$fanout <= 16} {
    return 3
  } elseif {$fanout <= 64} {
    return 4
  }
  return 5
}

proc place_at_centroid {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [clock_tree::pin_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  set box [$inst getBBox]
  $inst setLocation [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}] \
    [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
}

if {$gate_reach > 0} {
  set sinks [clock_tree::walk [$block findNet clk]]
  set by_level {}
  foreach inst $gates {
    lappend by_level [list [dict get $sinks [$inst getName]/CLK gates] $inst]
  }
  set clones 0
  set split 0
  foreach item [lsort -integer -decreasing -index 0 $by_level] {
    set inst [lindex $item 1]
    set groups [split_loads [gate_loads $inst] $gate_reach $gate_min_group]
    set out [[$inst findITerm GCLK] getNet]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$out getName]_clone_$index]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        $gate setPlacementStatus PLACED
        lappend gates $gate
        incr clones
      }
      $gate swapMaster [[ord::get_db] findMaster ICGx[gate_size [llength $group]]_ASAP7_75t_SL]
      place_at_centroid $gate $group
      incr index
    }
    if {$index > 1} {
      incr split
    }
  }
  puts "cts: $split gates with loads wider than $gate_reach um, $clones clones added"
}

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

# Buffer the enables that now drive several clones
if {$gate_reach > 0} {
  estimate_parasitics -placement
  repair_design -max_utilization 75
  detailed_placement
}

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

# Take delay buffers out of chains whose registers arrive late
# The builder delays each branch to the latest branch's mean by its own delay
# model, and overshoots it by up to a buffer: registers below delay chains
# came 20 to 40 ps later than the branches they were balanced to (run clk-5).
# ENGINE_TREE_TRIM_PS sets the arrival at SS to trim towards; without it
# nothing is trimmed. Chains are taken from the root down. Each loses the
# number of its last buffers that brings the mean of its registers nearest
# the target, and a chain below one already trimmed waits for the next pass.
proc clock_ss {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  sta::time_sta_ui [dict get $arrival clk SS]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_delay_buffer {inst} {
  expr {$inst ne "" && [string match delaybuf* [$inst getName]]}
}

proc delay_chains {} {
  global block
  set chains {}
  foreach inst [$block getInsts] {
    if {![is_delay_buffer $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {[is_delay_buffer [net_driver $input]] && [llength [$input getITerms]] == 2} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set last [lindex $chain end]
      set loads {}
      foreach iterm [[[$last findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $last} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [is_delay_buffer [lindex $loads 0]]} {
        lappend chain [lindex $loads 0]
      } else {
        break
      }
    }
    lappend chains [list [clock_ss [$inst getName]/A] $chain]
  }
  lsort -real -index 0 $chains
}

proc trim_delay_chains {target step} {
  # Arrivals at the tree's own pins exist once the clock is measured
  ::clock_arrival::measure clk
  set removed 0
  set moved {}
  foreach item [delay_chains] {
    set chain [lindex $item 1]
    set sinks [clock_tree::walk [[[lindex $chain end] findITerm Y] getNet]]
    set times {}
    set below_trimmed 0
    dict for {pin record} $sinks {
      set inst [[dict get $record iterm] getInst]
      if {[clock_tree::is_gate $inst] || [clock_tree::is_dummy $inst]} {
        continue
      }
      if {[dict exists $moved $pin]} {
        set below_trimmed 1
        break
      }
      lappend times [clock_ss $pin]
    }
    if {$below_trimmed || [llength $times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {min(int(floor(($mean - $target) / $step + 0.5)), [llength $chain])}]
    if {$count <= 0} {
      continue
    }
    dict for {pin record} $sinks {
      dict set moved $pin 1
    }
    foreach inst [lrange $chain end-[expr {$count - 1}] end] {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

if {[info exists ::env(ENGINE_TREE_TRIM_PS)] && $::env(ENGINE_TREE_TRIM_PS) ne ""} {
  # A BUFx12 delay buffer with its wire adds 19.5 ps at SS
  foreach pass {1 2} {
    set removed [trim_delay_chains $::env(ENGINE_TREE_TRIM_PS) 19.5]
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set times {}
    dict for {pin arrivals} $pins {
      lappend times [sta::time_sta_ui [dict get $arrivals SS]]
    }
    puts [format "cts: trim pass %d towards %.1f ps, %d delay buffers taken out, SS mean %.1f ps, from %.1f to %.1f ps" \
      $pass $::env(ENGINE_TREE_TRIM_PS) $removed [sta::time_sta_ui [dict get $means SS]] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Clock the SRAMs ahead of their registers
# Each SRAM gets a buffer on the ungated tree, on the net whose arrival at SS
# is nearest the register mean less the offset. The offset covers most of
# the SRAMs' 50 ps hold at FF, and hold repair buffers the rest. It is 35 ps,
# not the 40 ps of run clk-9, whose routed level store SRAM came 48 ps ahead
# of the mean and was the earliest sink of the flat skew at SS (104.6 ps).
set sram_offset 35.0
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
# No optimize_mirroring: in a build from an empty folder it turned cells
# otherwise than an earlier build had from equal inputs, and the router then
# routed a different block.
detailed_placement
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
