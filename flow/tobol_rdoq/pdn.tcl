# tobol_rdoq power grid

source $::env(FLOW_SCRIPTS)/load.tcl
read_liberty $::env(ENGINE_LIB)
read_db $::env(INPUT)

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and spine straps
# M5 straps run over the spine rows at the engines' pitch, and M6 and M7 are
# coarse, so the spine keeps its signal tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0

# Main mesh
# M8 and M9 carry supply only, and each rail takes a quarter of both layers.
# The 1.8 um straps stay under the 2.0 um maximum width and below the width
# that needs two cuts, and the 1.8 um gaps clear the 1.0 um wide-metal
# spacing.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.8 -pitch 7.2 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.8 -pitch 7.2 -offset 1.8

# Vias at every crossing
# The default via arrays break the V6 and V8 spacing rules, hence the cut
# pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Engines
# Each engine's supply pins are its M5 straps. M6 straps at twice the density
# of the core's cross them and land on them.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells rdoq_engine -grid_over_boundary
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.078}

# Banks
# The banks bring VDD and VSS as M4 bars. They draw most of the top's current
# on a small area, so dense M5, M6 and M7 straps stand over the columns.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.128 -pitch 2.4 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid bank -layers {M7 M8}

pdngen

# Check every supply net
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
puts "pdn: wrote $::env(OUTPUT)"
