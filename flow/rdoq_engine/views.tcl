# rdoq_engine abstract and timing views

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(INPUT)
read_sdc $::env(VIEWS_SDC)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the routed parasitics
read_spef $::env(SPEF_FILE)
report_worst_slack -max
report_worst_slack -min

# Write the timing model of this corner
# Each corner has a session of its own, because with several corners loaded
# every model gets the slow corner's clock to output.
set corner_name [string tolower $corner]
write_timing_model -library_name rdoq_engine_$corner_name -cell_name rdoq_engine \
  $views/rdoq_engine_$corner_name.lib
puts "views: wrote $views/rdoq_engine_$corner_name.lib"

# Write the abstract once
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
  puts "views: wrote $::env(ABSTRACT)"
}
