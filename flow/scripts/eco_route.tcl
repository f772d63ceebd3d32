# Patch route after a timing ECO

read_db $::env(INPUT)
set_thread_count $::env(THREADS)
set out $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# Count the nets left without wires
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "eco route: $open_nets nets to route"

# Route the patch
# Every other net keeps its wires, and the router only repairs around them.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1

# Route again while markers remain
# The router's last report lists each marker that it left. In run release-5
# the engine's first closing round still had 147 markers after 16 of its 20
# iterations (shorts and end-of-line spacing on M2 to M4, most of them
# around one spot), which nothing after it would have removed. A second detailed_route
# on the routed database starts its iterations again from those wires, as
# the stock flow's route after antenna repair does. A report that is
# missing counts as a failure, never as clean. One such pass is the default:
# in run release-6 a repeat pass of 15 minutes left all 25 markers of one
# spot, which only dropping their nets (eco_route.sh) can clear.
source $::env(FLOW_SCRIPTS)/route_markers.tcl
set markers [route_markers $reports/eco_drc.rpt]
set repairs 1
if {[info exists ::env(ECO_ROUTE_REPAIRS)]} {
  set repairs $::env(ECO_ROUTE_REPAIRS)
}
# Keep the first pass's wires, so that a repeat pass that stops at a pin
# without access point can be started again from them (eco_route.sh)
file delete -force $reports/eco_drc_last.rpt
if {$markers > 0} {
  write_db $out/6_2_first_pass.odb
}
for {set pass 1} {$markers > 0 && $pass <= $repairs} {incr pass} {
  puts "eco route: $markers markers left, routing again (pass $pass of $repairs)"
  detailed_route \
    -output_drc $reports/eco_drc_again$pass.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
  set markers [route_markers $reports/eco_drc_again$pass.rpt]
  file copy -force $reports/eco_drc_again$pass.rpt $reports/eco_drc_last.rpt
}
if {$markers > 0} {
  # Keep these wires for the next attempt, which drops the nets at the markers
  write_db $out/6_2_first_pass.odb
  error "eco route: $markers markers remain after $repairs more passes"
}
puts "eco route: no marker left"

# Fill every row again
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
puts "eco route: wrote $out/6_final.odb, .def and .v"
