# Clock arrivals of the flat design

# Take the latency of a clock pin midway between its early and late arrival
# The arrivals carry the SDC's 5% derates.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Find each engine's tap, where its clock port meets its own tree
# A tap's arrival is taken at the earliest cell input behind the port. The
# result maps each engine to its tap and the number of cells on the port net,
# with an empty tap where no arrival was found.
proc tap_arrivals {engines} {
  set taps [dict create]
  foreach engine $engines {
    set loads [get_pins -quiet -of_objects [get_nets $engine/clk] -filter "direction == input"]
    set arrivals {}
    foreach pin $loads {
      if {[string match "$engine/*" [get_full_name $pin]]} {
        set value [latency $pin]
        if {$value ne ""} {
          lappend arrivals $value
        }
      }
    }
    if {[llength $arrivals] == 0} {
      dict set taps $engine [list "" 0]
    } else {
      dict set taps $engine [list [tcl::mathfunc::min {*}$arrivals] [llength $arrivals]]
    }
  }
  return $taps
}

# List the latency of every register and memory clock pin of a clock
# Clock gates are part of the tree, not its sinks, and are left out. The
# result is the sorted list of {latency pin} and the count of pins without
# an arrival.
proc sink_latencies {clock} {
  set values {}
  set unknown 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match "ICG*" [[[$pin instance] cell] name]]} {
      continue
    }
    set value [latency $pin]
    if {$value eq ""} {
      incr unknown
    } else {
      lappend values [list $value [get_full_name $pin]]
    }
  }
  return [list [lsort -real -index 0 $values] $unknown]
}
