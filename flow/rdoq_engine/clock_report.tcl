# rdoq_engine clock tree report

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
set stage "clock_report: [lindex $corners 0]"

# Choose the parasitics
if {[info exists ::env(SPEF_FILE)]} {
  puts "$stage: reading $::env(SPEF_FILE)"
  read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  puts "$stage: global route"
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Walk the tree and report it
set sinks [clock_tree::walk [[ord::get_db_block] findNet clk]]
clock_tree::gate_distances $sinks $stage
clock_tree::levels $sinks $stage
clock_tree::repeater_delays [[ord::get_db_block] findNet clk] $stage
clock_tree::clusters $sinks $stage
clock_tree::slews $sinks $stage 60
report_corners $stage
