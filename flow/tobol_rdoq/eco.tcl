# tobol_rdoq timing ECO on the routed top

source $::env(FLOW_SCRIPTS)/corners.tcl
source flow/tobol_rdoq/engine_libs.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells
set eco $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
file mkdir $eco $reports

set block [ord::get_db_block]

# Time on sign-off's parasitics
# Sign-off writes one SPEF a corner. Without them the routed wires are
# extracted here.
set spef_read 0
foreach corner $corners {
  set spef [file join $::env(SPEF_DIR) [string tolower $corner].spef]
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
    incr spef_read
  }
}
if {$spef_read != [llength $corners]} {
  puts "eco: no sign-off parasitics in $::env(SPEF_DIR), extracting"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
report_corners "eco: before"

# Repair on the routed database
# Only nets whose pins changed (new, resized or moved cells) lose their wires
# and are routed again. Cells that keep their size are locked through legalization, so that
# only new and resized cells move.
remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(PASS_LAYERS)
set before [record_nets $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Register clock pins over 60 ps at SS get a buffer of their own, since
# sign-off allows 60 ps at TT.
sharpen_clock_pins $block 60 eco_clock
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 8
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
drop_neighbour_wires $block $changed 0.5
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Route the changed nets and fill again
# Should the router stop at a pin without access (DRT-1231), every signal
# wire is dropped and the top is routed again from the kept guides.
if {[catch {detailed_route -droute_end_iter 10 -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
  puts "eco: the patch route stopped ($message), routing every signal net again"
  foreach net [eco_signal_nets $block] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -droute_end_iter 10 -output_drc $reports/eco_drc.rpt -verbose 1
}
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog $eco/6_final.v
puts "eco: wrote $eco/6_final.odb, .def and .v"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final.spef
read_spef $eco/6_final.spef
read_sdc $::env(SDC_FILE)
report_corners "eco: after"
