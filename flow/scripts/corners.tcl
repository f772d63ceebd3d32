# Session setup with the slow and fast corners

set threads 8
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Name the corners
# The timer then checks setup and hold at each corner, and repair sees both.
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS FF}
if {[info exists ::env(CORNER_TAGS)]} {
  set corners $::env(CORNER_TAGS)
}
define_corners {*}$corners
puts "corners: cell libraries at [join $corners {, }]"

# Silence the kit's known Liberty warnings
source $platform/liberty_suppressions.tcl

# Read the cells first, so that the session counts in ps and fF
# The SRAM views exist at the typical corner only, so every corner reads them.
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Estimate wires once the technology is read
# Clock nets are estimated on M4 and M5, the layers they are routed on. The
# estimator and the global router both leave the leaf nets, which drive
# registers, to the signal layers and the signal figure.
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layers {M4 M5}
}

# Keep repair to the cells that synthesis may use, scan flops and clock gates aside
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Report setup and hold at each corner
proc report_corners {stage} {
  global corners
  foreach corner $corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    puts [format "%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
  report_tns
}
