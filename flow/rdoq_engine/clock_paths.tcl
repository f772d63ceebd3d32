# rdoq_engine clock paths: where the tree's latency comes from
#
# Reads a clock tree database (INPUT) on placement estimates and reports, at
# SS, each register's clock arrival by the number of clock gates and buffers
# above it, its arrival without the builder's balancing delay buffers (the
# tree's own depth), and the stages above the latest registers.

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_parasitics
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
set block [ord::get_db_block]
set sinks [clock_tree::walk [$block findNet clk]]
lassign [::clock_arrival::measure clk] name pins means

proc clock_ss {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  sta::time_sta_ui [dict get $arrival clk SS]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch {A CLK} [[$iterm getMTerm] getName]] >= 0} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Delay added above a net by the builder's delay buffers, wires into them included
array set padding {}
proc padding_above {net} {
  global padding
  if {[info exists padding($net)]} {
    return $padding($net)
  }
  set total 0.0
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input [input_of $inst]
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set total [padding_above [$input getNet]]
      if {[string match delaybuf* [$inst getName]]} {
        set total [expr {$total + [clock_ss [$inst getName]/Y] - [clock_ss [$inst getName]/A]}]
        set before [driver_of [$input getNet]]
        if {$before ne ""} {
          set total [expr {$total + [clock_ss [$inst getName]/A] \
            - [clock_ss [[$before getInst] getName]/[[$before getMTerm] getName]]}]
        }
      }
    }
  }
  set padding($net) $total
  return $total
}

# The stages above a sink, nearest first
proc stages_above {pin} {
  global block
  set iterm [$block findITerm $pin]
  set stages {}
  while {$iterm ne ""} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lassign [clock_tree::pin_xy $driver] x y
    lappend stages [format "%s (%s) at %.0f, %.0f um: %.1f ps" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [clock_ss [$inst getName]/[[$driver getMTerm] getName]]]
    set iterm [input_of $inst]
  }
  return $stages
}

set rows {}
array set classes {}
dict for {pin record} $sinks {
  set inst [[dict get $record iterm] getInst]
  if {[clock_tree::is_gate $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set time [clock_ss $pin]
  set own [expr {$time - [padding_above [dict get $record leaf_net]]}]
  lappend classes([format "%d gates, %2d buffers" [dict get $record gates] [dict get $record repeaters]]) $time
  lappend rows [list $own $time $pin]
}
foreach key [lsort [array names classes]] {
  set times $classes($key)
  puts [format "clock_paths: %s: %5d registers, mean %.1f ps, from %.1f to %.1f ps" $key [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set rows [lsort -real -index 0 $rows]
set count [llength $rows]
foreach share {0.5 0.9 0.99 1.0} {
  lassign [lindex $rows [expr {min($count - 1, int($share * $count))}]] own time pin
  puts [format "clock_paths: own depth, %g of the registers within %.1f ps (%s)" $share $own $pin]
}
set rows [lsort -real -index 1 $rows]
foreach row [lrange $rows end-2 end] {
  lassign $row own time pin
  puts [format "clock_paths: late register %s at %.1f ps, %.1f ps of it the tree's own depth" $pin $time $own]
  foreach stage [stages_above $pin] {
    puts "clock_paths:     $stage"
  }
}
