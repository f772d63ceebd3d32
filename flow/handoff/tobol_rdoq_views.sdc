# tobol_rdoq timing views

# Clocks through the built trees
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# Port references
# No driving cell and no load are set, because write_timing_model would add
# them to every arc, and the SoC sets its own. Scan enable and test mode stay
# free, so that the model keeps the shift and reset bypass arcs. Derates and
# uncertainty are the SoC's.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Core clock ports
set_input_delay 0 -clock clk [concat [get_ports -filter "direction == input" {coef_* level_ready recon_in* rst_n scan_en test_mode}] \
  [get_ports $core_scan_in]]
set_output_delay 0 -clock clk [concat [get_ports -filter "direction == output" {coef_* level_* recon_out*}] \
  [get_ports $core_scan_out]]

# APB clock ports
set_input_delay 0 -clock pclk [get_ports -filter "direction == input" {apb_* presetn scan_in[18]}]
set_output_delay 0 -clock pclk [get_ports -filter "direction == output" {apb_* scan_out[18]}]
