# Constraints of one mode with the clock references resolved

source scripts/flat_libraries.tcl
if {[info exists ::env(ENGINE_LIB)]} {
  read_liberty $::env(ENGINE_LIB)
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set design [[ord::get_db_block] getName]
set mode_sdc $::env(MODE_SDC)
set output $::env(OUTPUT)

# Read the written file back and resolve it
# With CHECK set, the session reads the hand-off file instead of the mode
# file, and its resolved constraints must equal those of the mode file. The
# lines are compared in sorted order, because write_sdc keeps the order in
# which derates on library cells were given.
if {[info exists ::env(CHECK)]} {
  read_sdc $output
  write_sdc -no_timestamp $output.check
  set file [open $output.resolved r]
  set expected [read $file]
  close $file
  set file [open $output.check r]
  set found [read $file]
  close $file
  if {[lsort [split $found "\n"]] ne [lsort [split $expected "\n"]]} {
    puts "sdc: $output does not resolve as $mode_sdc does"
    puts "SDC FAIL"
    exit 1
  }
  file delete $output.check $output.resolved
  puts "sdc: $output resolves as $mode_sdc does"
  exit 0
}

# Read the mode with the built trees
# The port budgets then count from the mean register arrival, and the
# helper records the register that stands for it.
set ::clock_tree_built 1
read_sdc $mode_sdc
write_sdc -no_timestamp $output.resolved

# Write the mode file with each reference named
# The mode files source the sign-off helpers, which an integrator does not
# have. The written file names the chosen register pin in their place.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  dict set references $clock $pin
}
set file [open $mode_sdc r]
set text [read $file]
close $file
set lines {}
foreach line [split $text "\n"] {
  if {[string match "source /opt/signoff/sdc.tcl" $line]} {
    continue
  }
  if {$line eq "" && [lindex $lines end] eq ""} {
    continue
  }
  while {[regexp {\[at_mean_arrival (\w+)\]} $line match clock]} {
    if {![dict exists $references $clock]} {
      error "sdc: no reference register for $clock"
    }
    set replacement "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    set line [string map [list $match $replacement] $line]
  }
  lappend lines $line
}
while {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
lappend lines "" "# Clocks through the built trees" "set_propagated_clock \[all_clocks\]" ""
set lines [lreplace $lines 0 0 "[lindex $lines 0], for the routed $design" \
  "# Written by flow/handoff/sdc.tcl from $mode_sdc. Each port budget counts from the" \
  "# register whose clock arrival is nearest the mean of the built tree (-reference_pin)."]
set file [open $output w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "sdc: wrote $output from $mode_sdc with [dict size $references] clock references"
