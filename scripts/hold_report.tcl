# Hold report of the flat design by interface

set check_name "HOLD REPORT"
source [file dirname [info script]]/flat_load.tcl

# Read the mode with the built trees
# One mode a session, as in flat timing, and ::clock_tree_built is set before
# the SDC so that the port budgets count from the mean register arrival.
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "hold: $mode mode from $::env(SDC) at $corner"

proc ps {value} {
  return [format "%.1f" $value]
}

proc region_of_name {name} {
  if {[regexp {^(u_engine\d)/} $name -> engine]} {
    return $engine
  }
  return spine
}

# Name a path's start, its launching clock pin or its input port
# A path lists its pins from the endpoint back, so the port is the last.
proc start_of {path} {
  set start [startpoint_of $path]
  if {$start eq ""} {
    set start [get_full_name [lindex [$path pins] end]]
  }
  return $start
}

# Group the engine's ports by interface
# scan_en and test_mode are left out. Both modes hold them constant, and a
# constant pin in a -through list left the whole query without a path.
set interfaces {
  "read ports"               {rd_* slot_free}
  "descriptors and credits"  {tu_*}
  "level ports"              {lvl_*}
  "context handoff"          {ctx_*}
  "configuration and status" {cfg_* stat_* rst_n}
  "scan chains"              {scan_in* scan_out*}
}

# Find the worst hold and setup through each interface of every engine
# Each query takes the worst path to every endpoint through one engine's
# pins of one interface in one direction. A path through the outputs leaves
# that engine for the region of its endpoint, and a path through the inputs
# enters it from the region of its start, where a port of the top counts as
# the spine. Engines are queried one at a time, because the status
# counters and the merge take endpoints that several engines reach. Setup is
# kept beside hold, so that the report also shows the margin that each port
# budget leaves.
proc keep_worst {store key slack start end} {
  upvar $store worst
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack $start $end 1]
    return
  }
  lassign [dict get $worst $key] best best_start best_end paths
  incr paths
  if {$slack < $best} {
    dict set worst $key [list $slack $start $end $paths]
  } else {
    dict set worst $key [list $best $best_start $best_end $paths]
  }
}

set worst [dict create]
set worst_setup [dict create]
set crossing_paths 0
set started [clock seconds]
dict for {interface patterns} $interfaces {
  foreach engine $engines {
    foreach direction {output input} {
      set boundary {}
      foreach pattern $patterns {
        set boundary [concat $boundary [get_pins -quiet $engine/$pattern -filter "direction == $direction"]]
      }
      if {$boundary eq ""} {
        continue
      }
      foreach delay {min max} {
        set count 0
        foreach path_end [find_timing_paths -path_delay $delay -through $boundary \
                            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set path [$path_end path]
          set start [start_of $path]
          set end [get_full_name [$path_end pin]]
          set from [expr {$direction eq "output" ? $engine : [region_of_name $start]}]
          set to [expr {$direction eq "input" ? $engine : [region_of_name $end]}]
          if {$from eq $to} {
            continue
          }
          incr count
          set slack [sta::time_sta_ui [$path_end slack]]
          if {$delay eq "min"} {
            keep_worst worst [list $interface $from $to] $slack $start $end
          } else {
            keep_worst worst_setup [list $interface $from $to] $slack $start $end
          }
        }
        if {$delay eq "min"} {
          incr crossing_paths $count
        }
      }
    }
  }
  puts "hold: $interface done after [expr {[clock seconds] - $started}] s"
}
if {$crossing_paths == 0} {
  puts "FAIL no path crosses an engine boundary in the $mode mode"
  puts "HOLD REPORT FAIL"
  exit 1
}

# Find the worst hold inside each level
# Endpoints are taken from the worst up until every engine and the spine
# has one whose path starts in its own region. An endpoint whose worst path
# crosses a boundary is counted above only.
set regions [concat $engines spine]
set inside [dict create]
foreach count {1000 20000 400000} {
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    set path [$path_end path]
    set end [get_full_name [$path_end pin]]
    set region [region_of_name $end]
    if {[dict exists $inside $region]} {
      continue
    }
    set start [start_of $path]
    if {[region_of_name $start] eq $region} {
      dict set inside $region [list [sta::time_sta_ui [$path_end slack]] $start $end]
    }
  }
  if {[dict size $inside] == [llength $regions]} {
    break
  }
}
foreach region $regions {
  if {![dict exists $inside $region]} {
    puts "FAIL no path inside $region"
    puts "HOLD REPORT FAIL"
    exit 1
  }
}

# List the worst path of each interface
proc worst_paths {store title} {
  global interfaces
  set lines [list "" $title ""]
  dict for {interface patterns} $interfaces {
    set found ""
    foreach key [dict keys $store] {
      if {[lindex $key 0] eq $interface} {
        lassign [dict get $store $key] slack start end
        if {$found eq "" || $slack < [lindex $found 0]} {
          set found [list $slack $start $end]
        }
      }
    }
    if {$found eq ""} {
      lappend lines "$interface: no timed path in this mode"
    } else {
      lassign $found slack start end
      lappend lines "$interface: [ps $slack] from $start to $end"
    }
  }
  return $lines
}

# Write the report
set hold_wns [worst_slack -min]
set lines {}
lappend lines "tobol_rdoq hold at $corner in the $mode mode, written by scripts/hold_report.tcl"
lappend lines ""
lappend lines "Flat design: $::env(TOP_NETLIST) and $::env(ENGINE_NETLIST) with their extracted SPEF,"
lappend lines "$::env(SDC) with its 5% derates and hold uncertainty, propagated clocks."
lappend lines "Slack is in ps. The spine includes the top's own ports. Setup is the worst setup slack"
lappend lines "across the same boundary, for the margin that each port budget leaves."
lappend lines ""
lappend lines "Between the partitions and the spine"
lappend lines ""
lappend lines [format "%-26s %-10s %-10s %9s %8s %8s" Interface From To Endpoints Hold Setup]
set keys [lsort -unique [concat [dict keys $worst] [dict keys $worst_setup]]]
dict for {interface patterns} $interfaces {
  foreach key $keys {
    lassign $key key_interface from to
    if {$key_interface ne $interface} {
      continue
    }
    set hold "-"
    set paths 0
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] slack start end paths
      set hold [ps $slack]
    }
    set setup "-"
    if {[dict exists $worst_setup $key]} {
      set setup [ps [lindex [dict get $worst_setup $key] 0]]
    }
    lappend lines [format "%-26s %-10s %-10s %9d %8s %8s" $interface $from $to $paths $hold $setup]
  }
}

set lines [concat $lines [worst_paths $worst "Worst hold path of each interface"]]
set lines [concat $lines [worst_paths $worst_setup "Worst setup path of each interface"]]
lappend lines ""
lappend lines "Inside each level"
lappend lines ""
lappend lines [format "%-12s %-10s %8s  %s" Level Instance Slack Endpoint]
foreach region $regions {
  lassign [dict get $inside $region] slack start end
  set level [expr {$region eq "spine" ? "tobol_rdoq" : "rdoq_engine"}]
  lappend lines [format "%-12s %-10s %8s  %s" $level $region [ps $slack] $end]
}
lappend lines ""
lappend lines "Whole design: worst hold slack [ps $hold_wns] ps, total [ps [total_negative_slack -min]] ps."
set output [open $::env(OUTPUT) w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
puts "HOLD REPORT DONE ($mode, $corner)"
