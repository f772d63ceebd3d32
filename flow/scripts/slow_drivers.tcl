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
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} {
      continue
    }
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
    if {![regexp {^(.*)x([0-9p]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind size flavor]} {
      continue
    }
    set current [string map {p .} $size]
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(.*)x([0-9p]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> other_kind other_size other_flavor]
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
    }
  }
  puts "slow drivers: [llength $pins] pins over the slew limit, $resized cells upsized"
  return $resized
}
