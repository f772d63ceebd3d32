# rdoq_engine timing ECO on the routed engine
#
# One repair round on the routed and filled database, timed on the routed
# parasitics: slew and capacitance, setup at SS, then hold at both corners.
# Only the nets whose pins changed, moved or were resized lose their wires and
# are routed again.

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
# A few register clock pins hang at the far end of a long tree wire, and
# their slew at TT is over the 60 ps that sign-off allows on ASAP7. The
# session has SS and FF, so pins are picked at SS, whose slews run about a
# quarter above TT's, from 60 ps. Each group of such pins on one net, within
# 15 um of each other, gets a buffer of its own at the group's centre, fed
# from the same net.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set slew_limit 60
set slow [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[pin_slew $pin] > $slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow [[$iterm getNet] getName] $iterm
  }
}
set clock_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set added 0
dict for {net_name iterms} $slow {
  set net [$block findNet $net_name]
  # Greedy groups by distance from the first pin left
  while {[llength $iterms] > 0} {
    set seed [lindex $iterms 0]
    lassign [$seed getAvgXY] ok sx sy
    set group {}
    set rest {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $sx) + abs($y - $sy) <= 15 * $dbu} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set iterms $rest
    set cx 0
    set cy 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {round($cx / [llength $group])}]
    set cy [expr {round($cy / [llength $group])}]
    set inst [odb::dbInst_create $block $clock_buffer eco_clock_buffer_$added]
    set out_net [odb::dbNet_create $block eco_clock_net_$added]
    $out_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out_net
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr added
  }
}
puts "eco: [dict size $slow] clock nets with pins over $slew_limit ps at SS, $added buffers added"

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
drop_neighbour_wires $block $changed 0.5
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Route the changed nets and fill again
# Should the router still stop at a pin without access, every signal wire is
# dropped and the whole engine is routed again from the kept guides.
if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
  puts "eco: the patch route stopped ($message), routing every signal net again"
  set dropped 0
  foreach net [eco_signal_nets $block] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "eco: $dropped wires dropped"
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
puts "eco: wrote $out/6_final.odb, .def and .v"

# Extract the patched wires and time them as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
read_sdc $::env(SDC_FILE)
report_corners "eco: after"
tee -file $reports/summary_eco.rpt report_tns
tee -append -file $reports/summary_eco.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $reports/setup_eco.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout slew} > $reports/hold_eco.rpt
