include = "signoff/tobol_rdoq.limits.toml"
design = "designs/tobol_rdoq.json"
patience = 4

# The locked cells figure is twice the specification's estimate of
# 14,000 cells, so the bar is halved to hold the netlist to 1.5 times the estimate.
[limits]
size_ratio = 0.75

# The engine's views are its own once it is routed. Before that, a run can
# take the views that the top's flow writes from the placed engine, with
# -D engine_views=build/tobol_rdoq/engine_views.
[vars]
engine_views = "build/rdoq_engine/views"

[files]
synth = "build/tobol_rdoq/results/1_synth.v"
odb = "build/tobol_rdoq/final/6_1_names.odb"
gds = "build/tobol_rdoq/final/6_final.gds"

# The top's own chains are stitched after placement. Synthesis leaves their
# inputs unread and ties their outputs low. The engine chains pass through
# ports that the RTL already wires, so they are compared as they stand.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
stage = "layout"
reason = "two clk chains and one pclk chain are stitched by location after placement"

# Every writable register field lies in bits 15 to 0 (the register map in the
# interface document), so write data bits 31 to 16 are read by nothing.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable APB register field lies in bits 15 to 0, so write data bits 31 to 16 are ignored, as the register map states"

# Clock-domain crossings between the APB side (pclk) and the core (clk)
# Configuration and status cross by four-phase handshakes (the interface
# document, resets and clocking): the request and the acknowledge each pass a
# two-stage synchronizer, and the data held on the sending side is taken on
# the receiving side only when the synchronized request has arrived.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request", "u_apb_regs.status_acknowledge", "u_config_sync.config_acknowledge", "u_config_sync.config_loaded", "u_status_counters.status_request"]
reason = "requests and acknowledges of the configuration and status handshakes, and the core-ready level for the STATUS register, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
reason = "the APB reset is asserted asynchronously and released through a two-stage synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_copy"]
to = ["u_config_sync.count_enable", "u_config_sync.lambda_scale_chroma", "u_config_sync.lambda_scale_luma"]
reason = "the configuration copy is held while config_request is up and is loaded on clk only after the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status_counters.status_copy"]
to = ["u_apb_regs.ctu_count", "u_apb_regs.tu_count", "u_apb_regs.zero_tu_count"]
reason = "the counter snapshot is held while status_request is up and is loaded on pclk only after the synchronized request arrives"

# The engines tie the upper bit of each read port's word index, so those
# outputs have no clock in the engine's timing view.
[[crossing]]
scheme = "static"
from = ["u_engine*.rd_req_word[1]", "u_engine*.rd_req_word[3]"]
reason = "constant outputs of each engine: port 0 reads words 0 and 1, port 1 words 2 and 3"

