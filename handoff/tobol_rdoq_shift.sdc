# tobol_rdoq scan shift mode, for the routed tobol_rdoq
# Written by flow/handoff/sdc.tcl from flow/constraints/tobol_rdoq_shift.sdc. Each port budget counts from the
# register whose clock arrival is nearest the mean of the built tree (-reference_pin).

# Clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Shift the chains
set_case_analysis 1 [get_ports scan_en]

# Bypass the reset synchronizers so that the tester drives both resets
set_case_analysis 1 [get_ports test_mode]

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

# Core clock ports, half the period each way
set core [list -clock clk -reference_pin [get_pins {u_write_path.descriptor_valid[2]$_SDFF_PN0_/CLK}]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports -filter "direction == input" {coef_* level_ready recon_in* rst_n scan_en test_mode}] \
                       [get_ports $core_scan_in]]
set core_outputs [concat [get_ports -filter "direction == output" {coef_* level_* recon_out*}] \
                        [get_ports $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB clock ports, half the period each way
set apb [list -clock pclk -reference_pin [get_pins {u_apb_regs.tu_count[9]$_SDFFE_PN0P_/CLK}]]
set apb_inputs [get_ports {apb_* presetn scan_in[18]} -filter "direction == input"]
set apb_outputs [get_ports {apb_* scan_out[18]} -filter "direction == output"]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$apb -max 5000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb -min 0 -add_delay [get_ports {scan_en test_mode}]

# Resets
#
# The tester drives both reset pins directly in this mode and holds them
# released for the whole shift. coef_ready, level_valid, apb_pready,
# apb_prdata and apb_pslverr follow a reset pin without a register, because
# the assertion is asynchronous, so those port-to-port paths never switch while
# shifting and cannot fit two half-period budgets. Cut them from the reset
# pins only.
set_false_path -from [get_ports {rst_n presetn}] \
  -to [get_ports {coef_ready level_valid apb_pready apb_prdata[*] apb_pslverr}]

# The bypass selects the reset pins themselves in this mode, so nothing uses
# the synchronizers' outputs, and their clear pins have no removal time to
# meet.
set_false_path -hold -from [get_ports {rst_n presetn}] -to [all_registers -async_pins]

# Clock crossings
#
# The synchronizers' first stages are no scan flops, so the crossings of the
# functional mode still capture while shifting, and the two tester clocks are
# not related. Bound them to one core cycle as in the functional mode, with no
# hold check between the clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Clocks through the built trees
set_propagated_clock [all_clocks]
