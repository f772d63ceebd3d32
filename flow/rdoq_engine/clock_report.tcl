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

# Insertion at each corner over the registers, and the SRAMs' clocks
lassign [::clock_arrival::measure clk] name pins means
foreach corner $corners {
  set times {}
  dict for {pin arrivals} $pins {
    lappend times [dict get $arrivals $corner]
  }
  set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
  set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
  puts [format "clock_report: %s: insertion mean %.1f ps, from %.1f to %.1f ps over %d registers, spread %.1f ps" \
    $corner [sta::time_sta_ui [dict get $means $corner]] $low $high [llength $times] [expr {$high - $low}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise]
      puts [format "clock_report: %s: %s clock %.1f ps" $corner [$inst getName] \
        [sta::time_sta_ui [dict get $arrival clk $corner]]]
    }
  }
}
report_corners $stage
