# tobol_rdoq clock H-tree and register trees

source $::env(FLOW_SCRIPTS)/corners.tcl

source flow/tobol_rdoq/engine_libs.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
file mkdir $reports

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Find the die centre, the rows' grid and the clock port
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set clock_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts [format "htree: die centre %.3f %.3f um, clk port at x %.3f um" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [expr {double([$port_box xMin]) / $dbu}]]

# Take every sink off the clock port's net
# Engines go to their taps, registers to the fifth branch, and the banks
# wait until the register tree is built.
set engines {}
set banks {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "rdoq_engine"} {
    lappend engines $iterm
  } elseif {[$master isBlock]} {
    lappend banks $iterm
  } else {
    lappend registers $iterm
  }
  $iterm disconnect
}
set bank_count [llength [lsort -unique [lmap iterm $banks {[$iterm getInst] getName}]]]
puts "htree: [llength $engines] engines, $bank_count banks ([llength $banks] clock pins), [llength $registers] registers on clk"
if {[llength $engines] != 4 || $bank_count != 8} {
  error "htree: expected 4 engines and 8 banks on clk"
}

proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Place a tree buffer with its lower left corner on the site grid
# Every tree buffer is the same cell, so mirrored places give mirrored
# loads and drives.
set tree_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tree_width [$tree_master getWidth]
proc add_tree_buffer {name x y} {
  global block tree_master core site_width row_height
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set buffer [odb::dbInst_create $block $tree_master $name]
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $y} {
      $buffer setOrient [$row getOrient]
      break
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  return $buffer
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Lay out the trunk and the H
# The root stands under the clk port and the centre buffer just north of
# the core reset fence at the die centre. The arms stand in the channels
# between the engines and the spine, level with the centre, and each tap
# stands 2.5 um from its engine's clk pin, outside the engine's halo.
set tap_gap [um 2.5]
set arm_gap [um 5.0]
set root [add_tree_buffer htree_root [expr {$centre_x - $tree_width / 2}] \
  [expr {[$core yMax] - 6 * $row_height}]]
set centre [add_tree_buffer htree_centre [expr {$centre_x - $tree_width / 2}] \
  [expr {$centre_y + [um 1.62]}]]
set own [add_tree_buffer htree_own [expr {$centre_x - $tree_width / 2}] \
  [expr {$centre_y - [um 1.62] - $row_height}]]
set taps {}
set arms {}
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $engines] {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {$pin_x < $centre_x} {
    set side west
    set tap_x [expr {$pin_x + $tap_gap}]
    set arm_x [expr {$pin_x + $arm_gap}]
  } else {
    set side east
    set tap_x [expr {$pin_x - $tap_gap - $tree_width}]
    set arm_x [expr {$pin_x - $arm_gap - $tree_width}]
  }
  set tap [add_tree_buffer htree_tap_$name $tap_x [expr {$pin_y - $row_height / 2}]]
  dict set taps $name [list $tap $iterm $side]
  if {![dict exists $arms $side]} {
    dict set arms $side [add_tree_buffer htree_arm_$side $arm_x [expr {$centre_y - $row_height / 2}]]
  }
}

# Connect the tree
# The H-tree nets keep the default rule. With double width and spacing, the
# router left about 50 Rect Only markers on their M6 and M7 wires that no
# later iteration cleared.
[$root findITerm A] connect $clock_net
set trunk [clock_net htree_trunk]
[$root findITerm Y] connect $trunk
[$centre findITerm A] connect $trunk
set bar [clock_net htree_bar]
[$centre findITerm Y] connect $bar
[$own findITerm A] connect $bar
dict for {side arm} $arms {
  [$arm findITerm A] connect $bar
  [$arm findITerm Y] connect [clock_net htree_arm_$side]
}
dict for {name entry} $taps {
  lassign $entry tap iterm side
  [$tap findITerm A] connect [$block findNet htree_arm_$side]
  set tap_net [clock_net htree_tap_$name]
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
}
set own_net [clock_net htree_own]
[$own findITerm Y] connect $own_net
foreach iterm $registers {
  $iterm connect $own_net
}

# Legalize the cells around the tree buffers
# The tree buffers are placed FIRM on rows in their rows' orientation, so the
# other cells make way and the mirrored places hold.
detailed_placement
set tree_buffers [concat [list $root $centre $own] [dict values $arms] [lmap entry [dict values $taps] {lindex $entry 0}]]
foreach buffer $tree_buffers {
  lassign [$buffer getLocation] x y
  puts [format "htree: %s at %.3f %.3f um (%+.3f um from the centre line)" [$buffer getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($x + $tree_width / 2 - $centre_x) / $dbu}]]
}

# Build the register trees below the fifth branch and on pclk
# Only these nets are listed, so the H-tree above them is kept as it is.
clock_tree_synthesis \
  -clk_nets [list htree_own pclk] \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none
