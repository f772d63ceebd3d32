# tobol_rdoq extraction and routed timing of an ECO round's patch
#
# The database is read and extracted, never written: extraction changes the
# database's wires (flow/tobol_rdoq/eco.tcl). The lines take the form that
# flow/scripts/eco_verdict.sh and eco_choose.sh read.

source $::env(FLOW_SCRIPTS)/corners.tcl
source flow/tobol_rdoq/engine_libs.tcl
read_db $::env(INPUT)
set reports $::env(REPORT_DIR)
file mkdir $reports

# Extract the routed wires, as the route stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "extract: wrote $::env(SPEF_FILE)"
read_spef $::env(SPEF_FILE)

# Time at SS and FF; the SDC is read after the SPEF, so that the port budgets
# count from the mean register arrival of the routed trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_corners "extract: routed"
tee -file $reports/summary_eco.rpt report_tns
tee -append -file $reports/summary_eco.rpt {report_check_types -max_slew -max_capacitance -violators}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $reports/setup_eco.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout slew} > $reports/hold_eco.rpt
