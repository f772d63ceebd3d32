# tobol_rdoq floorplan

source $::env(FLOW_SCRIPTS)/load.tcl
read_liberty $::env(ENGINE_LIB)
read_physical_views
read_lef $::env(ENGINE_LEF)

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design tobol_rdoq
read_sdc $::env(SDC_FILE)
set_wire_parasitics

# Remove synthesis buffers
# This comes ahead of scan replacement, whose scan enable buffers must stay.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Count the top's own cells and sum their area
# Flops are counted at the size of their scan twins, which replace them after
# this stage.
set cell_count 0
set cell_area 0.0
set bank_area 0.0
set engines {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "rdoq_engine"} {
    lappend engines $inst
    continue
  }
  if {[$master getName] eq "fakeregfile_128x64"} {
    lappend banks $inst
    set bank_area [expr {$bank_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $engines] != 4 || [llength $banks] != 8} {
  error "floorplan: found [llength $engines] engines and [llength $banks] banks, expected 4 and 8"
}
puts [format "floorplan: %d own cells, %.1f um2 (flops as scan flops), banks %.1f um2" \
  $cell_count $cell_area $bank_area]

# Take the die from the plan
# Engines stand in the four corners with a channel between each pair and
# between them and the spine, inside an edge margin. The spine takes the
# width that is left and must hold the banks and the top's cells at 50%
# utilization.
set engine_master [[lindex $engines 0] getMaster]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
set channel 10.0
set margin 6.0
set spine_utilization 0.50
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set spine_width [expr {$die_width - 2 * $engine_width - 2 * $channel - 2 * $margin}]
set spine_area [expr {$spine_width * ($die_height - 2 * $margin)}]
if {2 * $engine_height + $channel + 2 * $margin > $die_height} {
  error "floorplan: two engines of $engine_height um do not fit the die's height"
}
if {$spine_area * $spine_utilization < $cell_area + $bank_area} {
  error [format "floorplan: the spine of %.1f um2 cannot hold %.1f um2 at %.0f%%" \
    $spine_area [expr {$cell_area + $bank_area}] [expr {100 * $spine_utilization}]]
}
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "floorplan: die %.3f x %.3f um, engine %.3f x %.3f um, spine %.3f um wide, %.0f%% full" \
  $die_width $die_height $engine_width $engine_height $spine_width \
  [expr {100.0 * ($cell_area + $bank_area) / $spine_area}]]

# Make routing tracks
source $platform/openRoad/make_tracks.tcl

# Place the engines
# The east pair is the same block mirrored (MY), so every engine's ports face
# the spine. The handoffs from engine 1 to 2 and from 3 to 0 cross the spine.
set west_x [snap $margin 0.432]
set east_x [expr {$die_width - $west_x - $engine_width}]
set south_y [snap [expr {($die_height - 2 * $engine_height - $channel) / 2}] 0.048]
set north_y [expr {ceil(($south_y + $engine_height + $channel) / 0.048) * 0.048}]
set engine_places [dict create \
  u_engine0 [list $west_x $north_y R0] \
  u_engine1 [list $west_x $south_y R0] \
  u_engine2 [list $east_x $south_y MY] \
  u_engine3 [list $east_x $north_y MY]]