detailed_placement
estimate_parasitics -placement

# Time on the built tree
# The constraints are read again so that the port budgets count from the
# mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Measure the taps and the top's registers
# Arrivals are the mean of early and late, as the port budgets count them.
proc arrivals_at {pin} {
  sta::worst_slack_cmd max
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
}

proc tap_arrivals {} {
  global taps
  set found {}
  dict for {name entry} $taps {
    dict set found $name [arrivals_at [sta::find_pin $name/clk]]
  }
  return $found
}

proc register_means {} {
  lassign [::clock_arrival::measure clk] name pins means
  return $means
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Pad the fifth branch until the top's registers meet the engines' mean
# The target is the mean tap arrival plus the engine's own latency at SS.
# insert_buffer on htree_own puts each buffer between the previous one and
# the root of the top's tree, so htree_pad_0 arrives first and htree_own
# last, and every top register is delayed alike.
set delay_master BUFx2_ASAP7_75t_L
set padding 0
proc pad_top_tree {} {
  global delay_master padding centre_x centre_y dbu engine_internal
  set tap_mean [mean_of [lmap entry [dict values [tap_arrivals]] {ps [dict get $entry SS]}]]
  set target [expr {$tap_mean + [dict get $engine_internal SS]}]
  set step 20.0
  while {1} {
    set top_mean [ps [dict get [register_means] SS]]
    set short [expr {$target - $top_mean}]
    puts [format "htree: top registers %.1f ps at SS, engines %.1f ps, %.1f ps short after %d pad buffers" \
      $top_mean $target $short $padding]
    if {$short < $step / 2 || $padding >= 40} {
      return
    }
    insert_buffer -buffer_cell $delay_master -net htree_own \
      -location [list [expr {double($centre_x) / $dbu + 1.0}] [expr {double($centre_y) / $dbu - 3.0 - 0.27 * $padding}]] \
      -buffer_name htree_pad_$padding -net_name htree_pad_$padding
    incr padding
    estimate_parasitics -placement
    set step [expr {max(5.0, $short - ($target - [ps [dict get [register_means] SS]]))}]
  }
}
foreach corner $corners {
  dict set engine_internal $corner [engine_latency $corner]
  puts [format "htree: engine tap to register %.1f ps at %s" [dict get $engine_internal $corner] $corner]
}
pad_top_tree
detailed_placement
estimate_parasitics -placement

# Hang the banks 50 ps ahead of the registers
# All bank clock pins hang from one BUFx12f root beside the chain, with a
# BUFx4 leaf beside each bank's clock pins (insert_buffer -load_pins), so the
# pad chain sees one light load. The root's input then moves along the chain,
# whose stages are about 18 ps apart, until the banks' mean is within half a
# stage of the target.
set top_mean [ps [dict get [register_means] SS]]
set bank_target [expr {$top_mean - 50.0}]
set chain {}
set net [[$own findITerm Y] getNet]
while {$net ne "NULL"} {
  lappend chain $net
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match htree_pad_* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
set chain_times [lmap net $chain {ps [dict get [arrivals_at [pin_of [$net getFirstOutput]]] SS]}]
set stage [expr {([lindex $chain_times end] - [lindex $chain_times 0]) / max(1, [llength $chain] - 1)}]
puts [format "htree: pad chain from %.1f to %.1f ps over %d nets, %.1f ps a stage" \
  [lindex $chain_times 0] [lindex $chain_times end] [llength $chain] $stage]

set index 0
foreach iterm $banks {
  $iterm connect [lindex $chain $index]
}
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap iterm $banks {pin_of $iterm}] \
  -location [list [expr {double($centre_x) / $dbu - 3.0}] [expr {double($centre_y) / $dbu - 3.0}]] \
  -buffer_name bank_clock_root -net_name bank_clock_root
set bank_root [[[[lindex $banks 0] getNet] getFirstOutput] getInst]

set bank_pins {}
foreach iterm $banks {
  dict lappend bank_pins [[$iterm getInst] getName] $iterm
}
set bank_index 0
dict for {name iterms} $bank_pins {
  estimate_parasitics -placement
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set side [expr {$x < $centre_x ? 1.5 : -1.5}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap iterm $iterms {pin_of $iterm}] \
    -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] \
    -buffer_name bank_clock_$bank_index -net_name bank_clock_$bank_index
  incr bank_index
}
estimate_parasitics -placement

