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
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Buffer the slow nets
global_route -start_incremental
repair_design -slew_margin 10 -max_utilization 80
report_corners "eco slew: after repair"
report_check_types -max_slew -max_capacitance -violators

# Legalize with every unchanged cell locked
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
drop_changed_wires $block $before
drop_neighbour_wires $block $changed 0.0
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_slew.rpt

# The patch is routed in a fresh session (eco_route.tcl)
write_db $out/6_1_repair.odb
puts "eco slew: wrote $out/6_1_repair.odb"
