# tobol_rdoq routing

source $::env(FLOW_SCRIPTS)/corners.tcl
source flow/tobol_rdoq/engine_libs.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $dont_use_cells
set final $::env(FINAL_DIR)
set reports $::env(REPORT_DIR)
file mkdir $final $reports

set block [ord::get_db_block]

# Find the pass-through wires
# Each runs from a stage 1 register at the north end, through the buffers
# that repair put on it, to a stage 2 register at the south end.
set pass_nets {}
set chains 0
foreach inst [$block getInsts] {
  if {![string match u_recon_north.* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr chains
  set reached_south 0
  while {$net ne "NULL"} {
    lappend pass_nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match u_recon_south.* [$load getName]]} {
        set reached_south 1
      } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {!$reached_south} {
    puts "route: [$inst getName] does not reach stage 2"
  }
}
puts "route: $chains pass-through wires in [llength $pass_nets] nets"
if {$chains != 257} {
  error "route: found $chains pass-through wires, expected 257"
}

# Keep the pass-through wires on M6 and M7
# The global router has no layer range for single nets, but it gives clock
# nets that reach no register clock pin the clock range. The pass-through
# nets are marked as clock nets for that alone, and the clock range is M6
# to M7, which also takes the H-tree and the inner nets of the register
# trees. Timing does not read the mark.
foreach net $pass_nets {
  $net setSigType CLOCK
}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(PASS_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

# Route globally
pin_access
global_route -verbose -congestion_report_file $reports/congestion_route.rpt
estimate_parasitics -global_routing
report_corners "route: global route"

# Report the layers of the pass-through and tree wires
proc guide_layers {nets} {
  set lengths {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy])}]
      dict incr lengths [[$guide getLayer] getName] $length
    }
  }
  set words {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend words [format "%s %.0f um" $layer [expr {double([dict get $lengths $layer]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  }
  return [join $words ", "]
}
puts "route: pass-through guides [guide_layers $pass_nets]"
set tree_nets {}
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]]} {
    lappend tree_nets $net
  }
}
puts "route: H-tree guides [guide_layers $tree_nets]"

# Repair what the global route shows
# The global route is made again in whole afterwards, as in the engine's route
# stage: the incremental mode stopped on an overflowed edge count (GRT-0228,
# usage 65535) when the release build reached this stage on the engine of its
# closing ECO round.
# The margins cover what detailed routing added to the estimate in run top-11:
# 17 ps of hold at FF at the coefficient inputs and the slew of long nets.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 8
# Register clock pins at the end of long tree wires get a buffer of their own.
# Sign-off allows 60 ps at TT; the estimate here is taken at SS from 45 ps,
# since the clock wires are estimated on M5 and route partly below it.
sharpen_clock_pins $block 45 route_clock
detailed_placement
global_route -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "route: global route after repair"
tee -file $reports/global_route.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Route in detail
# The iterations are bounded so that a few stubborn markers end the run
# within the hour. Whatever remains is reported by the routing check.
detailed_route \
  -droute_end_iter 10 \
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

# Give the pass-through nets back their signal type
foreach net $pass_nets {
  $net setSigType SIGNAL
}

# Write the database before extraction, which drops the router's patches
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v
puts "route: wrote $final/6_final.odb, .def and .v"

# Time on extracted parasitics
# The SDC is read again after the SPEF, so that the port budgets count from
# the mean register arrival of the routed trees.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/6_final.spef
read_spef $final/6_final.spef
read_sdc $::env(SDC_FILE)
report_corners "route: extracted"
tee -file $reports/summary_route.rpt report_tns
tee -append -file $reports/summary_route.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $reports/setup_route.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout slew} > $reports/hold_route.rpt
report_design_area
