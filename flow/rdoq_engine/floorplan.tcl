# rdoq_engine floorplan

source $::env(FLOW_SCRIPTS)/load.tcl
read_physical_views

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design rdoq_engine
read_sdc $::env(SDC_FILE)
set_wire_parasitics

# Remove synthesis buffers before anything is added
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and SRAM area
# Flops are counted at the size of their scan twins, which replace them after
# this stage, so that the 54% holds for the netlist that is placed.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cell area %.1f um2 (flops as scan flops), SRAM area %.1f um2" $cell_area $sram_area]

# Find the SRAMs by their masters
proc find_macro {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}
set cost_store [find_macro fakeram_256x128]
set level_store [find_macro fakeram_256x64]
set cost_height [expr {double([[$cost_store getMaster] getHeight]) / $dbu}]
set cost_width [expr {double([[$cost_store getMaster] getWidth]) / $dbu}]

# Take the outline from the plan
# The plan sized the partition at 54% start utilization from the first
# synthesis, and the top is built around it, so the outline is fixed and the
# utilization follows from the netlist. Widths are whole sites and M5 pitches,
# heights whole rows and M4 pitches.
set margin 1.08
set halo 2.0
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {($die_width - 2 * $margin) * $core_height}]
if {$core_height < $cost_height + 2 * $halo + 2.0} {
  error "floorplan: the core is $core_height um tall, too short for the cost store and its halos"
}
puts [format "floorplan: start utilization %.1f%% (cells as scan flops and SRAMs over the core)" \
  [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2" $die_width $die_height $core_area]

# Make routing tracks
source $platform/openRoad/make_tracks.tcl

# Place the cost store flush with the outer (west) edge
# Both SRAMs are mirrored (MY), so that their pins, which the LEF puts on the
# west side, face the ports on the east edge.
set sram_y [expr {round(($margin + ($core_height - $cost_height) / 2) / 2.16) * 2.16}]
place_macro -macro_name [$cost_store getName] -location [list $margin $sram_y] -orientation MY

# Place the level store beside it, leaving a routing channel
# The level store stands beside the south half of the cost store, where that
# one has its read data outputs, which need no hold buffers. This also puts
# it toward the level port.
set channel 10.0
set level_x [expr {$margin + ceil(($cost_width + $channel) / 0.054) * 0.054}]
place_macro -macro_name [$level_store getName] -location [list $level_x $sram_y] -orientation MY
foreach inst [list $cost_store $level_store] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Collect the ports of an interface, in name order
proc ports_of {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary -decreasing $names]
}

# Spread ports evenly on M4 tracks along the east edge, north to south
proc place_ports {names top bottom} {
  global die_width
  set pitch 0.048
  set first [expr {int(floor(($top - 0.012) / $pitch))}]
  set last [expr {int(ceil(($bottom - 0.012) / $pitch))}]
  set step [expr {($first - $last) / max([llength $names] - 1, 1)}]
  if {$step < 3} {
    error "floorplan: [llength $names] ports do not fit between $bottom and $top um"
  }
  set track $first
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $die_width [expr {0.012 + $track * $pitch}]] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set track [expr {$track - $step}]
  }
}

# Order the interfaces along the east edge
# The clock enters at the middle of the edge. Descriptors and read ports sit
# north of it, toward the write path and the banks, levels south of it toward
# the merge, and the context handoff at both ends, next to the engines above
# and below.
set north_ports {}
foreach group {{ctx_in_*} {tu_*} {rd_* slot_*}} {
  lappend north_ports {*}[ports_of $group]
}
set south_ports {}
foreach group {{rst_n scan_* test_mode cfg_* stat_*} {lvl_*} {ctx_out_*}} {
  lappend south_ports {*}[ports_of $group]
}
set placed [expr {[llength $north_ports] + [llength $south_ports] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have a place on the edge"
}

# Place the clock and the two halves
set clock_y [expr {0.012 + round(($die_height / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M4 -location [list $die_width $clock_y] -pin_size {0.192 0.024} \
  -force_to_die_boundary
place_ports $north_ports [expr {$die_height - $margin - 1.0}] [expr {$clock_y + 1.0}]
place_ports $south_ports [expr {$clock_y - 1.0}] [expr {$margin + 1.0}]
puts "floorplan: [llength $north_ports] ports north and [llength $south_ports] south of clk at $clock_y um"

# Insert taps and cut rows around the SRAMs
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $::env(OUTPUT)
puts "floorplan: wrote $::env(OUTPUT)"
