# rdoq_engine closing ECO round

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

# A whole global route first, so that the incremental router starts from
# every net's guides (see the top's ECO stage). New nets are still valued
# with the wire load model: placement or global-route estimates together
# with the extracted parasitics stop the incremental route (EST-0104). The
# margins below cover the gap instead.
remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -congestion_report_file $reports/congestion_eco_final_base.rpt
read_spef $::env(SPEF_FILE)
# The SDC is read after the parasitics, so that the port budgets count from the
# mean register arrival of the routed tree.
read_sdc $::env(SDC_FILE)
report_corners "eco final: before"

set before [record_nets $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold on the extracted engine
# The first round values its new nets with the wire load model (EST-0027),
# its one clock buffer too: it estimated +8.0 ps of hold at FF, and
# extraction read -11.7 ps on the scan path into the flop that buffer clocks
# (run engine-19). Here that net is extracted. Setup is left alone, because
# the tree's spread sets its misses, and the closing round of run engine-18,
# which also repaired setup and added clock buffers, read worse in both.
# The hold margin stays near the first round's: at 20 ps, 13,972 endpoints
# at FF fell under it.
global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_utilization 80
report_corners "eco final: after repair, extracted parasitics on untouched nets"

# Legalize with every unchanged cell locked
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
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_final.rpt

# The patch is routed in a fresh session (eco_route.tcl)
write_db $out/6_1_repair.odb
puts "eco final: wrote $out/6_1_repair.odb"
