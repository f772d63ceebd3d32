# Placement

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells

# Routing layers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

# Buffer the ports
buffer_ports

# Give every tied pin its own tie cell
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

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
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100 -verbose
  estimate_parasitics -placement
  puts "place: after repair_timing"
  report_worst_slack -max
  report_tns
}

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
