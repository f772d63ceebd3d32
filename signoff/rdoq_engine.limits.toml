# Tobol-RDOQ engine partition: limits from the block specification
kind = "block"
kit = "asap7"
# The planned size is corrected from the first synthesis: four lanes, the
# fewest whose peak rate is above the sustained rate, make about 77,000
# cells. The figure below is twice that estimate.
cells = 154000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram_256x128 = 7.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# The partition's outline at 54% start utilization
[[goal]]
figure = "die_area_um2"
max = 27519
