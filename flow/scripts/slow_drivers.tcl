# Slow driver repair

# Upsize drivers whose output or load pins still miss the slew limit
# repair_design leaves some driver pins over the limit on extracted wires,
# such as an INVx2 into an engine's input port 32 um away (327 ps at SS
# against 320, run top-16). Each such cell takes the next larger size of its
# own kind and flavor.
proc strengthen_slow_drivers {block} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  set resized 0
  set done {}
  foreach pin $pins {
    # The pin by the timer's own name, and a line for each pin that is left:
    # the engine's first closing round of run release-5 named 6 pins and
    # upsized no cell, without saying why, when cells were looked up by the
    # printed name split at its last slash.
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] == 0} {
      set sta_pin [get_pins -quiet [string map {\\ {}} $pin]]
    }
    if {[llength $sta_pin] != 1} {
      puts "slow drivers: $pin not found, left"
      continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts "slow drivers: $pin is not a cell pin, left"
      continue
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    # A load pin over the limit takes its net's driver. Skipping load pins
    # left place10203/A at 329.8 ps at SS (run clk-11): its INVx2 driver
    # was never upsized, as the violator list names only the load.
    if {![$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
          break
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set inst_name [$inst getName]
    }
    if {[[$inst getMaster] getType] ne "CORE" || [lsearch -exact $done $inst_name] >= 0} {
      continue
    }
    lappend done $inst_name
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)x([0-9p]+)f?(_ASAP7_75t_[A-Z]+)$} $master_name -> kind size flavor]} {
      puts "slow drivers: $inst_name ($master_name) has no sizes, left"
      continue
    }
    set current [string map {p .} $size]
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(.*)x([0-9p]+)f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> other_kind other_size other_flavor]
            && $other_kind eq $kind && $other_flavor eq $flavor} {
          set value [string map {p .} $other_size]
          if {$value > $current && ($best eq "" || $value < $best_size)} {
            set best $master
            set best_size $value
          }
        }
      }
    }
    if {$best ne ""} {
      puts "slow drivers: $inst_name $master_name to [$best getName]"
      $inst swapMaster $best
      incr resized
    } else {
      puts "slow drivers: $inst_name ($master_name) is the largest of its kind, left"
    }
  }
  puts "slow drivers: [llength $pins] pins over the slew limit, $resized cells upsized"
  return $resized
}

# Buffer the loads of slow nets by place
# Where the delay is in a long wire to loads spread over tens of um, neither
# a larger driver nor one buffer halfway helps: the scan enable nets of the
# copied clock gates (a BUFx24 to 46 loads over 75 um) extracted at up to
# 426 ps at SS, and 473 ps behind a buffer in their middle (run release-6).
# The loads of each net that is still over the limit are halved along the
# longer side of their box until each group fits within reach_um, and each
# group of two or more gets a buffer at its centre. A net whose loads all
# fit within the reach is left as it is. While more than six
# buffers hang on the driver, they are grouped the same way at 2.5 times the
# reach. Clock nets and nets with a port are left to the other repairs.
proc spread_groups {iterms reach_um dbu} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {max($width, $height) <= $reach_um || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [$iterm getAvgXY] $index] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend high [lindex $item 1]
  }
  concat [spread_groups $low $reach_um $dbu] [spread_groups $high $reach_um $dbu]
}

proc buffer_spread_loads {block reach_um prefix} {
  set dbu [$block getDbUnitsPerMicron]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      puts "spread loads: $name not found, left"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      puts "spread loads: $name is on a clock, supply or port net, left"
      continue
    }
    dict set nets [$net getName] 1
  }
  set added 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set reach $reach_um
    set level 0
    while {[llength $loads] > 1} {
      set groups [spread_groups $loads $reach $dbu]
      if {[llength $groups] < 2 || ($level > 0 && ([llength $loads] <= 6 || [llength $groups] == [llength $loads]))} break
      set next {}
      foreach group $groups {
        if {[llength $group] < 2} {
          lappend next {*}$group
          continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] ok x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        # The database's names carry their escaped brackets already
        set sta_net [get_nets [$net getName]]
        set pins {}
        foreach pin [get_pins -of_objects $sta_net] {
          if {[sta::sta_to_db_pin $pin] in $group} {
            lappend pins $pin
          }
        }
        if {[llength $pins] != [llength $group]} {
          puts "spread loads: $net_name, [llength $pins] of [llength $group] loads found, left"
          lappend next {*}$group
          continue
        }
        set cell [expr {[llength $group] <= 8 ? "BUFx4f_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
        set name ${prefix}_buffer_$added
        # insert_buffer appends a number to the names that it is given
        set buffer [insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins \
          -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
          -buffer_name $name -net_name ${prefix}_net_$added]
        lappend next [[$block findInst [get_full_name $buffer]] findITerm A]
        incr added
      }
      puts [format "spread loads: %s level %d, %d loads in %d groups within %.0f um" $net_name $level \
        [llength $loads] [llength $groups] $reach]
      set loads $next
      set reach [expr {$reach * 2.5}]
      incr level
    }
  }
  puts "spread loads: [dict size $nets] nets over the slew limit, $added buffers added"
  return $added
}
