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