foreach inst $engines {
  set name [$inst getName]
  if {![dict exists $engine_places $name]} {
    error "floorplan: no place for engine $name"
  }
  lassign [dict get $engine_places $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place the banks in two columns of four in the middle of the spine
# Bank b holds word b % 4 of the even (b < 4, west) or odd (east) slots. The
# bank LEF puts every pin on its west edge, so the west column is mirrored
# (MY) and both columns face a central channel, which holds the address
# registers, the arbiter and the read data taps.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_channel 12.0
set bank_pitch 36.0
set spine_centre [expr {$die_width / 2}]
set bank_west_x [snap [expr {$spine_centre - $bank_channel / 2 - $bank_width}] 0.432]
set bank_east_x [expr {$die_width - $bank_west_x - $bank_width}]
set stack_height [expr {3 * $bank_pitch + $bank_height}]
set bank_top_y [snap [expr {($die_height + $stack_height) / 2 - $bank_height}] 0.048]
foreach inst $banks {
  if {![regexp {gen_bank\\?\[(\d)\\?\]} [$inst getName] -> index]} {
    error "floorplan: bank [$inst getName] has no index"
  }
  set y [expr {$bank_top_y - ($index % 4) * $bank_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $bank_west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $bank_east_x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# Report every macro as placed
foreach inst [concat $engines $banks] {
  set box [$inst getBBox]
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
set spine_west [expr {$west_x + $engine_width + $channel}]
set spine_east [expr {$east_x - $channel}]
puts [format "floorplan: channels %.3f um between engines, %.3f and %.3f um to the spine" \
  [expr {$north_y - $south_y - $engine_height}] $channel $channel]

# Fence the pass-through stages
# Stage 1 sits in rows at the north end and stage 2 at the south end, each
# under the two M7 bands that carry the 257 wires between them, west and east
# of the bank columns and clear of the clock trunk down the centre.
set band_inner [expr {$bank_channel / 2 + $bank_width + 1.0}]
set band_width 16.5
set fence_height 4.86
foreach {name low high} [list \
    recon_north [expr {$die_height - $core_margin - $fence_height}] [expr {$die_height - $core_margin}] \
    recon_south $core_margin [expr {$core_margin + $fence_height}]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbGroup_create $region $name
  foreach side {-1 1} {
    set x0 [expr {$spine_centre + $side * $band_inner}]
    set x1 [expr {$spine_centre + $side * ($band_inner + $band_width)}]
    odb::dbBox_create $region [um [expr {min($x0, $x1)}]] [um $low] [um [expr {max($x0, $x1)}]] [um $high]
  }
}

# Fence the core reset synchronizer at the die centre
# Its synchronous reset reaches every clk register of the spine and forces the
# ready and valid outputs low. From the north end, where rst_n enters, the tree
# ran 650 ps to the merge at the south end. From the centre of the channel
# between the bank columns it reaches both ends in half the distance.
set centre_y [expr {$die_height / 2}]
set region [odb::dbRegion_create $block core_reset]
$region setRegionType EXCLUSIVE
odb::dbGroup_create $region core_reset
odb::dbBox_create $region [um [expr {$spine_centre - 2.0}]] [um [expr {$centre_y - 1.35}]] \
  [um [expr {$spine_centre + 2.0}]] [um [expr {$centre_y + 1.35}]]

# Place the ports by interface and edge
# Each interface is a contiguous group on M5, four tracks apart. The clock
# enters on M7 at the spine's centre, where its trunk starts. The pass-through
# bus sits on M7 over the two bands, two tracks apart.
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
  return [lsort -dictionary $names]
}

proc place_ports {names layer edge first step} {
  global die_height
  if {$layer eq "M7"} {
    set offset 0.016
    set pitch 0.064
    set size {0.032 0.256}
  } else {
    set offset 0.012
    set pitch 0.048
    set size {0.024 0.192}
  }
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set x $first
  foreach name $names {
    set track_x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $track_x $y] -pin_size $size \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

set m5_step 0.192
set m7_step 0.128

# North edge
set coef_ports [ports_of {coef_*}]
set coef_west [expr {$spine_centre - [llength $coef_ports] * $m5_step / 2}]
set coef_east [place_ports $coef_ports M5 north $coef_west $m5_step]
set reset_ports [ports_of {rst_n}]
set apb_ports [ports_of {presetn pclk apb_*}]
set apb_west [expr {$coef_west - 1.0 - ([llength $apb_ports] + [llength $reset_ports] + 2) * $m5_step}]
set next [place_ports $apb_ports M5 north $apb_west $m5_step]
place_ports $reset_ports M5 north [expr {$next + $m5_step}] $m5_step
place_ports [ports_of {scan_en test_mode scan_in*}] M5 north [expr {$coef_east + 1.0}] $m5_step
place_ports {clk} M7 north $spine_centre $m7_step
set recon_in [ports_of {recon_in*}]
place_ports [lrange $recon_in 129 end] M7 north [expr {$spine_centre + $band_inner + 0.5}] $m7_step
place_ports [lreverse [lrange $recon_in 0 128]] M7 north \
  [expr {$spine_centre - $band_inner - 0.5 - 128 * $m7_step}] $m7_step

# South edge
set level_ports [ports_of {level_*}]
set level_west [expr {$spine_centre - [llength $level_ports] * $m5_step / 2}]
set level_east [place_ports $level_ports M5 south $level_west $m5_step]
place_ports [ports_of {scan_out*}] M5 south [expr {$level_east + 1.0}] $m5_step
set recon_out [ports_of {recon_out*}]
place_ports [lrange $recon_out 129 end] M7 south [expr {$spine_centre + $band_inner + 0.5}] $m7_step
place_ports [lreverse [lrange $recon_out 0 128]] M7 south \
  [expr {$spine_centre - $band_inner - 0.5 - 128 * $m7_step}] $m7_step

# Check that every port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced ports have no place"
}
puts "floorplan: [llength [$block getBTerms]] ports placed"

# Insert taps and cut rows around the macros
set halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Separate tie cells, one a load
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Leave the tie cells to global placement
# The 512 ties of the bank write masks would otherwise stand in the banks'
# halos, off the rails, until the placer moves them.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

write_db $::env(OUTPUT)
puts "floorplan: wrote $::env(OUTPUT)"
