# rdoq_engine touch-up ECO on the closing stage's result
#
# Works on the routed and extracted result of the closing stage
# (eco_final.sh) while its extraction still reads a miss, in the sign-off's
# functional mode, with moves that add no net but hold buffers, so that the
# timer's figures for every wire it keeps are the extracted ones:
# - Slew: the drivers of the nets over their slew limit are upsized, and the
#   nets route again. In the second closing round of run release-7 the 4
#   pins left over the 320 ps limit at SS (up to 660 ps) were each fed by a
#   BUFx2 that a slew repair had added, over 15 to 28 um between driver and
#   load, and their extracted wires held 30 to 46 fF, where a straight
#   wire of that length holds under 6: the patch route had wound them round
#   the crowded ctx_cost inputs. A buffer driver takes the BUFx6f of the
#   super-low threshold flavour; any other cell takes the next size of its
#   own kind. The incremental global route had given those nets their
#   detours, so the patch nets that it winds round their pins get straight
#   guides (eco_guides.tcl).
# - Setup: the cells of the paths under the margin are upsized, no buffer
#   is added. The threshold swaps before this stage had left one path at
#   -10.2 ps at SS there (a lane's copied clock gate enable), on super-low
#   threshold cells from end to end; the earlier rounds' repairs, which also
#   buffered, extracted 20 ps worse than their estimates, since a new net
#   is valued by its estimated wire until it is routed.
# - Hold is repaired with the closing round's 6 ps margin if the moves
#   above took it under that.
#
# flow/rdoq_engine/eco_touch.sh routes the patch in a fresh session,
# extracts it and keeps it only where it is better.

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
source $::env(FLOW_SCRIPTS)/eco_footprint.tcl
source $::env(FLOW_SCRIPTS)/slow_drivers.tcl
source $::env(FLOW_SCRIPTS)/eco_guides.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
set_wire_parasitics
set_dont_use $dont_use_cells
set out $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
file mkdir $out $reports
set block [ord::get_db_block]
set setup_margin 20
if {[info exists ::env(TOUCH_SETUP_MARGIN_PS)]} {
  set setup_margin $::env(TOUCH_SETUP_MARGIN_PS)
}

remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
report_corners "eco touch: before"
report_check_types -max_slew -max_capacitance -violators

# Record the nets and cells before the moves
set before [record_nets $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [eco_footprint [[$inst getMaster] getName]]
}
global_route -start_incremental

# Slew: upsize the driver of each net over the limit
set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
if {$strong_buffer eq "NULL"} {
  error "eco touch: BUFx6f_ASAP7_75t_SL is not in the libraries"
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set drivers [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "eco touch: violator $name not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    puts "eco touch: $name is on a supply or clock net, left"
    continue
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    puts "eco touch: $name has no cell driver, left"
    continue
  }
  dict set drivers [$driver getName] $name
}
set upsized 0
dict for {inst_name pin_name} $drivers {
  set inst [$block findInst $inst_name]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^BUFx([0-9p]+)f?_ASAP7} $master_name -> size] && [string map {p .} $size] < 6} {
    puts "eco touch: $inst_name $master_name to BUFx6f_ASAP7_75t_SL for $pin_name"
    $inst swapMaster $strong_buffer
    incr upsized
    continue
  }
  if {![regexp {^(.*)x([0-9p]+)f?(_ASAP7_75t_[A-Z]+)$} $master_name -> kind size flavor]} {
    puts "eco touch: $inst_name ($master_name) has no sizes, left"
    continue
  }
  set current [string map {p .} $size]
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.*)x([0-9p]+)f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> other_kind other_size other_flavor]
          && $other_kind eq $kind && $other_flavor eq $flavor} {
        set value [string map {p .} $other_size]
        if {$value > $current && ($best eq "" || $value < $best_size)} {
          set best $master
          set best_size $value
        }
      }
    }
  }
  if {$best eq ""} {
    puts "eco touch: $inst_name ($master_name) is the largest of its kind, left"
    continue
  }
  puts "eco touch: $inst_name $master_name to [$best getName] for $pin_name"
  $inst swapMaster $best
  incr upsized
}
puts "eco touch: [dict size $drivers] slow nets, $upsized drivers upsized"
report_corners "eco touch: after slew upsizing (estimate on the old wires)"

# Setup by sizing alone
repair_timing -setup -sequence sizeup -setup_margin $setup_margin -max_utilization 80
report_corners "eco touch: after setup sizing"

# Hold
repair_timing -hold -hold_margin 6 -max_utilization 80
report_corners "eco touch: after hold repair"
report_check_types -max_slew -max_capacitance -violators

# Legalize with every unchanged cell locked
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [eco_footprint [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco touch: [llength $changed] cells new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of the changed nets and of the nets beside the changed cells
drop_changed_wires $block [keep_flavour_swaps $block $before]
drop_neighbour_wires $block $changed 0.0
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_touch.rpt
# Nets of up to six pins within 40 um that the global route wound far
# round their pins are kept to their pins' box, widened by 2 um
# (flow/scripts/eco_guides.tcl). Six, since the closing stage of run
# release-8 left a spread buffer's net of five pins within 14 um with 47 fF
# of wire (586 ps at SS), whose guides had reached 74 um up.
straighten_guides $block {M1 M2 M3 M4 M5} 2.0 6 40.0

# The patch is routed in a fresh session (eco_route.tcl)
write_db $out/6_1_repair.odb
puts "eco touch: wrote $out/6_1_repair.odb"
