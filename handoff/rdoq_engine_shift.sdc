# rdoq_engine scan shift mode, for the routed rdoq_engine
# Written by flow/handoff/sdc.tcl from flow/constraints/rdoq_engine_shift.sdc. Each port budget counts from the
# register whose clock arrival is nearest the mean of the built tree (-reference_pin).

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable and test mode asserted for the whole shift
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets
#
# The tester shifts at 100 MHz and every port gets half of the 10 ns period
# outside, as at the top. The minimum is 0 ps, so the block closes hold on its
# own ports.
set outside [list -clock clk -reference_pin [get_pins {u_decision.long_map[15]$_SDFFE_PP0P_/CLK}]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Every port
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Clocks through the built trees
set_propagated_clock [all_clocks]
