# Clock tap report of the flat design

set check_name "TAP REPORT"
source [file dirname [info script]]/flat_load.tcl
source [file dirname [info script]]/clock_latency.tcl

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "taps: $::env(SDC) at $corner, propagated clocks"

proc ps {value} {
  return [format "%.1f" $value]
}

# Measure the taps
set taps [tap_arrivals $engines]
set missing 0
dict for {engine entry} $taps {
  if {[lindex $entry 0] eq ""} {
    puts "FAIL no clock arrival behind $engine/clk"
    incr missing
  }
}
if {$missing > 0} {
  puts "TAP REPORT FAIL"
  exit 1
}

# Measure every clock's sinks
set sinks [dict create]
foreach clock [lsort [lmap clock [get_clocks *] {get_name $clock}]] {
  lassign [sink_latencies $clock] sorted unknown
  if {[llength $sorted] == 0 || $unknown > 0} {
    puts "FAIL $clock has [llength $sorted] sinks with an arrival and $unknown without"
    puts "TAP REPORT FAIL"
    exit 1
  }
  dict set sinks $clock $sorted
  puts "taps: $clock [llength $sorted] sinks"
}

# Write the report
set lines {}
lappend lines "tobol_rdoq clock taps at $corner, written by scripts/tap_report.tcl"
lappend lines ""
lappend lines "Flat design: $::env(TOP_NETLIST) and $::env(ENGINE_NETLIST) with their extracted SPEF,"
lappend lines "$::env(SDC) with its 5% derates, propagated clocks."
lappend lines "Every time is the clock arrival at a pin midway between its early and late value, in ps."
lappend lines ""
lappend lines [format "%-10s %8s %10s %24s" Engine Tap "Port cells" "Registers after the tap"]
set tap_values {}
dict for {engine entry} $taps {
  lassign $entry tap cells
  lappend tap_values $tap
  set below [lmap item [dict get $sinks clk] {
    expr {[string match "$engine/*" [lindex $item 1]] ? [lindex $item 0] - $tap : [continue]}
  }]
  lappend lines [format "%-10s %8s %10d %24s" $engine [ps $tap] $cells \
    "[ps [tcl::mathfunc::min {*}$below]] to [ps [tcl::mathfunc::max {*}$below]]"]
}
set spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]
lappend lines ""
lappend lines "Tap spread: [ps $spread] ps (at most 15 ps at SS)"
lappend lines ""
lappend lines [format "%-6s %7s %10s %10s %8s" Clock Sinks Earliest Insertion Skew]
dict for {clock sorted} $sinks {
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  lappend lines [format "%-6s %7d %10s %10s %8s" $clock [llength $sorted] [ps $earliest] [ps $latest] \
    [ps [expr {$latest - $earliest}]]]
}
lappend lines ""
lappend lines "Insertion delay is the latest sink, at most 595 ps. Skew is over every register and memory, at most 100 ps."
dict for {clock sorted} $sinks {
  lappend lines "$clock earliest sink: [lindex [lindex $sorted 0] 1]"
  lappend lines "$clock latest sink: [lindex [lindex $sorted end] 1]"
}
set output [open $::env(OUTPUT) w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
puts "TAP REPORT DONE ($corner)"
