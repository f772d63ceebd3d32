# Straight guides for patch nets that the incremental global route winds
#
# In an ECO session the incremental global route routes the changed nets
# round the cells that it reads as full, and the detailed router keeps to
# its guides. In the touch-up trial on run release-7's second closing round,
# the net from a BUFx6f at (100.3, 12.7) to u_output.tag1[27]'s D pin at
# (128.8, 12.2) got guides over 87 to 162 um in x and 2 to 76 um in y, and
# its routed wire held 46 fF (570 ps at SS), where a straight one of 28 um
# holds under 6; the net before it ran down to the engine's bottom edge and
# back. Each net without a wire, with at most max_pins pins, whose guides
# reach beyond its pins' box widened by slack_um on any side gets guides
# over that widened box alone, on every routing layer, and the detailed
# router finds its way inside it.
#
# Only nets whose pins lie within max_span_um in x and in y are kept so: in
# run release-8 a net of four pins over 52 um, kept to its box across the
# ctx_cost inputs, left 61 markers there after five iterations, and the
# route was stopped after 80 minutes.
#
# Returns the number of nets whose guides were replaced.
proc straighten_guides {block layer_names slack_um max_pins max_span_um} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set layers {}
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "straighten guides: no layer $name"
    }
    lappend layers $layer
  }
  set slack [expr {round($slack_um * $dbu)}]
  set die [$block getDieArea]
  set replaced 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] < 2 || [llength $iterms] > $max_pins} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set px0 {}; set py0 {}; set px1 {}; set py1 {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend px0 [$box xMin]
      lappend py0 [$box yMin]
      lappend px1 [$box xMax]
      lappend py1 [$box yMax]
    }
    if {[tcl::mathfunc::max {*}$px1] - [tcl::mathfunc::min {*}$px0] > $max_span_um * $dbu
        || [tcl::mathfunc::max {*}$py1] - [tcl::mathfunc::min {*}$py0] > $max_span_um * $dbu} continue
    set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$px0] - $slack)}]
    set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$py0] - $slack)}]
    set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$px1] + $slack)}]
    set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$py1] + $slack)}]
    set outside 0
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
        set outside 1
        break
      }
    }
    if {!$outside} continue
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set count [llength $layers]
    for {set i 0} {$i < $count} {incr i} {
      set layer [lindex $layers $i]
      set via_layer [lindex $layers [expr {min($i + 1, $count - 1)}]]
      set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
      if {$i == 0} {
        $guide setIsConnectedToTerm 1
      }
    }
    puts [format "straighten guides: %s (%d pins) kept to %.1f..%.1f, %.1f..%.1f um" [$net getName] \
      [llength $iterms] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    incr replaced
  }
  puts "straighten guides: $replaced nets"
  return $replaced
}
