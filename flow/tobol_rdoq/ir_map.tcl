# tobol_rdoq drop map by layer

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set output $::env(OUTPUT)
file mkdir $output

# Give M8 and M9 a resistance
# The technology LEF has none for them, so they take M7's sheet resistance.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  if {[[$tech findLayer $layer] getResistance] == 0} {
    [$tech findLayer $layer] setResistance $m7_ohms
  }
}
set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Read the instance powers of a sign-off power report
set watts [dict create]
set report [open $::env(POWER)]
gets $report
while {[gets $report line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $report

# Add the macro powers that the report leaves out
# MACRO_MW holds pairs of a master and milliwatts. A hardened block replaces
# its reported power, and an SRAM adds to its Liberty figure.
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  }
  foreach {macro milliwatts} $::env(MACRO_MW) {
    if {$master ne $macro} {
      continue
    }
    if {$macro eq "rdoq_engine"} {
      set power [expr {$milliwatts / 1000.0}]
    } else {
      set power [expr {$power + $milliwatts / 1000.0}]
    }
  }
  if {$power > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
  }
}
puts [format "ir_map: %.2f mW on the instances" [expr {$total * 1000}]]

# Read the feed points of each net
set file [open $::env(SOURCES)]
set text [read $file]
close $file

set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Layers/*" visible false

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set section [lindex [regexp -inline "sources.$net_name = \\\[(.*?)\\n\\\]" $text] 1]
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $section]

  # Turn the grid's pins into wires, so that only the bumps feed the net
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  # Make a pin of each feed point, a square as wide as its strap
  set port [odb::dbBTerm_create $net ir_map_$net_name]
  set pin [odb::dbBPin_create $port]
  set m9 [$tech findLayer M9]
  foreach {all x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set half 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set half [expr {([$box xMax] - [$box xMin]) / 2}]
        }
      }
    }
    if {$half == 0} {
      error "ir_map: $net_name feed point at $x $y lies on no M9 wire"
    }
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_map: $net_name fed at [expr {[llength $points] / 3}] points"

  analyze_power_grid -net $net_name -voltage_file $output/$net_name.voltage.csv

  # Dump the drop on each layer on a 2 um grid
  foreach layer $::env(LAYERS) {
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $output/$net_name.$layer.csv
    puts "ir_map: wrote $output/$net_name.$layer.csv"
  }
  odb::dbBTerm_destroy $port
}
exit
