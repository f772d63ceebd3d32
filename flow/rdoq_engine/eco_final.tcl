# rdoq_engine closing ECO round
#
# Works on a routed and extracted result, in the sign-off's functional
# mode (scan enable and test mode held at 0; the shift mode's 10 ns clock
# leaves its setup far from the limit, and its scan paths' hold is timed in
# this mode too), with three moves and a slew repair, each at the
# cause that the extraction of that round names (run engine-19, sign-off run
# engine-21):
# - Setup at SS, -44.3 ps on 11 lane endpoints (fetch_sig_select to
#   product_sig_margin_n): launch and capture share the tree down to the
#   level gate's third buffer level, so the miss is the path's own delay,
#   about a ns of logic with half its cells at the regular threshold. The
#   cells of every path under the margin are swapped to the super-low
#   threshold flavour, which keeps outline and pins, so no wire moves and
#   the extracted parasitics still hold. The first round's upsizing and
#   cloning estimated -13.3 ps and extracted -44.3 ps: new nets are valued
#   with the wire load model until they are routed.
# - Clock pins over 60 ps at TT (2 pins, 77.3 ps): the clock tree builder put
#   four registers of one context's gated clock on a leaf buffer 45 um away,
#   beside the leaf buffers of the same gated clock that drive their
#   neighbours. The first round gave two of them a buffer of their own,
#   which clocked them 40 ps late. The slow pins and that buffer's pins move
#   to the nearest leaf buffer of the same gated clock, and the buffer goes.
# - Hold at FF, -10.4 ps on the scan path into one of those registers, whose
#   capture clock came through that buffer: the regrouping removes its
#   cause. Hold is then repaired with a 6 ps margin, the margin that flat
#   timing takes from a block's hold, on the extracted parasitics.
#
# flow/rdoq_engine/eco_final.sh runs this round again on its own routed and
# extracted result while that extraction still reads a miss.

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
source $::env(FLOW_SCRIPTS)/eco_footprint.tcl
source $::env(FLOW_SCRIPTS)/eco_closing.tcl
source $::env(FLOW_SCRIPTS)/slow_drivers.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
set_wire_parasitics
set_dont_use $dont_use_cells
set out $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
file mkdir $out $reports
set block [ord::get_db_block]

remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
read_spef $::env(SPEF_FILE)
# The SDC is read after the parasitics, so that the port budgets count from the
# mean register arrival of the routed tree.
read_sdc $::env(SDC_FILE)
report_corners "eco final: before"
# The patch of this round is judged against these figures, on the database
# that the round starts from: after a discarded patch, the first round's
# extraction log holds the discarded patch's figures, not those of the
# database that stands (run clk-11). The lines take the extraction's form,
# which the chooser reads.
set before_log [open $out/before.log w]
foreach corner $corners {
  puts $before_log [format "extract: routed: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $before_log

# Slew
# The first round repairs slew, but where its patch is discarded the routed
# database's slew misses stand: in run clk-11, 60 data pins over the 320 ps
# limit at SS, the scan inputs of context registers far from the previous
# register of their chain and the enables of copied clock gates, all from
# the route stage. The repair buffers those nets on their extracted
# parasitics, first of all the moves and as in the first round: the
# incremental router starts without routes and stays open through every
# move, and ends with the congestion that the patch route resolves. After
# the threshold swaps, with or without a whole global route, the repair
# stopped at RSZ-0074 on a net whose route did not reach all its pins, and
# a whole global route after an incremental one ended congested (GRT-0116;
# run clk-11). The nets and cells that it changes are kept apart, so that
# they route again below, while the swaps, which move no wire, do not.
set before_repair [record_nets $block]
set masters_repair [dict create]
foreach inst [$block getInsts] {
  dict set masters_repair [$inst getName] [eco_footprint [[$inst getMaster] getName]]
}
global_route -start_incremental
# Nets over the limit on the extraction take buffers by place first, since
# the repair judges a net by its estimated wire. In run release-7 the repair
# gave the 49 context_cost_n[8] loads of one net (471 ps at SS) a BUFx16f,
# which its estimate passed, and the routed patch read 668 ps there.
buffer_spread_loads $block 15 eco_spread_extracted
# With no margin, three of those pins extracted 0.1 to 3.9 ps over the
# limit after the patch route (run clk-11), so the repair aims 8% below it.
repair_design -slew_margin 8 -max_utilization 80
# What repair_design leaves over the limit takes a larger driver. In run
# release-4 it resized 7 cells and left 50 pins over the limit in sign-off
# (the D pins of the contexts' context_state_n[2] registers, up to 413.5 ps
# at SS); the violator list names the load pins, whose driver is upsized.
strengthen_slow_drivers $block
buffer_spread_loads $block 15 eco_spread
report_corners "eco final: after slew repair"
report_check_types -max_slew -max_capacitance -violators
set repaired_nets [dict create]
dict for {name signature} [record_nets $block] {
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne $signature} {
    dict set repaired_nets $name 1
  }
}
set repaired_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_repair $name] || [dict get $masters_repair $name] ne [eco_footprint [[$inst getMaster] getName]]} {
    dict set repaired_cells $name 1
  }
}
puts "eco final: slew repair changed [dict size $repaired_nets] nets and [dict size $repaired_cells] cells"

# Setup by threshold swaps, on the extracted parasitics
# The margin covers the change of the few nets that the clock and hold moves
# below route again.
swap_vt_setup 10 6
report_corners "eco final: after threshold swaps"


# Record the nets after the swaps, which move no wire
set before [record_nets $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [eco_footprint [[$inst getMaster] getName]]
}
# The slew repair's nets and cells count as changed
foreach name [dict keys $repaired_nets] {
  if {[dict exists $before_repair $name]} {
    dict set before $name [dict get $before_repair $name]
  } else {
    dict unset before $name
  }
}
foreach name [dict keys $repaired_cells] {
  if {[dict exists $masters_repair $name]} {
    dict set masters $name [dict get $masters_repair $name]
  } else {
    dict unset masters $name
  }
}

# What the swaps leave goes to the repair with its other moves. In run
# engine-23 the swaps left one endpoint at -2.8 ps (a lane's sum register,
# its path on super-low threshold cells from end to end, its capture clock
# 85 ps ahead of its launch clock across two gated branches), and sizing
# alone found no move. The margin keeps the repair to the endpoints under it.
repair_timing -setup -setup_margin 5 -skip_size_down -skip_buffer_removal -max_utilization 80
report_corners "eco final: after setup repair"

# Clock leaves
# Sign-off allows 60 ps at TT; the pins are picked at 55 ps at the session's
# worst corner, so that pins near the limit go too.
regroup_clock_pins $block 55 eco_clock
report_corners "eco final: after clock regrouping (regrouped leaves unrouted)"

# Hold
repair_timing -hold -hold_margin 6 -max_utilization 80
report_corners "eco final: after hold repair"

# Legalize with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [eco_footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of each net whose pins changed, and of the signal nets of the
# cells beside each new cell
drop_changed_wires $block [keep_flavour_swaps $block $before]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [eco_footprint [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
drop_neighbour_wires $block $changed 0.0
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_final.rpt

# The patch is routed in a fresh session (eco_route.tcl)
write_db $out/6_1_repair.odb
puts "eco final: wrote $out/6_1_repair.odb"
