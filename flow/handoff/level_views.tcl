# Netlist, abstract and parasitics of a routed level

source scripts/flat_libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
puts "level_views: read [$block getName] from $::env(INPUT)"

# Leave out cells with no signal pin
# Fillers, decaps and taps have no Liberty view, and a netlist that holds
# them would not link in sta with the kit's libraries alone.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
write_verilog -remove_cells $physical $::env(NETLIST)
puts "level_views: wrote $::env(NETLIST) without [llength $physical] physical cell types"

# Write the abstract
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
  puts "level_views: wrote $::env(ABSTRACT)"
}

# Extract the routed wires
# The platform has one set of extraction rules, which serve every corner,
# as in the flow's own extraction.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  puts "level_views: wrote $::env(SPEF)"
}
