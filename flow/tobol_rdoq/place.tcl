# tobol_rdoq placement

source $::env(FLOW_SCRIPTS)/load.tcl
read_liberty $::env(ENGINE_LIB)
read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Fill the fences
# Scan replacement rebuilds every flop, so the cells join their fences here.
foreach {fence pattern count} {recon_north u_recon_north.* 257 recon_south u_recon_south.* 257
                                core_reset u_core_reset_sync.* 2} {
  set group [$block findGroup $fence]
  if {$group eq "NULL"} {
    error "place: no fence $fence"
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members < $count} {
    error "place: $members cells in $fence, expected at least $count"
  }
  puts "place: $members cells fenced in $fence"
}

# Routing layers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

# Buffer the ports
buffer_ports

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max
report_tns

# Repair slew, capacitance and fanout
repair_design -verbose
estimate_parasitics -placement
puts "place: after repair_design"
report_worst_slack -max
report_tns

# Repair setup on ideal clocks
# The margin covers the gap to timing on the global route, which came out
# 67 ps worse than on placement estimates in the first placements.
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
estimate_parasitics -placement
puts "place: after repair_timing"
report_worst_slack -max
report_tns

# Legalize
# No optimize_mirroring: in a build from an empty folder it turned cells
# otherwise than an earlier build had from equal inputs, and the router then
# routed a different block.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "place: after detailed placement"
report_worst_slack -max
report_tns

write_db $::env(OUTPUT)
puts "place: wrote $::env(OUTPUT)"
