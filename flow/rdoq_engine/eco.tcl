# rdoq_engine timing ECO

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
read_db $::env(INPUT)
read_spef $::env(SPEF_FILE)
# The SDC is read after the parasitics, so that the port budgets count from the
# mean register arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells
set out $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
file mkdir $out $reports
set block [ord::get_db_block]
report_corners "eco: before"

# Record every signal net's pins, with their cells' masters and places
set before [record_nets $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco: recorded [dict size $before] signal nets"

# Sharpen slow clock pins
# Sign-off allows 60 ps at TT. The session has SS and FF, and slews at SS run
# about a quarter above TT's, so pins are picked at SS from 60 ps. As at the
# route stage, a slow group gets a copy of its leaf's buffer.
sharpen_clock_pins $block 60 eco_clock 1

# Repair
remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 8 -max_utilization 80
report_corners "eco: after repair, routed parasitics on untouched nets"

# Legalize with every unchanged cell locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of each net whose pins changed, and of the nets of the
# cells beside each new or resized cell
drop_changed_wires $block $before
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
drop_neighbour_wires $block $changed 0.0
# The session has no global route of the whole design, so the incremental
# router sees the routed wires' congestion without their guides and stopped
# on it (GRT-0116, run top-14). The patch route resolves what is left.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# Hand the patch to a fresh session
# The router keeps pin access from the session's first global route, and a
# patch routed in the same session stopped at pins without access (DRT-1231).
write_db $out/6_1_repair.odb
puts "eco: wrote $out/6_1_repair.odb"
