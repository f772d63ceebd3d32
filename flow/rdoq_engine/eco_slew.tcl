# rdoq_engine slew buffering on the routed and extracted result
#
# Works after the closing rounds and threshold swaps (eco_final.sh) when the
# extraction of the result that stands still reads pins over their slew
# limit. In the trial of the closing stage at commit 7b02893, round 1's
# patch route left 7 data pins over the 320 ps limit at SS (up to 381 ps),
# on nets that the route had lengthened after the round's own slew repair.
# Their drivers were already swapped to the fastest flavour, and a larger
# driver made them worse, because the delay is in the wire. The repair here
# buffers those nets on their extracted parasitics, aiming 10% below the
# limit so that the patch route keeps them under it.

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
source $::env(FLOW_SCRIPTS)/eco_footprint.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
set_wire_parasitics
set_dont_use $dont_use_cells
set out $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
file mkdir $out $reports
set block [ord::get_db_block]

remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
report_corners "eco slew: before"
report_check_types -max_slew -max_capacitance -violators

# Record the nets and cells before the repair
set before [record_nets $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [eco_footprint [[$inst getMaster] getName]]
}

# Buffer the slow nets
# The repair places its buffers by the signal wire figure of the platform,
# by which these wires had no miss, so it left every one of them as it was.
# It works here with that figure scaled by SLEW_WIRE_SCALE (resistance and
# capacitance alike), so that its model of each wire that the extraction
# flags is as slow as the extraction.
set wire_scale 3.0
if {[info exists ::env(SLEW_WIRE_SCALE)]} {
  set wire_scale $::env(SLEW_WIRE_SCALE)
}
set_wire_rc -signal -resistance [expr {3.23151e-02 * $wire_scale}] -capacitance [expr {1.73323e-01 * $wire_scale}]
global_route -start_incremental
repair_design -slew_margin 10 -max_utilization 80
report_corners "eco slew: after repair"

# Split the nets that the repair left over the limit
# On the scan enable nets of the copied clock gates (a BUFx24 to 46 loads
# over 50 um, run release-6) the repair added nothing, whatever the wire
# figure. Each such net gets a buffer that drives its loads over the limit,
# or its farther half of loads when the driver's own pin is over, placed
# halfway between the driver and those loads, which quarters the wire's RC
# on each side.
set dbu [$block getDbUnitsPerMicron]
with_output_to_variable text {report_check_types -max_slew -violators}
set driver_nets [dict create]
set load_names [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  # Escape the brackets of bus and generate names, which get_pins reads as a pattern
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    puts "eco slew: $name not found, left"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    puts "eco slew: $name is on a supply or clock net, left"
    continue
  }
  set net_name [$net getName]
  if {[$iterm isOutputSignal]} {
    dict set driver_nets $net_name 1
  } else {
    dict lappend load_names $net_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set inserted 0
foreach net_name [lsort -unique [concat [dict keys $driver_nets] [dict keys $load_names]]] {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 1} continue
  lassign [$driver getAvgXY] ok driver_x driver_y

  # Pick the loads to move onto the new buffer
  set chosen {}
  if {[dict exists $driver_nets $net_name]} {
    set ranked {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set ranked [lsort -real -index 0 $ranked]
    foreach item [lrange $ranked [expr {[llength $ranked] / 2}] end] {
      lappend chosen [lindex $item 1]
    }
  } else {
    foreach iterm $loads {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$name in [dict get $load_names $net_name]} {
        lappend chosen $iterm
      }
    }
  }
  if {[llength $chosen] == 0} continue

  # Place the buffer halfway to the chosen loads
  set sum_x 0
  set sum_y 0
  foreach iterm $chosen {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[sta::sta_to_db_pin $pin] in $chosen} {
      lappend pins $pin
    }
  }
  set x [expr {($driver_x + $sum_x / [llength $chosen]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $chosen]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $net_name] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_slew_buffer_$inserted -net_name eco_slew_net_$inserted
  incr inserted
  puts [format "eco slew: %s split, %d of %d loads on a buffer at (%.1f, %.1f)" $net_name \
    [llength $chosen] [llength $loads] $x $y]
}
puts "eco slew: $inserted buffers inserted"
report_corners "eco slew: after splitting"
report_check_types -max_slew -max_capacitance -violators

# Legalize with every unchanged cell locked
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [eco_footprint [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco slew: [llength $changed] cells new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of the changed nets and of the nets beside the new cells
drop_changed_wires $block [keep_flavour_swaps $block $before]
drop_neighbour_wires $block $changed 0.0
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_slew.rpt

# The patch is routed in a fresh session (eco_route.tcl)
write_db $out/6_1_repair.odb
puts "eco slew: wrote $out/6_1_repair.odb"
