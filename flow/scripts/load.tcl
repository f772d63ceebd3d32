# Session setup for every stage

set threads 8
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Select the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if {[info exists ::env(CORNER_TAG)]} {
  set corner $::env(CORNER_TAG)
}
puts "load: cell libraries at $corner"

# Silence the kit's known Liberty warnings
source $platform/liberty_suppressions.tcl

# Read the cells first, so that the session counts in ps and fF
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Read the SRAM views, which exist at the typical corner only
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Read the physical views unless a database brings them
proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
}

# Estimate wires once the technology is read
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # Clock nets are estimated on M5 because the platform's figure (51 ohm/um)
  # is far above M5's 19 ohm/um, where the tree is routed.
  set_wire_rc -clock -layer M5
}

# Keep repair to the cells that synthesis may use, scan flops and clock gates aside
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
