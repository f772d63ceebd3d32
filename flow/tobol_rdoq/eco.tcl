# tobol_rdoq timing ECO on the routed top

source $::env(FLOW_SCRIPTS)/corners.tcl
source flow/tobol_rdoq/engine_libs.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
source $::env(FLOW_SCRIPTS)/slow_drivers.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells
set eco $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
file mkdir $eco $reports

set block [ord::get_db_block]

# Time on the routed wires
# The route stage's extraction is read from its SPEF. Extracting in this
# session changes the database's wires (the route stage writes its database
# before extraction for that reason): the patch route of run top-14 and of its
# retry then met about 1.2 million markers in its first pass and broke in its
# final connectivity check, while the routed database alone read none. The
# SDC is read again after the SPEF, as in the route stage, so that the port
# budgets count from the mean register arrival of the routed trees.
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
report_corners "eco: before"

# Repair on the routed database
# Only nets whose pins changed lose their wires and are routed again. Cells
# that keep their size are locked through legalization, so that only new and
# resized cells move.
remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(PASS_LAYERS)
set before [record_nets $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# A whole global route first, as in the route stage, so that the incremental
# router starts from every net's guides. Started without it, the incremental
# route ended congested (GRT-0115, run top-14).
global_route -congestion_report_file $reports/congestion_eco_base.rpt
global_route -start_incremental
# Register clock pins over 60 ps at SS get a buffer of their own, since
# sign-off allows 60 ps at TT.
# Each round's buffers take a name of their own (ECO_PREFIX, flow/tobol_rdoq/eco.sh).
set prefix eco
if {[info exists ::env(ECO_PREFIX)] && $::env(ECO_PREFIX) ne ""} {
  set prefix $::env(ECO_PREFIX)
}
sharpen_clock_pins $block 60 ${prefix}_clock
# Slew is repaired with an 8% margin: nets that the patch routes again read
# global-route estimates here, and one such net extracted 9.8 ps over the
# 320 ps limit after the patch route (place10203/A, run clk-11).
repair_design -slew_margin 8
strengthen_slow_drivers $block
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold takes the route stage's 15 ps margin. At 8 ps a bank's read address
# missed by 1.8 ps at FF (run clk-13), and at 15 ps by 1.6 ps (run clk-14):
# the margin was not the cause. The SPEF read here had lost part of the bank
# clock's wires, and the tree stage now renames the buffers behind that.
repair_timing -hold -hold_margin 15 -max_buffer_percent 8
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
drop_changed_wires $block $before
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
drop_neighbour_wires $block $changed 0.0
# Congestion left by the patch is the detailed router's to resolve.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
report_corners "eco: after repair, routed parasitics on untouched nets"

# Hand the patch to a fresh session
# The router keeps pin access from the session's first global route, and a
# patch routed in the same session stopped at pins without access (DRT-1231).
write_db $eco/6_1_repair.odb
puts "eco: wrote $eco/6_1_repair.odb"
