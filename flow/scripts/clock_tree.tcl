# Clock tree walks and reports

namespace eval clock_tree {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]

  proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
  }

  proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master]}
  }

  # The tree builder uses no inverters except as dummy loads
  proc is_dummy {inst} {
    string match INV* [[$inst getMaster] getName]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
  }

  # Walk the tree below a net
  # Returns a dict of sink pin names: {iterm repeaters gates gate leaf_net}.
  # A gate's record holds its own level and the gate above it.
  proc walk {net} {
    set sinks {}
    set queue [list [list $net 0 0 ""]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item current repeaters gates above
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[is_dummy $inst]} {
          continue
        }
        if {[is_repeater $inst]} {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend queue [list $next [expr {$repeaters + 1}] $gates $above]
          }
          continue
        }
        dict set sinks $name [dict create iterm $iterm repeaters $repeaters gates $gates gate $above \
          leaf_net $current]
        if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend queue [list $next $repeaters [expr {$gates + 1}] [$inst getName]]
          }
        }
      }
    }
    return $sinks
  }

  proc stats {values} {
    if {[llength $values] == 0} {
      return [list 0 0 0]
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $mean [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]
  }

  # Report how far each gate sits from the sinks it drives
  proc gate_distances {sinks stage} {
    variable dbu
    set members {}
    dict for {name record} $sinks {
      set gate [dict get $record gate]
      if {$gate ne ""} {
        dict lappend members $gate [pin_xy [dict get $record iterm]]
      }
    }
    set block [ord::get_db_block]
    set distances {}
    set far 0
    dict for {gate points} $members {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set count [llength $points]
      set inst [$block findInst $gate]
      lassign [pin_xy [$inst findITerm GCLK]] x y
      set distance [expr {(abs($x - $sum_x / $count) + abs($y - $sum_y / $count)) / $dbu}]
      lappend distances $distance
      if {$distance > 20.0} {
        incr far
      }
    }
    lassign [stats $distances] mean median largest
    puts [format "%s: %d gates, gate to sink centroid mean %.1f um, median %.1f um, largest %.1f um, %d over 20 um" \
      $stage [dict size $members] $mean $median $largest $far]
  }

  # Report gate and repeater levels over the registers and memories
  proc levels {sinks stage} {
    set by_gates {}
    set by_repeaters {}
    dict for {name record} $sinks {
      set inst [[dict get $record iterm] getInst]
      if {[is_gate $inst]} {
        continue
      }
      dict incr by_gates [dict get $record gates]
      dict incr by_repeaters [dict get $record repeaters]
    }
    foreach {label counts} [list "gate levels" $by_gates "buffer levels" $by_repeaters] {
      set parts {}
      foreach level [lsort -integer [dict keys $counts]] {
        lappend parts "$level: [dict get $counts $level]"
      }
      puts "$stage: registers by $label, [join $parts {, }]"
    }
  }

  # Report the delay of each repeater level at the session's corner
  proc repeater_delays {root stage} {
    set by_level {}
    set delay_cells 0
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net level
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst] && !([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
          continue
        }
        set out [output_net $inst]
        if {$out eq "NULL"} {
          continue
        }
        set input [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set output [get_pins [$inst getName]/[expr {[is_gate $inst] ? "GCLK" : "Y"}]]
        set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
        set kind [expr {[is_gate $inst] ? "gate" : "buffer"}]
        if {[string match delaybuf* [$inst getName]]} {
          incr delay_cells
        }
        dict lappend by_level "$level $kind" [list $delay [[$inst getMaster] getName]]
        lappend queue [list $out [expr {$level + 1}]]
      }
    }
    puts "$stage: $delay_cells delay buffers"
    foreach key [lsort -dictionary [dict keys $by_level]] {
      set cells {}
      set delays {}
      foreach item [dict get $by_level $key] {
        lappend delays [lindex $item 0]
        dict incr cells [lindex $item 1]
      }
      lassign [stats $delays] mean median largest
      set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $cells] 0 3]
      puts [format "%s: level %s, %d cells, delay mean %.1f ps, largest %.1f ps (%s)" $stage $key \
        [llength $delays] $mean $largest $top]
    }
  }

  # Size and diameter of a leaf net, and its driver's distance to the farthest sink
  proc cluster {net} {
    variable dbu
    set points {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [pin_xy $iterm]
      } else {
        lappend points [pin_xy $iterm]
      }
    }
    set diameter 0
    foreach a $points {
      foreach b $points {
        set diameter [expr {max($diameter, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
      }
    }
    set reach 0
    if {$driver ne ""} {
      foreach a $points {
        set reach [expr {max($reach, abs([lindex $a 0] - [lindex $driver 0]) + abs([lindex $a 1] - [lindex $driver 1]))}]
      }
    }
    list [llength $points] [expr {double($diameter) / $dbu}] [expr {double($reach) / $dbu}]
  }

  # Report the leaf clusters behind the latest and the slowest sinks
  proc clusters {sinks stage {count 5}} {
    set sizes {}
    set diameters {}
    set seen {}
    set latest {}
    set slowest {}
    dict for {name record} $sinks {
      set net [dict get $record leaf_net]
      set pin [get_pins $name]
      lappend latest [list [get_property $pin arrival_max_rise] $name]
      lappend slowest [list [get_property $pin slew_max] $name]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lassign [cluster $net] size diameter reach
      lappend sizes $size
      lappend diameters $diameter
    }
    lassign [stats $sizes] mean median largest
    puts [format "%s: %d leaf nets, sinks mean %.1f, largest %d" $stage [llength $sizes] $mean $largest]
    lassign [stats $diameters] mean median largest
    puts [format "%s: leaf diameter mean %.1f um, median %.1f um, largest %.1f um" $stage $mean $median $largest]
    foreach {label list} [list latest $latest slowest $slowest] {
      foreach item [lrange [lsort -real -index 0 -decreasing $list] 0 [expr {$count - 1}]] {
        lassign $item value name
        set record [dict get $sinks $name]
        lassign [cluster [dict get $record leaf_net]] size diameter reach
        puts [format "%s: %s %s arrival %.1f ps, slew %.1f ps, %d buffers, %d gates, leaf %d sinks, diameter %.1f um, driver reach %.1f um" \
          $stage $label $name [get_property [get_pins $name] arrival_max_rise] \
          [get_property [get_pins $name] slew_max] [dict get $record repeaters] \
          [dict get $record gates] $size $diameter $reach]
      }
    }
  }

  # Count register and memory clock pins over a slew limit, and how far they sit from their driver
  proc slews {sinks stage limit} {
    variable dbu
    set over 0
    set worst 0.0
    set worst_name ""
    set near 0
    set total 0
    dict for {name record} $sinks {
      set iterm [dict get $record iterm]
      if {[is_gate [$iterm getInst]]} {
        continue
      }
      incr total
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_name $name
      }
      if {$slew > $limit} {
        incr over
        set driver ""
        foreach other [[dict get $record leaf_net] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [pin_xy $other]
          }
        }
        lassign [pin_xy $iterm] x y
        if {$driver ne "" && (abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])) / $dbu <= 20.0} {
          incr near
        }
      }
    }
    puts [format "%s: %d of %d register clock pins over %.0f ps, worst %.1f ps at %s, %d of them within 20 um of their driver" \
      $stage $over $total $limit $worst $worst_name $near]
  }
}
