# rdoq_engine routing

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells
set final $::env(FINAL_DIR)
set reports $::env(REPORT_DIR)
file mkdir $final $reports

# Route globally on M2 to M5
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_corners "route: global route"

# Repair what the global route shows
# The global route is made again in whole afterwards: the incremental mode
# stopped on an overflowed edge count (GRT-0228, usage 65535) in the first
# setup repair of run engine-16. The margins cover
# what detailed routing adds to the global route's estimate: about 20 ps of
# hold at FF on short scan paths and the slew of long nets (run engine-9
# against its extraction), so that the ECO on extracted wires stays small.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 15 -max_utilization 75
# Register clock pins at the end of long tree wires get a buffer of their own.
# Sign-off allows 60 ps at TT; the estimate is taken at SS from 45 ps. The
# buffer copies the leaf's own buffer beside it, so that those registers are
# not a stage later than their leaf (run clk-9).
sharpen_clock_pins [ord::get_db_block] 45 route_clock 1
detailed_placement
global_route -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "route: global route after repair"
tee -file $reports/global_route.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Route in detail
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
write_db [file dirname $::env(INPUT)]/5_route.odb

# Fill every row
# Each flavor needs its own filler, because a filler takes the implant of the
# cells beside it. Decap cells are left out, because placed after routing
# they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v
puts "route: wrote $final/6_final.odb, .def and .v"