proc bank_times {} {
  global bank_pins
  set times {}
  dict for {name iterms} $bank_pins {
    lappend times [ps [dict get [arrivals_at [pin_of [lindex $iterms 0]]] SS]]
  }
  return $times
}
for {set round 0} {$round < 4} {incr round} {
  set bank_mean [mean_of [bank_times]]
  set wanted [expr {max(0, min([llength $chain] - 2, $index + round(($bank_target - $bank_mean) / $stage)))}]
  puts [format "htree: banks %.1f ps at SS from chain net %d, target %.1f ps" $bank_mean $index $bank_target]
  if {$wanted == $index} {
    break
  }
  set input [$bank_root findITerm A]
  $input disconnect
  $input connect [lindex $chain $wanted]
  set index $wanted
  estimate_parasitics -placement
}
# Delay the whole bank branch when the chain ends too early
# The register tree below htree_own is slower than the bank root and leaf,
# so the last chain net can still be too early. BUFx2 stages then go in
# ahead of the bank root.
set extra 0
while {[mean_of [bank_times]] < $bank_target - $stage / 2 && $extra < 8} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [pin_of [$bank_root findITerm A]]] \
    -location [list [expr {double($centre_x) / $dbu - 3.0}] [expr {double($centre_y) / $dbu - 4.0 - 0.27 * $extra}]] \
    -buffer_name bank_clock_delay_$extra -net_name bank_clock_delay_$extra
  incr extra
  estimate_parasitics -placement
}
set times [bank_times]
puts "htree: $extra delay buffers ahead of the bank root"
puts [format "htree: banks from %.1f to %.1f ps at SS, %.1f ps ahead of the registers on average" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$top_mean - [mean_of $times]}]]

# Pad again for the banks' load on the chain
pad_top_tree
detailed_placement
estimate_parasitics -placement

# Report the tree at each corner
# Engine registers are taken as their tap plus the engine's own latency, so
# the flat insertion and skew below rest on the engine's figures.
proc report_tree {stage} {
  global corners engine_internal banks
  set tap_times [tap_arrivals]
  lassign [::clock_arrival::measure clk] name pins means
  set lines {}
  foreach corner $corners {
    set taps_at [lmap entry [dict values $tap_times] {ps [dict get $entry $corner]}]
    set tap_low [tcl::mathfunc::min {*}$taps_at]
    set tap_high [tcl::mathfunc::max {*}$taps_at]
    set times {}
    dict for {pin arrivals} $pins {
      lappend times [ps [dict get $arrivals $corner]]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set engine_mean [expr {[mean_of $taps_at] + [dict get $engine_internal $corner]}]
    set bank_times {}
    foreach iterm $banks {
      set pin [pin_of $iterm]
      lappend bank_times [ps [dict get [arrivals_at $pin] $corner]]
    }
    lappend lines [format "%s: %s taps %.1f to %.1f ps (spread %.1f ps), engine registers about %.1f ps" \
      $stage $corner $tap_low $tap_high [expr {$tap_high - $tap_low}] $engine_mean]
    lappend lines [format "%s: %s top registers %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, over %d registers" \
      $stage $corner $low $high [ps [dict get $means $corner]] [expr {$high - $low}] [llength $times]]
    lappend lines [format "%s: %s banks %.1f to %.1f ps, %.1f ps ahead of the top's mean on average" \
      $stage $corner [tcl::mathfunc::min {*}$bank_times] [tcl::mathfunc::max {*}$bank_times] \
      [expr {[ps [dict get $means $corner]] - [mean_of $bank_times]}]]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}
report_tree "htree: tree"
report_corners "htree: before repair"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

# Repair setup, then hold with margin at both corners
# Flat timing reads hold a few ps worse than the engine's view, hence the
# margin. The buffer share is held near the 10% area target.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 8

# Legalize
# No optimize_mirroring: in a build from an empty folder it turned cells
# otherwise than an earlier build had from equal inputs, and the router then
# routed a different block.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "htree: after repair"

# Count the hold buffers and their share of cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_line [format "htree: %d hold buffers, %.1f um2 of %.1f um2 cell area (%.1f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
puts $hold_line

# Write the tree report
set lines [report_tree "htree: final"]
set output [open $reports/clock_tree.rpt w]
foreach line [concat $lines [list $hold_line]] {
  puts $output $line
}
foreach corner $corners {
  puts $output [format "htree: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [ps [sta::worst_slack_scene [sta::find_scene $corner] max]] [ps [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $output
report_clock_skew

# Unique names for the inserted buffers
# insert_buffer appends one number to both the buffer's and the net's name.
# The extraction of the route stage then writes nodes such as
# bank_clock_root11792:158, which the SPEF reader takes for pins of the
# buffer and drops (STA-1652): the bank clock's root net read 4.8 fF there
# against 25.3 fF in sign-off's extraction, each bank's clock arrived about
# 30 ps early at FF in the route and ECO stages, and a hold miss at a bank's
# read address (-1.6 ps at FF, run clk-14) stayed hidden from the ECO's
# repair. Each such buffer takes the suffix _inst here, as the names stage
# does for the buffers that later stages insert.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_inst
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    error "htree: $new_name is taken"
  }
  $inst rename $new_name
  incr renamed
}
puts "htree: $renamed buffers renamed, since a net had their name"

write_db $::env(OUTPUT)
puts "htree: wrote $::env(OUTPUT)"
