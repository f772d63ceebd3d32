# Link the flat netlist with the kit's and the SRAMs' Liberty alone

source scripts/flat_libraries.tcl
set netlist $::env(NETLIST)
read_verilog $netlist
link_design tobol_rdoq

# Count the leaf instances and every one without a Liberty cell
# A module that neither the netlist nor a library holds is linked as a black
# box, a leaf whose Liberty cell reads NULL. An empty module counts as
# missing too.
set leaves 0
set missing {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    if {[get_cells -quiet [get_full_name $inst]/*] eq ""} {
      lappend missing [get_full_name $inst]
    }
    continue
  }
  incr leaves
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    lappend missing [get_full_name $inst]
  }
}
set engines [llength [get_cells -quiet -filter "ref_name == rdoq_engine" *]]
set output [open $::env(OUTPUT) w]
puts $output "tobol_rdoq_flat.v linked in sta with the ASAP7 Liberty at $corner and the SRAM views"
puts $output "engines: $engines"
puts $output "leaf instances: $leaves"
puts $output "without a Liberty cell: [llength $missing]"
foreach name [lrange $missing 0 19] {
  puts $output "  $name"
}
close $output
puts "link: $engines engines, $leaves leaf instances, [llength $missing] without a Liberty cell"
foreach name [lrange $missing 0 3] {
  puts "FAIL $name has no Liberty cell and no contents"
}
if {$engines != 4 || $leaves == 0 || [llength $missing] > 0} {
  puts "LINK FAIL"
  exit 1
}
puts "LINK PASS"
