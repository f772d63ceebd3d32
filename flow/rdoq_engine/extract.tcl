# rdoq_engine extraction and routed timing

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(INPUT)
set reports $::env(REPORT_DIR)
file mkdir $reports

# Extract the routed wires
# The platform has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "extract: wrote $::env(SPEF_FILE)"
# The timer reads the written SPEF, as sign-off does
read_spef $::env(SPEF_FILE)

# Time the routed engine at SS and FF
# The SDC is read after extraction, so that the port budgets count from the
# mean register arrival of the routed tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_corners "extract: routed"
tee -file $reports/summary_route.rpt report_tns
tee -append -file $reports/summary_route.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $reports/setup_route.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout slew} > $reports/hold_route.rpt
