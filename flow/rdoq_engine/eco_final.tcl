# rdoq_engine closing ECO round on the patched and extracted engine
#
# The first round (eco.tcl) repairs on the routed wires, and its new nets are
# valued with the wire load model (EST-0027): it estimated -13.3 ps setup at
# SS and +8.0 ps hold at FF, and extraction then read -43.2 ps and -10.6 ps
# (run engine-16). This round starts from that extraction and repairs with
# margins over the gap seen (30 ps setup, 10 ps hold). Only the few
# endpoints that still miss are touched.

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

global_route -start_incremental
# Clock pins that read over 60 ps at TT in sign-off (71.6 ps, run engine-17)
# read under 60 ps at SS in the first round's session, so this round picks
# pins from 50 ps at SS.
sharpen_clock_pins $block 50 eco_final_clock
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization 80
# The hold margin stays near the first round's: at 20 ps, 13,972 endpoints at
# FF fell under it.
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
