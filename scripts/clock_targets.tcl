# Clock taps, insertion delay and skew of the flat design

set check_name "CLOCK TARGETS"
source [file dirname [info script]]/flat_load.tcl
source [file dirname [info script]]/clock_latency.tcl

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set failures 0
proc judge {ok message} {
  global failures
  if {$ok} {
    puts "pass $message"
  } else {
    incr failures
    puts "FAIL $message"
  }
}

# Measure the taps, where each engine's clock port meets its own tree
set taps {}
set tap_of [dict create]
dict for {engine entry} [tap_arrivals $engines] {
  lassign $entry tap cells
  if {$tap eq ""} {
    judge 0 "no clock arrival behind $engine/clk"
    continue
  }
  lappend taps $tap
  dict set tap_of $engine $tap
  puts [format "clock: %s tap %.1f ps (%d cells on the port net)" $engine $tap $cells]
}
if {[llength $taps] == 4} {
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  if {$corner eq "SS"} {
    judge [expr {$spread <= 15.0}] [format "tap arrivals within %.1f ps at SS, at most 15" $spread]
  } else {
    puts [format "clock: tap arrivals within %.1f ps at %s, judged at SS only" $spread $corner]
  }
}

# Measure insertion delay and skew over every register and memory of each clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [sink_latencies $name] sorted unknown
  if {[llength $sorted] == 0} {
    judge 0 "no register clocked by $name"
    continue
  }
  if {$unknown > 0} {
    judge 0 "$unknown clock pins of $name have no arrival"
  }

  # Show each engine's own tree below its tap
  dict for {engine tap} $tap_of {
    set below [lmap item $sorted {
      expr {[string match "$engine/*" [lindex $item 1]] ? [lindex $item 0] - $tap : [continue]}
    }]
    if {[llength $below] > 0} {
      puts [format "clock: %s %s sinks %.1f to %.1f ps after the tap" $name $engine \
        [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
    }
  }

  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts [format "clock: %s %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $name [llength $sorted] $earliest $earliest_pin $latest $latest_pin]
  judge [expr {$latest <= 595.0}] [format "%s insertion delay %.1f ps at %s, at most 595" $name $latest $corner]
  judge [expr {$latest - $earliest <= 100.0}] [format "%s skew %.1f ps at %s, at most 100" $name [expr {$latest - $earliest}] $corner]
}

if {$failures == 0} {
  puts "CLOCK TARGETS PASS ($corner)"
} else {
  puts "CLOCK TARGETS FAIL ($corner, $failures)"
  exit 1
}