[[mode]]
name = "func"
sdc = ["flow/constraints/tobol_rdoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tobol_rdoq_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "rdoq_engine"
lef = "$engine_views/rdoq_engine.lef"
gds = "build/rdoq_engine/final/6_final.gds"
lib = { slow = "$engine_views/rdoq_engine_ss.lib", fast = "$engine_views/rdoq_engine_ff.lib", typical = "$engine_views/rdoq_engine_tt.lib" }

# Flip-chip bumps on the M9 straps
# Each rail has a 16 um pad every 50 um, the two rails' columns 25 um apart,
# and one VDD and one VSS column stand over the bank columns. Every pad feeds
# the strap under it at five points. flow/tobol_rdoq/bumps.tcl writes the
# list from the power grid.
[power]
sources.VDD = [
  ["M9", 28.680, 21.200],
  ["M9", 28.680, 24.700],
  ["M9", 28.680, 28.200],
  ["M9", 28.680, 31.700],
  ["M9", 28.680, 35.200],
  ["M9", 28.680, 71.200],
  ["M9", 28.680, 74.700],
  ["M9", 28.680, 78.200],
  ["M9", 28.680, 81.700],
  ["M9", 28.680, 85.200],
  ["M9", 28.680, 121.200],
  ["M9", 28.680, 124.700],
  ["M9", 28.680, 128.200],
  ["M9", 28.680, 131.700],
  ["M9", 28.680, 135.200],
  ["M9", 28.680, 171.200],
  ["M9", 28.680, 174.700],
  ["M9", 28.680, 178.200],
  ["M9", 28.680, 181.700],
  ["M9", 28.680, 185.200],
  ["M9", 28.680, 221.200],
  ["M9", 28.680, 224.700],
  ["M9", 28.680, 228.200],
  ["M9", 28.680, 231.700],
  ["M9", 28.680, 235.200],
  ["M9", 28.680, 271.200],
  ["M9", 28.680, 274.700],
  ["M9", 28.680, 278.200],
  ["M9", 28.680, 281.700],
  ["M9", 28.680, 285.200],
  ["M9", 28.680, 321.200],
  ["M9", 28.680, 324.700],
  ["M9", 28.680, 328.200],
  ["M9", 28.680, 331.700],
  ["M9", 28.680, 335.200],
  ["M9", 71.880, 21.200],
  ["M9", 71.880, 24.700],
  ["M9", 71.880, 28.200],
  ["M9", 71.880, 31.700],
  ["M9", 71.880, 35.200],
  ["M9", 71.880, 71.200],
  ["M9", 71.880, 74.700],
  ["M9", 71.880, 78.200],
  ["M9", 71.880, 81.700],
  ["M9", 71.880, 85.200],
  ["M9", 71.880, 121.200],
  ["M9", 71.880, 124.700],
  ["M9", 71.880, 128.200],
  ["M9", 71.880, 131.700],
  ["M9", 71.880, 135.200],
  ["M9", 71.880, 171.200],
  ["M9", 71.880, 174.700],
  ["M9", 71.880, 178.200],
  ["M9", 71.880, 181.700],
  ["M9", 71.880, 185.200],
  ["M9", 71.880, 221.200],
  ["M9", 71.880, 224.700],
  ["M9", 71.880, 228.200],
  ["M9", 71.880, 231.700],
  ["M9", 71.880, 235.200],
  ["M9", 71.880, 271.200],
  ["M9", 71.880, 274.700],
  ["M9", 71.880, 278.200],
  ["M9", 71.880, 281.700],
  ["M9", 71.880, 285.200],
  ["M9", 71.880, 321.200],
  ["M9", 71.880, 324.700],
  ["M9", 71.880, 328.200],
  ["M9", 71.880, 331.700],
  ["M9", 71.880, 335.200],
  ["M9", 115.080, 21.200],
  ["M9", 115.080, 24.700],
  ["M9", 115.080, 28.200],
  ["M9", 115.080, 31.700],
  ["M9", 115.080, 35.200],
  ["M9", 115.080, 71.200],
  ["M9", 115.080, 74.700],
  ["M9", 115.080, 78.200],
  ["M9", 115.080, 81.700],
  ["M9", 115.080, 85.200],
  ["M9", 115.080, 121.200],
  ["M9", 115.080, 124.700],
  ["M9", 115.080, 128.200],
  ["M9", 115.080, 131.700],
  ["M9", 115.080, 135.200],
  ["M9", 115.080, 171.200],
  ["M9", 115.080, 174.700],
  ["M9", 115.080, 178.200],
  ["M9", 115.080, 181.700],
  ["M9", 115.080, 185.200],
  ["M9", 115.080, 221.200],
  ["M9", 115.080, 224.700],
  ["M9", 115.080, 228.200],
  ["M9", 115.080, 231.700],
  ["M9", 115.080, 235.200],
  ["M9", 115.080, 271.200],
  ["M9", 115.080, 274.700],
  ["M9", 115.080, 278.200],
  ["M9", 115.080, 281.700],
  ["M9", 115.080, 285.200],
  ["M9", 115.080, 321.200],
  ["M9", 115.080, 324.700],
  ["M9", 115.080, 328.200],
  ["M9", 115.080, 331.700],
  ["M9", 115.080, 335.200],
  ["M9", 179.880, 21.200],
  ["M9", 179.880, 24.700],
  ["M9", 179.880, 28.200],
  ["M9", 179.880, 31.700],
  ["M9", 179.880, 35.200],
  ["M9", 179.880, 71.200],
  ["M9", 179.880, 74.700],
  ["M9", 179.880, 78.200],
  ["M9", 179.880, 81.700],
  ["M9", 179.880, 85.200],
  ["M9", 179.880, 121.200],
  ["M9", 179.880, 124.700],
  ["M9", 179.880, 128.200],
  ["M9", 179.880, 131.700],
  ["M9", 179.880, 135.200],
  ["M9", 179.880, 171.200],
  ["M9", 179.880, 174.700],
  ["M9", 179.880, 178.200],
  ["M9", 179.880, 181.700],
  ["M9", 179.880, 185.200],
  ["M9", 179.880, 221.200],
  ["M9", 179.880, 224.700],
  ["M9", 179.880, 228.200],
  ["M9", 179.880, 231.700],
  ["M9", 179.880, 235.200],
  ["M9", 179.880, 271.200],
  ["M9", 179.880, 274.700],
  ["M9", 179.880, 278.200],
  ["M9", 179.880, 281.700],
  ["M9", 179.880, 285.200],
  ["M9", 179.880, 321.200],
  ["M9", 179.880, 324.700],
  ["M9", 179.880, 328.200],
  ["M9", 179.880, 331.700],
  ["M9", 179.880, 335.200],
  ["M9", 223.080, 21.200],
  ["M9", 223.080, 24.700],
  ["M9", 223.080, 28.200],
  ["M9", 223.080, 31.700],
  ["M9", 223.080, 35.200],
  ["M9", 223.080, 71.200],
  ["M9", 223.080, 74.700],
  ["M9", 223.080, 78.200],
  ["M9", 223.080, 81.700],
  ["M9", 223.080, 85.200],
  ["M9", 223.080, 121.200],
  ["M9", 223.080, 124.700],
  ["M9", 223.080, 128.200],
  ["M9", 223.080, 131.700],
  ["M9", 223.080, 135.200],
  ["M9", 223.080, 171.200],
  ["M9", 223.080, 174.700],
  ["M9", 223.080, 178.200],
  ["M9", 223.080, 181.700],
  ["M9", 223.080, 185.200],
  ["M9", 223.080, 221.200],
  ["M9", 223.080, 224.700],
  ["M9", 223.080, 228.200],
  ["M9", 223.080, 231.700],
  ["M9", 223.080, 235.200],
  ["M9", 223.080, 271.200],
  ["M9", 223.080, 274.700],
  ["M9", 223.080, 278.200],
  ["M9", 223.080, 281.700],
  ["M9", 223.080, 285.200],
  ["M9", 223.080, 321.200],
  ["M9", 223.080, 324.700],
  ["M9", 223.080, 328.200],
  ["M9", 223.080, 331.700],
  ["M9", 223.080, 335.200],
  ["M9", 266.280, 21.200],
  ["M9", 266.280, 24.700],
  ["M9", 266.280, 28.200],
  ["M9", 266.280, 31.700],
  ["M9", 266.280, 35.200],
  ["M9", 266.280, 71.200],
  ["M9", 266.280, 74.700],
  ["M9", 266.280, 78.200],
  ["M9", 266.280, 81.700],
  ["M9", 266.280, 85.200],
  ["M9", 266.280, 121.200],
  ["M9", 266.280, 124.700],
  ["M9", 266.280, 128.200],
  ["M9", 266.280, 131.700],
  ["M9", 266.280, 135.200],
  ["M9", 266.280, 171.200],
  ["M9", 266.280, 174.700],
  ["M9", 266.280, 178.200],
  ["M9", 266.280, 181.700],
  ["M9", 266.280, 185.200],
  ["M9", 266.280, 221.200],
  ["M9", 266.280, 224.700],
  ["M9", 266.280, 228.200],
  ["M9", 266.280, 231.700],
  ["M9", 266.280, 235.200],
  ["M9", 266.280, 271.200],
  ["M9", 266.280, 274.700],
  ["M9", 266.280, 278.200],
  ["M9", 266.280, 281.700],
  ["M9", 266.280, 285.200],
  ["M9", 266.280, 321.200],
  ["M9", 266.280, 324.700],
  ["M9", 266.280, 328.200],
  ["M9", 266.280, 331.700],
  ["M9", 266.280, 335.200],
  ["M9", 331.080, 21.200],
  ["M9", 331.080, 24.700],
  ["M9", 331.080, 28.200],
  ["M9", 331.080, 31.700],
  ["M9", 331.080, 35.200],
  ["M9", 331.080, 71.200],
  ["M9", 331.080, 74.700],
  ["M9", 331.080, 78.200],
  ["M9", 331.080, 81.700],
  ["M9", 331.080, 85.200],
  ["M9", 331.080, 121.200],
  ["M9", 331.080, 124.700],
  ["M9", 331.080, 128.200],
  ["M9", 331.080, 131.700],
  ["M9", 331.080, 135.200],
  ["M9", 331.080, 171.200],
  ["M9", 331.080, 174.700],
  ["M9", 331.080, 178.200],
  ["M9", 331.080, 181.700],
  ["M9", 331.080, 185.200],
  ["M9", 331.080, 221.200],
  ["M9", 331.080, 224.700],
  ["M9", 331.080, 228.200],
  ["M9", 331.080, 231.700],
  ["M9", 331.080, 235.200],
  ["M9", 331.080, 271.200],
  ["M9", 331.080, 274.700],
  ["M9", 331.080, 278.200],
  ["M9", 331.080, 281.700],
  ["M9", 331.080, 285.200],
  ["M9", 331.080, 321.200],
  ["M9", 331.080, 324.700],
  ["M9", 331.080, 328.200],
  ["M9", 331.080, 331.700],
  ["M9", 331.080, 335.200],
  ["M9", 374.280, 21.200],
  ["M9", 374.280, 24.700],
  ["M9", 374.280, 28.200],
  ["M9", 374.280, 31.700],
  ["M9", 374.280, 35.200],
  ["M9", 374.280, 71.200],
  ["M9", 374.280, 74.700],
  ["M9", 374.280, 78.200],
  ["M9", 374.280, 81.700],
  ["M9", 374.280, 85.200],
  ["M9", 374.280, 121.200],
  ["M9", 374.280, 124.700],
  ["M9", 374.280, 128.200],
  ["M9", 374.280, 131.700],
  ["M9", 374.280, 135.200],
  ["M9", 374.280, 171.200],
  ["M9", 374.280, 174.700],
  ["M9", 374.280, 178.200],
  ["M9", 374.280, 181.700],
  ["M9", 374.280, 185.200],
  ["M9", 374.280, 221.200],
  ["M9", 374.280, 224.700],
  ["M9", 374.280, 228.200],
  ["M9", 374.280, 231.700],
  ["M9", 374.280, 235.200],
  ["M9", 374.280, 271.200],
  ["M9", 374.280, 274.700],
  ["M9", 374.280, 278.200],
  ["M9", 374.280, 281.700],
  ["M9", 374.280, 285.200],
  ["M9", 374.280, 321.200],
  ["M9", 374.280, 324.700],
  ["M9", 374.280, 328.200],
  ["M9", 374.280, 331.700],
  ["M9", 374.280, 335.200],
  ["M9", 417.480, 21.200],
  ["M9", 417.480, 24.700],
  ["M9", 417.480, 28.200],
  ["M9", 417.480, 31.700],
  ["M9", 417.480, 35.200],
  ["M9", 417.480, 71.200],
  ["M9", 417.480, 74.700],
  ["M9", 417.480, 78.200],
  ["M9", 417.480, 81.700],
  ["M9", 417.480, 85.200],
  ["M9", 417.480, 121.200],
  ["M9", 417.480, 124.700],
  ["M9", 417.480, 128.200],
  ["M9", 417.480, 131.700],
  ["M9", 417.480, 135.200],
  ["M9", 417.480, 171.200],
  ["M9", 417.480, 174.700],
  ["M9", 417.480, 178.200],
  ["M9", 417.480, 181.700],
  ["M9", 417.480, 185.200],
  ["M9", 417.480, 221.200],
  ["M9", 417.480, 224.700],
  ["M9", 417.480, 228.200],
  ["M9", 417.480, 231.700],
  ["M9", 417.480, 235.200],
  ["M9", 417.480, 271.200],
  ["M9", 417.480, 274.700],
  ["M9", 417.480, 278.200],
  ["M9", 417.480, 281.700],
  ["M9", 417.480, 285.200],
  ["M9", 417.480, 321.200],
  ["M9", 417.480, 324.700],
  ["M9", 417.480, 328.200],
  ["M9", 417.480, 331.700],
  ["M9", 417.480, 335.200],
]
sources.VSS = [
  ["M9", 48.280, 21.200],
  ["M9", 48.280, 24.700],
  ["M9", 48.280, 28.200],
  ["M9", 48.280, 31.700],
  ["M9", 48.280, 35.200],
  ["M9", 48.280, 71.200],
  ["M9", 48.280, 74.700],
  ["M9", 48.280, 78.200],
  ["M9", 48.280, 81.700],
  ["M9", 48.280, 85.200],
  ["M9", 48.280, 121.200],
  ["M9", 48.280, 124.700],
  ["M9", 48.280, 128.200],
  ["M9", 48.280, 131.700],
  ["M9", 48.280, 135.200],
  ["M9", 48.280, 171.200],
  ["M9", 48.280, 174.700],
  ["M9", 48.280, 178.200],
  ["M9", 48.280, 181.700],
  ["M9", 48.280, 185.200],
  ["M9", 48.280, 221.200],
  ["M9", 48.280, 224.700],
  ["M9", 48.280, 228.200],
  ["M9", 48.280, 231.700],
  ["M9", 48.280, 235.200],
  ["M9", 48.280, 271.200],
  ["M9", 48.280, 274.700],
  ["M9", 48.280, 278.200],
  ["M9", 48.280, 281.700],
  ["M9", 48.280, 285.200],
  ["M9", 48.280, 321.200],
  ["M9", 48.280, 324.700],
  ["M9", 48.280, 328.200],
  ["M9", 48.280, 331.700],
  ["M9", 48.280, 335.200],
  ["M9", 91.480, 21.200],
  ["M9", 91.480, 24.700],
  ["M9", 91.480, 28.200],
  ["M9", 91.480, 31.700],
  ["M9", 91.480, 35.200],
  ["M9", 91.480, 71.200],
  ["M9", 91.480, 74.700],
  ["M9", 91.480, 78.200],
  ["M9", 91.480, 81.700],
  ["M9", 91.480, 85.200],
  ["M9", 91.480, 121.200],
  ["M9", 91.480, 124.700],
  ["M9", 91.480, 128.200],
  ["M9", 91.480, 131.700],
  ["M9", 91.480, 135.200],
  ["M9", 91.480, 171.200],
  ["M9", 91.480, 174.700],
  ["M9", 91.480, 178.200],
  ["M9", 91.480, 181.700],
  ["M9", 91.480, 185.200],
  ["M9", 91.480, 221.200],
  ["M9", 91.480, 224.700],
  ["M9", 91.480, 228.200],
  ["M9", 91.480, 231.700],
  ["M9", 91.480, 235.200],
  ["M9", 91.480, 271.200],
  ["M9", 91.480, 274.700],
  ["M9", 91.480, 278.200],
  ["M9", 91.480, 281.700],
  ["M9", 91.480, 285.200],
  ["M9", 91.480, 321.200],
  ["M9", 91.480, 324.700],
  ["M9", 91.480, 328.200],
  ["M9", 91.480, 331.700],
  ["M9", 91.480, 335.200],
  ["M9", 156.280, 21.200],
  ["M9", 156.280, 24.700],
  ["M9", 156.280, 28.200],
  ["M9", 156.280, 31.700],
  ["M9", 156.280, 35.200],
  ["M9", 156.280, 71.200],
  ["M9", 156.280, 74.700],
  ["M9", 156.280, 78.200],
  ["M9", 156.280, 81.700],
  ["M9", 156.280, 85.200],
  ["M9", 156.280, 121.200],
  ["M9", 156.280, 124.700],
  ["M9", 156.280, 128.200],
  ["M9", 156.280, 131.700],
  ["M9", 156.280, 135.200],
  ["M9", 156.280, 171.200],
  ["M9", 156.280, 174.700],
  ["M9", 156.280, 178.200],
  ["M9", 156.280, 181.700],
  ["M9", 156.280, 185.200],
  ["M9", 156.280, 221.200],
  ["M9", 156.280, 224.700],
  ["M9", 156.280, 228.200],
  ["M9", 156.280, 231.700],
  ["M9", 156.280, 235.200],
  ["M9", 156.280, 271.200],
  ["M9", 156.280, 274.700],
  ["M9", 156.280, 278.200],
  ["M9", 156.280, 281.700],
  ["M9", 156.280, 285.200],
  ["M9", 156.280, 321.200],
  ["M9", 156.280, 324.700],
  ["M9", 156.280, 328.200],
  ["M9", 156.280, 331.700],
  ["M9", 156.280, 335.200],
  ["M9", 199.480, 21.200],
  ["M9", 199.480, 24.700],
  ["M9", 199.480, 28.200],
  ["M9", 199.480, 31.700],
  ["M9", 199.480, 35.200],
  ["M9", 199.480, 71.200],
  ["M9", 199.480, 74.700],
  ["M9", 199.480, 78.200],
  ["M9", 199.480, 81.700],
  ["M9", 199.480, 85.200],
  ["M9", 199.480, 121.200],
  ["M9", 199.480, 124.700],
  ["M9", 199.480, 128.200],
  ["M9", 199.480, 131.700],
  ["M9", 199.480, 135.200],
  ["M9", 199.480, 171.200],
  ["M9", 199.480, 174.700],
  ["M9", 199.480, 178.200],
  ["M9", 199.480, 181.700],
  ["M9", 199.480, 185.200],
  ["M9", 199.480, 221.200],
  ["M9", 199.480, 224.700],
  ["M9", 199.480, 228.200],
  ["M9", 199.480, 231.700],
  ["M9", 199.480, 235.200],
  ["M9", 199.480, 271.200],
  ["M9", 199.480, 274.700],
  ["M9", 199.480, 278.200],
  ["M9", 199.480, 281.700],
  ["M9", 199.480, 285.200],
  ["M9", 199.480, 321.200],
  ["M9", 199.480, 324.700],
  ["M9", 199.480, 328.200],
  ["M9", 199.480, 331.700],
  ["M9", 199.480, 335.200],
  ["M9", 242.680, 21.200],
  ["M9", 242.680, 24.700],
  ["M9", 242.680, 28.200],
  ["M9", 242.680, 31.700],
  ["M9", 242.680, 35.200],
  ["M9", 242.680, 71.200],
  ["M9", 242.680, 74.700],
  ["M9", 242.680, 78.200],
  ["M9", 242.680, 81.700],
  ["M9", 242.680, 85.200],
  ["M9", 242.680, 121.200],
  ["M9", 242.680, 124.700],
  ["M9", 242.680, 128.200],
  ["M9", 242.680, 131.700],
  ["M9", 242.680, 135.200],
  ["M9", 242.680, 171.200],
  ["M9", 242.680, 174.700],
  ["M9", 242.680, 178.200],
  ["M9", 242.680, 181.700],
  ["M9", 242.680, 185.200],
  ["M9", 242.680, 221.200],
  ["M9", 242.680, 224.700],
  ["M9", 242.680, 228.200],
  ["M9", 242.680, 231.700],
  ["M9", 242.680, 235.200],
  ["M9", 242.680, 271.200],
  ["M9", 242.680, 274.700],
  ["M9", 242.680, 278.200],
  ["M9", 242.680, 281.700],
  ["M9", 242.680, 285.200],
  ["M9", 242.680, 321.200],
  ["M9", 242.680, 324.700],
  ["M9", 242.680, 328.200],
  ["M9", 242.680, 331.700],
  ["M9", 242.680, 335.200],
  ["M9", 307.480, 21.200],
  ["M9", 307.480, 24.700],
  ["M9", 307.480, 28.200],
  ["M9", 307.480, 31.700],
  ["M9", 307.480, 35.200],
  ["M9", 307.480, 71.200],
  ["M9", 307.480, 74.700],
  ["M9", 307.480, 78.200],
  ["M9", 307.480, 81.700],
  ["M9", 307.480, 85.200],
  ["M9", 307.480, 121.200],
  ["M9", 307.480, 124.700],
  ["M9", 307.480, 128.200],
  ["M9", 307.480, 131.700],
  ["M9", 307.480, 135.200],
  ["M9", 307.480, 171.200],
  ["M9", 307.480, 174.700],
  ["M9", 307.480, 178.200],
  ["M9", 307.480, 181.700],
  ["M9", 307.480, 185.200],
  ["M9", 307.480, 221.200],
  ["M9", 307.480, 224.700],
  ["M9", 307.480, 228.200],
  ["M9", 307.480, 231.700],
  ["M9", 307.480, 235.200],
  ["M9", 307.480, 271.200],
  ["M9", 307.480, 274.700],
  ["M9", 307.480, 278.200],
  ["M9", 307.480, 281.700],
  ["M9", 307.480, 285.200],
  ["M9", 307.480, 321.200],
  ["M9", 307.480, 324.700],
  ["M9", 307.480, 328.200],
  ["M9", 307.480, 331.700],
  ["M9", 307.480, 335.200],
  ["M9", 350.680, 21.200],
  ["M9", 350.680, 24.700],
  ["M9", 350.680, 28.200],
  ["M9", 350.680, 31.700],
  ["M9", 350.680, 35.200],
  ["M9", 350.680, 71.200],
  ["M9", 350.680, 74.700],
  ["M9", 350.680, 78.200],
  ["M9", 350.680, 81.700],
  ["M9", 350.680, 85.200],
  ["M9", 350.680, 121.200],
  ["M9", 350.680, 124.700],
  ["M9", 350.680, 128.200],
  ["M9", 350.680, 131.700],
  ["M9", 350.680, 135.200],
  ["M9", 350.680, 171.200],
  ["M9", 350.680, 174.700],
  ["M9", 350.680, 178.200],
  ["M9", 350.680, 181.700],
  ["M9", 350.680, 185.200],
  ["M9", 350.680, 221.200],
  ["M9", 350.680, 224.700],
  ["M9", 350.680, 228.200],
  ["M9", 350.680, 231.700],
  ["M9", 350.680, 235.200],
  ["M9", 350.680, 271.200],
  ["M9", 350.680, 274.700],
  ["M9", 350.680, 278.200],
  ["M9", 350.680, 281.700],
  ["M9", 350.680, 285.200],
  ["M9", 350.680, 321.200],
  ["M9", 350.680, 324.700],
  ["M9", 350.680, 328.200],
  ["M9", 350.680, 331.700],
  ["M9", 350.680, 335.200],
  ["M9", 393.880, 21.200],
  ["M9", 393.880, 24.700],
  ["M9", 393.880, 28.200],
  ["M9", 393.880, 31.700],
  ["M9", 393.880, 35.200],
  ["M9", 393.880, 71.200],
  ["M9", 393.880, 74.700],
  ["M9", 393.880, 78.200],
  ["M9", 393.880, 81.700],
  ["M9", 393.880, 85.200],
  ["M9", 393.880, 121.200],
  ["M9", 393.880, 124.700],
  ["M9", 393.880, 128.200],
  ["M9", 393.880, 131.700],
  ["M9", 393.880, 135.200],
  ["M9", 393.880, 171.200],
  ["M9", 393.880, 174.700],
  ["M9", 393.880, 178.200],
  ["M9", 393.880, 181.700],
  ["M9", 393.880, 185.200],
  ["M9", 393.880, 221.200],
  ["M9", 393.880, 224.700],
  ["M9", 393.880, 228.200],
  ["M9", 393.880, 231.700],
  ["M9", 393.880, 235.200],
  ["M9", 393.880, 271.200],
  ["M9", 393.880, 274.700],
  ["M9", 393.880, 278.200],
  ["M9", 393.880, 281.700],
  ["M9", 393.880, 285.200],
  ["M9", 393.880, 321.200],
  ["M9", 393.880, 324.700],
  ["M9", 393.880, 328.200],
  ["M9", 393.880, 331.700],
  ["M9", 393.880, 335.200],
  ["M9", 458.680, 21.200],
  ["M9", 458.680, 24.700],
  ["M9", 458.680, 28.200],
  ["M9", 458.680, 31.700],
  ["M9", 458.680, 35.200],
  ["M9", 458.680, 71.200],
  ["M9", 458.680, 74.700],
  ["M9", 458.680, 78.200],
  ["M9", 458.680, 81.700],
  ["M9", 458.680, 85.200],
  ["M9", 458.680, 121.200],
  ["M9", 458.680, 124.700],
  ["M9", 458.680, 128.200],
  ["M9", 458.680, 131.700],
  ["M9", 458.680, 135.200],
  ["M9", 458.680, 171.200],
  ["M9", 458.680, 174.700],
  ["M9", 458.680, 178.200],
  ["M9", 458.680, 181.700],
  ["M9", 458.680, 185.200],
  ["M9", 458.680, 221.200],
  ["M9", 458.680, 224.700],
  ["M9", 458.680, 228.200],
  ["M9", 458.680, 231.700],
  ["M9", 458.680, 235.200],
  ["M9", 458.680, 271.200],
  ["M9", 458.680, 274.700],
  ["M9", 458.680, 278.200],
  ["M9", 458.680, 281.700],
  ["M9", 458.680, 285.200],
  ["M9", 458.680, 321.200],
  ["M9", 458.680, 324.700],
  ["M9", 458.680, 328.200],
  ["M9", 458.680, 331.700],
  ["M9", 458.680, 335.200],
]

# Hand-off views and the flat tap and hold reports, copied into handoff/ by
# make handoff-commit and compared with those that make handoff has just built
[[rebuilt]]
committed = "handoff/tobol_rdoq.lef"
built = "build/handoff/tobol_rdoq.lef"

[[rebuilt]]
committed = "handoff/tobol_rdoq_*.lib"
built = "build/handoff/tobol_rdoq_*.lib"

[[rebuilt]]
committed = "handoff/tobol_rdoq_*.sdc"
built = "build/handoff/tobol_rdoq_*.sdc"

[[rebuilt]]
committed = "handoff/taps_*.rpt"
built = "build/handoff/taps_*.rpt"

[[rebuilt]]
committed = "handoff/hold_*.rpt"
built = "build/handoff/hold_*.rpt"
