# tobol_rdoq timing view of one corner

source scripts/flat_libraries.tcl
read_liberty $::env(ENGINE_LIB)
read_db $::env(INPUT)
read_spef $::env(SPEF)
read_sdc $::env(VIEWS_SDC)
puts "liberty: tobol_rdoq at $corner with [file tail $::env(ENGINE_LIB)] and [file tail $::env(SPEF)]"
report_worst_slack -max
report_worst_slack -min

# Write the model
# This session holds one corner alone, because with several corners loaded
# every model gets the slow corner's clock to output.
set tag [string tolower $corner]
write_timing_model -library_name tobol_rdoq_$tag -cell_name tobol_rdoq $::env(OUTPUT)
puts "liberty: wrote $::env(OUTPUT)"
