# Tobol-RDOQ top level: limits from the block specification
kind = "block"
kit = "asap7"
# The planned size of the top's own logic is corrected from the first
# synthesis to about 25,000 cells. The figure below is twice that estimate.
cells = 50000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 5.0 }

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["level_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["recon_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_coefs_per_cycle"
min = 13.0

# The 4:3 outline that the partitions at 54% start utilization, the spine and
# the channels give
[[goal]]
figure = "die_area_um2"
max = 169362
