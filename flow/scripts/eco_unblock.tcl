# Drop the wires around pins the patch route could not reach

source $::env(FLOW_SCRIPTS)/eco_nets.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# Find the cells of the pins named by DRT-1231
set stuck {}
set log [open $::env(ROUTE_LOG)]
while {[gets $log line] >= 0} {
  if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco unblock: no cell $name"
    }
    lappend stuck $inst
  }
}
close $log
if {[llength $stuck] == 0} {
  error "eco unblock: the route log names no pin without access"
}

# Drop every wire on those cells and on the cells beside them
set dropped [drop_neighbour_wires $block $stuck 1.0 0]
puts "eco unblock: [llength $stuck] cells, $dropped nets to route again"
write_db $::env(INPUT)
