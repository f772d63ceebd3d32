# Flat design of the top and its four engines

source [file dirname [info script]]/flat_libraries.tcl
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

# Link the top with the engine netlist under every engine instance
foreach netlist [list $::env(ENGINE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    puts "FAIL no netlist $netlist"
    puts "$check_name FAIL"
    exit 1
  }
  read_verilog $netlist
}
link_design tobol_rdoq
foreach engine $engines {
  if {[get_cells -quiet $engine] eq "" || [get_cells -quiet $engine/*] eq ""} {
    puts "FAIL $engine is not linked to the engine netlist"
    puts "$check_name FAIL"
    exit 1
  }
}
puts "flat: linked tobol_rdoq with [llength $engines] engines at $corner"

# Read the parasitics of both levels
set top_spef [string map [list CORNER $corner] $::env(TOP_SPEF)]
set engine_spef [string map [list CORNER $corner] $::env(ENGINE_SPEF)]
foreach spef [list $top_spef $engine_spef] {
  if {![file exists $spef]} {
    puts "FAIL no parasitics $spef"
    puts "$check_name FAIL"
    exit 1
  }
}
read_spef $top_spef
foreach engine $engines {
  read_spef -path $engine $engine_spef
}
puts "flat: read $top_spef, and $engine_spef for each engine"

# Sort a pin into the spine or its engine
proc region_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_engine\d)/} $name -> engine]} {
    return $engine
  }
  return spine
}

# Name the launching clock pin, the last one before the data leaves a register
proc startpoint_of {path} {
  set start ""
  foreach pin [lreverse [$path pins]] {
    set name [get_full_name $pin]
    if {[regexp {/(QN|Q|rd_out\[\d+\]|rdata_out\[\d+\])$} $name]} {
      break
    }
    if {[regexp {/(CLK|clk|rclk|wclk)$} $name]} {
      set start $name
    }
  }
  return $start
}
