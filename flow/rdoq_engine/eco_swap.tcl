# rdoq_engine threshold swaps on the routed and extracted result
#
# Works after the closing rounds (flow/rdoq_engine/eco_final.sh) on the
# database that stands and its extraction, when that extraction still
# reads a miss. Every move keeps the outline and pins of its cell (the three
# flavours of an ASAP7 cell share them, flow/scripts/eco_closing.tcl), so no
# wire moves, nothing is routed again, and the extracted parasitics hold for
# the result. In run release-5 the closing rounds' repairs were estimated
# at +11.0 and +10.6 ps of setup at SS and extracted at -8.4 and -44.4 ps
# once their patches were routed: a patch reroutes nets beside its cells,
# and the second one lengthened a net of the critical lane path while it
# cleared the first one's markers. Swaps have no such error.
# - Setup: the combinational cells of each path under the margin at SS go to
#   the super-low threshold flavour; registers keep theirs, so no
#   clock-to-output time changes on the hold paths that start at them.
# - Slew: the driver of each pin over its limit goes to the super-low
#   threshold flavour, which drives harder with the same pins.

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_closing.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set out $::env(ECO_DIR)
file mkdir $out
set block [ord::get_db_block]
report_corners "eco swap: before"

# Setup: combinational cells on every path under the margin, in rounds
set margin 8
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set chosen [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} continue
      set target [slvt_master [[$inst getMaster] getName]]
      if {$target eq ""} continue
      dict set chosen [$inst getName] [list $inst $target]
    }
  }
  if {[dict size $chosen] == 0} {
    puts "eco swap: round $round, [llength $ends] endpoints under $margin ps, no cell left to swap"
    break
  }
  dict for {name entry} $chosen {
    lassign $entry inst target
    $inst swapMaster $target
  }
  incr swapped [dict size $chosen]
  puts "eco swap: round $round, [llength $ends] endpoints under $margin ps, [dict size $chosen] cells swapped"
}
puts "eco swap: $swapped cells swapped for setup"
report_corners "eco swap: after setup swaps"

# Slew: drivers of the pins over their limit
with_output_to_variable text {report_check_types -max_slew -violators}
set drivers [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  # Escape the brackets of bus and generate names, which get_pins reads as a pattern
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    puts "eco swap: $name not found, left"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {![$iterm isOutputSignal]} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts "eco swap: $name has no driving cell, left"
      continue
    }
    set iterm $driver
  }
  set inst [$iterm getInst]
  set target [slvt_master [[$inst getMaster] getName]]
  if {$target eq ""} {
    puts "eco swap: $name's driver [$inst getName] ([[$inst getMaster] getName]) has no faster flavour, left"
    continue
  }
  dict set drivers [$inst getName] [list $inst $target]
}
dict for {name entry} $drivers {
  lassign $entry inst target
  $inst swapMaster $target
}
puts "eco swap: [dict size $drivers] drivers swapped for slew"
report_corners "eco swap: after slew swaps"

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
puts "eco swap: wrote $out/6_final.odb, .def and .v"
