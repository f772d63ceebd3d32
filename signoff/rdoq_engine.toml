include = "signoff/rdoq_engine.limits.toml"
design = "designs/rdoq_engine.json"

# The locked cells figure is twice the planned 77,000 cells, and the ratio
# holds the netlist to 1.5 times the planned size.
[limits]
size_ratio = 0.75

[files]
synth = "build/rdoq_engine/results/asap7/rdoq_engine/base/1_2_yosys.v"
odb = "build/rdoq_engine/eco_touch/6_final.odb"
gds = "build/rdoq_engine/eco_touch/6_final.gds"

# The chains are stitched after placement. Synthesis leaves scan_in unread
# and ties scan_out low, so the ports differ from the RTL and functional mode
# is compared with the enable held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "four scan chains are stitched by location after placement, from scan_in to scan_out"

# The engine re-registers the top's synchronized reset and has no reset
# synchronizer for test mode to bypass.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no synchronizer that test mode bypasses; the port keeps the engines' test interface uniform"

[[mode]]
name = "func"
sdc = ["flow/constraints/rdoq_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rdoq_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# The bench tests the engine where it stands in the top, so the banks need a model too
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# Port budgets, counted from the mean clock arrival at the engine's registers.
# Every port faces the spine across the 10 um channel, and the spine registers
# that meet it sit in the strip along the engine's edge. Outside the block a
# path is one register, up to 20 um of wire behind a BUFx2, the far register's
# setup and the offset between the two clock trees. Data ports give 0.30 ns of
# the 1.111 ns period (27%) to the outside. Configuration, status, reset and
# test ports cross the spine from its north end and give it half the period.
# In shift every port gives half of the 10 ns period to the tester, as at the
# top. Flat timing across both levels revises these figures.

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["cfg_*", "stat_*", "rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Hand-off views, copied into handoff/ by make handoff-commit and compared
# with those that make handoff has just built
[[rebuilt]]
committed = "handoff/rdoq_engine.lef"
built = "build/handoff/rdoq_engine.lef"

[[rebuilt]]
committed = "handoff/rdoq_engine_*.lib"
built = "build/handoff/rdoq_engine_*.lib"

[[rebuilt]]
committed = "handoff/rdoq_engine_*.sdc"
built = "build/handoff/rdoq_engine_*.sdc"
