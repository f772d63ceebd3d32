# rdoq_engine functional mode, for the routed rdoq_engine
# Written by flow/handoff/sdc.tcl from flow/constraints/rdoq_engine_func.sdc. Each port budget counts from the
# register whose clock arrival is nearest the mean of the built tree (-reference_pin).

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan off in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
# Every port faces the spine across the 10 um channel, and the spine registers
# that meet it sit in the strip along the engine's edge. Outside the block a
# port path is one spine register (about 50 ps clock to output at SS), up to
# 20 um of wire behind a BUFx2 (about 40 ps), the spine register's setup, and
# the offset between the top's clock and this block's mean register arrival.
# Data ports get 300 ps outside (27% of the period), which leaves 776 ps inside
# after the setup uncertainty. Configuration, status, reset and test ports
# cross the spine from its north end, so they get half the period.
# The minimum is 0 ps, so the block closes hold on its own ports.
set outside [list -clock clk -reference_pin [get_pins {u_tu_queue.u_fifo.g_entry[0].entry_data[29]$_DFF_P_/CLK}]]

# TU descriptors
set_input_delay {*}$outside -max 300 [get_ports -filter "direction == input" tu_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" tu_*]
set_output_delay {*}$outside -max 300 [get_ports tu_credit]
set_output_delay {*}$outside -min 0 [get_ports tu_credit]

# Bank read ports, slot writes and slot release
set_input_delay {*}$outside -max 300 [get_ports -filter "direction == input" {rd_* slot_written}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {rd_* slot_written}]
set_output_delay {*}$outside -max 300 [get_ports -filter "direction == output" {rd_* slot_free}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {rd_* slot_free}]

# Level port
set_input_delay {*}$outside -max 300 [get_ports lvl_ready]
set_input_delay {*}$outside -min 0 [get_ports lvl_ready]
set_output_delay {*}$outside -max 300 [get_ports -filter "direction == output" lvl_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" lvl_*]

# Context handoff
set_input_delay {*}$outside -max 300 [get_ports -filter "direction == input" ctx_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" ctx_*]
set_output_delay {*}$outside -max 300 [get_ports -filter "direction == output" ctx_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" ctx_*]

# Configuration, status and reset
set_input_delay {*}$outside -max 555 [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n}]
set_output_delay {*}$outside -max 555 [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# Test ports
set_input_delay {*}$outside -max 555 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Clocks through the built trees
set_propagated_clock [all_clocks]
