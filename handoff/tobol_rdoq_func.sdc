# tobol_rdoq functional mode, for the routed tobol_rdoq
# Written by flow/handoff/sdc.tcl from flow/constraints/tobol_rdoq_func.sdc. Each port budget counts from the
# register whose clock arrival is nearest the mean of the built tree (-reference_pin).

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold scan shifting off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# Use the synchronized resets, not the raw reset pins
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Slew limit on every pin, the engines' inputs among them
# The engine's timing views carry no slew limit of their own, so without
# this one neither the repair nor the check sees an engine input: on the
# routed top of run clk-12, 56 engine inputs read over 320 ps at SS (scan
# and configuration wires across the die, up to 986.5 ps at
# u_engine1/scan_in[1]), against the BUFx2 driver of the engine's port
# budgets. 320 ps is the kit's own limit on its cells' inputs.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so their delays carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Core clock ports
set core [list -clock clk -reference_pin [get_pins {u_write_path.descriptor_valid[2]$_SDFF_PN0_/CLK}]]

# Coefficient stream
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" coef_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" coef_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" coef_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" coef_*]

# Level stream
set_input_delay {*}$core -max 450 [get_ports level_ready]
set_input_delay {*}$core -min 0 [get_ports level_ready]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" level_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" level_*]

# Pass-through bus
set_input_delay {*}$core -max 390 [get_ports recon_in*]
set_input_delay {*}$core -min 0 [get_ports recon_in*]
set_output_delay {*}$core -max 390 [get_ports recon_out*]
set_output_delay {*}$core -min 0 [get_ports recon_out*]

# Test ports of the core chains, half the period
# Chain 18 is clocked by pclk and gets its own delays below. Once the tree
# is built the delays carry a reference pin and can no longer be replaced.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 556 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 556 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Cut the setup of scan data in the functional mode
# Scan data is captured only while scan_en is 1, and this mode holds scan_en
# at 0 on every scan flop, which flat timing checks pin by pin. The kit's scan
# flops check SI setup without a condition, so the case value alone leaves
# the path from these ports across the die to an engine's first scan flop
# timed at the core period. Its setup is timed in shift; hold stays checked.
set_false_path -setup -from [get_ports $core_scan_in]

# Core reset
# The pin is bounded by a maximum delay that ignores clock latency, so its
# input delay counts from the clock edge itself. Against the mean register
# arrival it would carry the whole tree's insertion into that bound.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# APB clock ports
set apb [list -clock pclk -reference_pin [get_pins {u_apb_regs.tu_count[9]$_SDFFE_PN0P_/CLK}]]

# APB
set_input_delay {*}$apb -max 5000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 5000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# Test ports of the APB chain, half the period
set_input_delay {*}$apb -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -max 5000 [get_ports scan_in[18]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[18]]
set_output_delay {*}$apb -max 5000 [get_ports scan_out[18]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[18]]

# APB reset, bounded like the core reset
set_input_delay -clock pclk -max 0 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]

# Resets
#
# Both reset pins are asserted asynchronously and clear their synchronizers
# directly. The release reaches every other register only from the
# synchronizer's second stage, so the pins themselves matter only as they fall.

# Bound the core reset pin to one core cycle, with no hold or removal check.
# In this mode it reaches only the clear pins of its synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the APB reset into the APB registers to one core cycle as well, with
# no hold or removal check. This covers the clear pins of its synchronizer,
# whose release is asynchronous by design.
set apb_reset_ends [concat [all_registers -data_pins] [all_registers -async_pins]]
set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_ends
set_false_path -hold -from [get_ports presetn] -to $apb_reset_ends

# Clock crossings
#
# clk and pclk are asynchronous. Every crossing is a four-phase handshake whose
# request and acknowledge pass two-flop synchronizers, while the data sit in a
# copy register that holds still until the acknowledge returns. Bound the data
# and the request to one core cycle, so that the copy settles before the
# request can be seen two destination edges later. Hold is not meaningful
# between the two clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Clocks through the built trees
set_propagated_clock [all_clocks]
