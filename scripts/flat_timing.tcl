# Flat timing of the top and its four engines

set check_name "FLAT TIMING"
source [file dirname [info script]]/flat_load.tcl

# Read the mode's constraints
# The SDCs carry the 5% on-chip variation as timing derates. One mode a
# session, because this sta applies only the default mode's constraints.
# Keep the clocks ideal (CLOCKS=ideal) only for levels placed without a tree,
# whose unbuffered clock nets would otherwise dominate every path.
# With built trees, ::clock_tree_built is set before the SDC is read, so that
# the port budgets count from the mean register arrival of the propagated
# clocks, as sign-off reads them; with it unset they would count from an
# ideal 0 and miss every port path by the insertion delay.
set mode $::env(MODE)
set clocks propagated
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"} {
  set clocks ideal
} else {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "flat_timing: $mode mode from $::env(SDC), $clocks clocks"

proc ps {value} {
  return [format "%.1f" $value]
}

set failures 0
set rows {}

# Check that func holds every scan flop in capture
# The func constraints cut the setup of scan data on the ground that scan_en
# is 0 at every scan flop, since the kit's scan flops check SI without a
# condition. The cut stands only if the case value reaches each SE pin.
if {$mode eq "func"} {
  set scan_flops 0
  set open_flops {}
  foreach pin [get_pins -hierarchical */SE] {
    if {![string match SDF* [get_name [[$pin instance] cell]]]} {
      continue
    }
    incr scan_flops
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      lappend open_flops [get_full_name $pin]
    }
  }
  if {$scan_flops == 0} {
    puts "FAIL no scan flop found"
    incr failures
  } elseif {[llength $open_flops] > 0} {
    puts "FAIL [llength $open_flops] of $scan_flops scan flops not held at SE = 0 in func, first [lindex $open_flops 0]"
    incr failures
  } else {
    puts "flat_timing: SE held at 0 on all $scan_flops scan flops in func"
  }
}

# Report setup and hold over the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {$setup_wns > 1e6 || $hold_wns > 1e6} {
  puts "FAIL no constrained path in the $mode mode"
  incr failures
}
lappend rows [list $mode $corner "whole design" [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns]]
if {$setup_wns < 0} {
  puts "FAIL $mode setup WNS [ps $setup_wns] ps at $corner"
  incr failures
}
if {$hold_wns < 0} {
  puts "FAIL $mode hold WNS [ps $hold_wns] ps at $corner"
  incr failures
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Find the worst hold between each pair of regions
# Every path that leaves or enters an engine passes its boundary pins, so
# both directions of each engine cover all crossings. A path out of an engine
# starts in it, since engine outputs come from registers. A path into an
# engine starts in another engine when that engine's pins lie on its launch
# side, else in the spine.
set worst [dict create]
foreach engine $engines {
  foreach direction {input output} {
    set boundary [get_pins -quiet $engine/* -filter "direction == $direction"]
    if {$boundary eq ""} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay min -through $boundary \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set path [$path_end path]
      set to [region_of [$path_end pin]]
      if {$direction eq "output"} {
        set from $engine
      } else {
        set from spine
        foreach pin [$path pins] {
          set region [region_of $pin]
          if {$region ne "spine" && $region ne $engine} {
            set from $region
          }
        }
      }
      if {$from eq $to} {
        continue
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      set key "$from -> $to"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [startpoint_of $path] [get_full_name [$path_end pin]]]
      }
    }
  }
}
if {[dict size $worst] == 0} {
  puts "FAIL no path crosses an engine boundary in the $mode mode"
  incr failures
}
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack from_pin to_pin
  lappend rows [list $mode $corner "hold $key" "" "" [ps $slack] ""]
  puts "flat_timing: $mode hold $key [ps $slack] ps, from $from_pin to $to_pin"
  if {$slack < 0} {
    puts "FAIL $mode hold $key [ps $slack] ps at $corner"
    incr failures
  }
}

# Print the summary
puts ""
puts [format "%-6s %-6s %-26s %10s %12s %10s %12s" mode corner paths "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach row $rows {
  puts [format "%-6s %-6s %-26s %10s %12s %10s %12s" {*}$row]
}
puts "(ps, $clocks clocks)"
if {$failures == 0} {
  puts "FLAT TIMING PASS ($mode, $corner)"
} else {
  puts "FLAT TIMING FAIL ($mode, $corner, $failures)"
  exit 1
}
