include = "signoff/tobol_rdoq.limits.toml"
design = "designs/tobol_rdoq.json"
patience = 4

# The locked cells figure is twice the planned 25,000 cells of the top's own
# logic, and the ratio holds the netlist to 1.5 times the planned size.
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

# Scan data in the functional mode
# The func SDC cuts setup from the core scan_in ports (its reason there), so
# sign-off takes them as asynchronous inputs. In func, scan_en is held at 0 on
# every scan flop, which the flat timing check proves pin by pin, so no scan
# flop captures these ports; they are timed in shift.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func"]
reason = "scan data is captured only in shift; in func scan_en is held at 0 on every scan flop (proved by the flat timing check), so these ports are static to the function"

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
gds = "build/rdoq_engine/eco_touch/6_final.gds"
lib = { slow = "$engine_views/rdoq_engine_ss.lib", fast = "$engine_views/rdoq_engine_ff.lib", typical = "$engine_views/rdoq_engine_tt.lib" }

# Flip-chip bumps on the M9 straps
# Each rail has a 16 um pad every 50 um over the partitions, with the rails in
# alternate columns 25 um apart. Over the spine every site of the 25 um grid
# has a pad, the rails alternating along each column too. Every pad feeds the
# two straps of its net under it at five points each. Everything after
# [power] is generated from the power grid by flow/tobol_rdoq/bumps.tcl
# (make tobol_rdoq-bumps).
[power]
sources.VDD = [
  ["M9", 20.880, 21.200],
  ["M9", 20.880, 24.700],
  ["M9", 20.880, 28.200],
  ["M9", 20.880, 31.700],
  ["M9", 20.880, 35.200],
  ["M9", 28.080, 21.200],
  ["M9", 28.080, 24.700],
  ["M9", 28.080, 28.200],
  ["M9", 28.080, 31.700],
  ["M9", 28.080, 35.200],
  ["M9", 20.880, 71.200],
  ["M9", 20.880, 74.700],
  ["M9", 20.880, 78.200],
  ["M9", 20.880, 81.700],
  ["M9", 20.880, 85.200],
  ["M9", 28.080, 71.200],
  ["M9", 28.080, 74.700],
  ["M9", 28.080, 78.200],
  ["M9", 28.080, 81.700],
  ["M9", 28.080, 85.200],
  ["M9", 20.880, 121.200],
  ["M9", 20.880, 124.700],
  ["M9", 20.880, 128.200],
  ["M9", 20.880, 131.700],
  ["M9", 20.880, 135.200],
  ["M9", 28.080, 121.200],
  ["M9", 28.080, 124.700],
  ["M9", 28.080, 128.200],
  ["M9", 28.080, 131.700],
  ["M9", 28.080, 135.200],
  ["M9", 20.880, 171.200],
  ["M9", 20.880, 174.700],
  ["M9", 20.880, 178.200],
  ["M9", 20.880, 181.700],
  ["M9", 20.880, 185.200],
  ["M9", 28.080, 171.200],
  ["M9", 28.080, 174.700],
  ["M9", 28.080, 178.200],
  ["M9", 28.080, 181.700],
  ["M9", 28.080, 185.200],
  ["M9", 20.880, 221.200],
  ["M9", 20.880, 224.700],
  ["M9", 20.880, 228.200],
  ["M9", 20.880, 231.700],
  ["M9", 20.880, 235.200],
  ["M9", 28.080, 221.200],
  ["M9", 28.080, 224.700],
  ["M9", 28.080, 228.200],
  ["M9", 28.080, 231.700],
  ["M9", 28.080, 235.200],
  ["M9", 20.880, 271.200],
  ["M9", 20.880, 274.700],
  ["M9", 20.880, 278.200],
  ["M9", 20.880, 281.700],
  ["M9", 20.880, 285.200],
  ["M9", 28.080, 271.200],
  ["M9", 28.080, 274.700],
  ["M9", 28.080, 278.200],
  ["M9", 28.080, 281.700],
  ["M9", 28.080, 285.200],
  ["M9", 20.880, 321.200],
  ["M9", 20.880, 324.700],
  ["M9", 20.880, 328.200],
  ["M9", 20.880, 331.700],
  ["M9", 20.880, 335.200],
  ["M9", 28.080, 321.200],
  ["M9", 28.080, 324.700],
  ["M9", 28.080, 328.200],
  ["M9", 28.080, 331.700],
  ["M9", 28.080, 335.200],
  ["M9", 71.280, 21.200],
  ["M9", 71.280, 24.700],
  ["M9", 71.280, 28.200],
  ["M9", 71.280, 31.700],
  ["M9", 71.280, 35.200],
  ["M9", 78.480, 21.200],
  ["M9", 78.480, 24.700],
  ["M9", 78.480, 28.200],
  ["M9", 78.480, 31.700],
  ["M9", 78.480, 35.200],
  ["M9", 71.280, 71.200],
  ["M9", 71.280, 74.700],
  ["M9", 71.280, 78.200],
  ["M9", 71.280, 81.700],
  ["M9", 71.280, 85.200],
  ["M9", 78.480, 71.200],
  ["M9", 78.480, 74.700],
  ["M9", 78.480, 78.200],
  ["M9", 78.480, 81.700],
  ["M9", 78.480, 85.200],
  ["M9", 71.280, 121.200],
  ["M9", 71.280, 124.700],
  ["M9", 71.280, 128.200],
  ["M9", 71.280, 131.700],
  ["M9", 71.280, 135.200],
  ["M9", 78.480, 121.200],
  ["M9", 78.480, 124.700],
  ["M9", 78.480, 128.200],
  ["M9", 78.480, 131.700],
  ["M9", 78.480, 135.200],
  ["M9", 71.280, 171.200],
  ["M9", 71.280, 174.700],
  ["M9", 71.280, 178.200],
  ["M9", 71.280, 181.700],
  ["M9", 71.280, 185.200],
  ["M9", 78.480, 171.200],
  ["M9", 78.480, 174.700],
  ["M9", 78.480, 178.200],
  ["M9", 78.480, 181.700],
  ["M9", 78.480, 185.200],
  ["M9", 71.280, 221.200],
  ["M9", 71.280, 224.700],
  ["M9", 71.280, 228.200],
  ["M9", 71.280, 231.700],
  ["M9", 71.280, 235.200],
  ["M9", 78.480, 221.200],
  ["M9", 78.480, 224.700],
  ["M9", 78.480, 228.200],
  ["M9", 78.480, 231.700],
  ["M9", 78.480, 235.200],
  ["M9", 71.280, 271.200],
  ["M9", 71.280, 274.700],
  ["M9", 71.280, 278.200],
  ["M9", 71.280, 281.700],
  ["M9", 71.280, 285.200],
  ["M9", 78.480, 271.200],
  ["M9", 78.480, 274.700],
  ["M9", 78.480, 278.200],
  ["M9", 78.480, 281.700],
  ["M9", 78.480, 285.200],
  ["M9", 71.280, 321.200],
  ["M9", 71.280, 324.700],
  ["M9", 71.280, 328.200],
  ["M9", 71.280, 331.700],
  ["M9", 71.280, 335.200],
  ["M9", 78.480, 321.200],
  ["M9", 78.480, 324.700],
  ["M9", 78.480, 328.200],
  ["M9", 78.480, 331.700],
  ["M9", 78.480, 335.200],
  ["M9", 121.680, 21.200],
  ["M9", 121.680, 24.700],
  ["M9", 121.680, 28.200],
  ["M9", 121.680, 31.700],
  ["M9", 121.680, 35.200],
  ["M9", 128.880, 21.200],
  ["M9", 128.880, 24.700],
  ["M9", 128.880, 28.200],
  ["M9", 128.880, 31.700],
  ["M9", 128.880, 35.200],
  ["M9", 121.680, 71.200],
  ["M9", 121.680, 74.700],
  ["M9", 121.680, 78.200],
  ["M9", 121.680, 81.700],
  ["M9", 121.680, 85.200],
  ["M9", 128.880, 71.200],
  ["M9", 128.880, 74.700],
  ["M9", 128.880, 78.200],
  ["M9", 128.880, 81.700],
  ["M9", 128.880, 85.200],
  ["M9", 121.680, 121.200],
  ["M9", 121.680, 124.700],
  ["M9", 121.680, 128.200],
  ["M9", 121.680, 131.700],
  ["M9", 121.680, 135.200],
  ["M9", 128.880, 121.200],
  ["M9", 128.880, 124.700],
  ["M9", 128.880, 128.200],
  ["M9", 128.880, 131.700],
  ["M9", 128.880, 135.200],
  ["M9", 121.680, 171.200],
  ["M9", 121.680, 174.700],
  ["M9", 121.680, 178.200],
  ["M9", 121.680, 181.700],
  ["M9", 121.680, 185.200],
  ["M9", 128.880, 171.200],
  ["M9", 128.880, 174.700],
  ["M9", 128.880, 178.200],
  ["M9", 128.880, 181.700],
  ["M9", 128.880, 185.200],
  ["M9", 121.680, 221.200],
  ["M9", 121.680, 224.700],
  ["M9", 121.680, 228.200],
  ["M9", 121.680, 231.700],
  ["M9", 121.680, 235.200],
  ["M9", 128.880, 221.200],
  ["M9", 128.880, 224.700],
  ["M9", 128.880, 228.200],
  ["M9", 128.880, 231.700],
  ["M9", 128.880, 235.200],
  ["M9", 121.680, 271.200],
  ["M9", 121.680, 274.700],
  ["M9", 121.680, 278.200],
  ["M9", 121.680, 281.700],
  ["M9", 121.680, 285.200],
  ["M9", 128.880, 271.200],
  ["M9", 128.880, 274.700],
  ["M9", 128.880, 278.200],
  ["M9", 128.880, 281.700],
  ["M9", 128.880, 285.200],
  ["M9", 121.680, 321.200],
  ["M9", 121.680, 324.700],
  ["M9", 121.680, 328.200],
  ["M9", 121.680, 331.700],
  ["M9", 121.680, 335.200],
  ["M9", 128.880, 321.200],
  ["M9", 128.880, 324.700],
  ["M9", 128.880, 328.200],
  ["M9", 128.880, 331.700],
  ["M9", 128.880, 335.200],
  ["M9", 172.080, 21.200],
  ["M9", 172.080, 24.700],
  ["M9", 172.080, 28.200],
  ["M9", 172.080, 31.700],
  ["M9", 172.080, 35.200],
  ["M9", 179.280, 21.200],
  ["M9", 179.280, 24.700],
  ["M9", 179.280, 28.200],
  ["M9", 179.280, 31.700],
  ["M9", 179.280, 35.200],
  ["M9", 172.080, 71.200],
  ["M9", 172.080, 74.700],
  ["M9", 172.080, 78.200],
  ["M9", 172.080, 81.700],
  ["M9", 172.080, 85.200],
  ["M9", 179.280, 71.200],
  ["M9", 179.280, 74.700],
  ["M9", 179.280, 78.200],
  ["M9", 179.280, 81.700],
  ["M9", 179.280, 85.200],
  ["M9", 172.080, 121.200],
  ["M9", 172.080, 124.700],
  ["M9", 172.080, 128.200],
  ["M9", 172.080, 131.700],
  ["M9", 172.080, 135.200],
  ["M9", 179.280, 121.200],
  ["M9", 179.280, 124.700],
  ["M9", 179.280, 128.200],
  ["M9", 179.280, 131.700],
  ["M9", 179.280, 135.200],
  ["M9", 172.080, 171.200],
  ["M9", 172.080, 174.700],
  ["M9", 172.080, 178.200],
  ["M9", 172.080, 181.700],
  ["M9", 172.080, 185.200],
  ["M9", 179.280, 171.200],
  ["M9", 179.280, 174.700],
  ["M9", 179.280, 178.200],
  ["M9", 179.280, 181.700],
  ["M9", 179.280, 185.200],
  ["M9", 172.080, 221.200],
  ["M9", 172.080, 224.700],
  ["M9", 172.080, 228.200],
  ["M9", 172.080, 231.700],
  ["M9", 172.080, 235.200],
  ["M9", 179.280, 221.200],
  ["M9", 179.280, 224.700],
  ["M9", 179.280, 228.200],
  ["M9", 179.280, 231.700],
  ["M9", 179.280, 235.200],
  ["M9", 172.080, 271.200],
  ["M9", 172.080, 274.700],
  ["M9", 172.080, 278.200],
  ["M9", 172.080, 281.700],
  ["M9", 172.080, 285.200],
  ["M9", 179.280, 271.200],
  ["M9", 179.280, 274.700],
  ["M9", 179.280, 278.200],
  ["M9", 179.280, 281.700],
  ["M9", 179.280, 285.200],
  ["M9", 172.080, 321.200],
  ["M9", 172.080, 324.700],
  ["M9", 172.080, 328.200],
  ["M9", 172.080, 331.700],
  ["M9", 172.080, 335.200],
  ["M9", 179.280, 321.200],
  ["M9", 179.280, 324.700],
  ["M9", 179.280, 328.200],
  ["M9", 179.280, 331.700],
  ["M9", 179.280, 335.200],
  ["M9", 193.680, 46.200],
  ["M9", 193.680, 49.700],
  ["M9", 193.680, 53.200],
  ["M9", 193.680, 56.700],
  ["M9", 193.680, 60.200],
  ["M9", 200.880, 46.200],
  ["M9", 200.880, 49.700],
  ["M9", 200.880, 53.200],
  ["M9", 200.880, 56.700],
  ["M9", 200.880, 60.200],
  ["M9", 193.680, 96.200],
  ["M9", 193.680, 99.700],
  ["M9", 193.680, 103.200],
  ["M9", 193.680, 106.700],
  ["M9", 193.680, 110.200],
  ["M9", 200.880, 96.200],
  ["M9", 200.880, 99.700],
  ["M9", 200.880, 103.200],
  ["M9", 200.880, 106.700],
  ["M9", 200.880, 110.200],
  ["M9", 193.680, 146.200],
  ["M9", 193.680, 149.700],
  ["M9", 193.680, 153.200],
  ["M9", 193.680, 156.700],
  ["M9", 193.680, 160.200],
  ["M9", 200.880, 146.200],
  ["M9", 200.880, 149.700],
  ["M9", 200.880, 153.200],
  ["M9", 200.880, 156.700],
  ["M9", 200.880, 160.200],
  ["M9", 193.680, 196.200],
  ["M9", 193.680, 199.700],
  ["M9", 193.680, 203.200],
  ["M9", 193.680, 206.700],
  ["M9", 193.680, 210.200],
  ["M9", 200.880, 196.200],
  ["M9", 200.880, 199.700],
  ["M9", 200.880, 203.200],
  ["M9", 200.880, 206.700],
  ["M9", 200.880, 210.200],
  ["M9", 193.680, 246.200],
  ["M9", 193.680, 249.700],
  ["M9", 193.680, 253.200],
  ["M9", 193.680, 256.700],
  ["M9", 193.680, 260.200],
  ["M9", 200.880, 246.200],
  ["M9", 200.880, 249.700],
  ["M9", 200.880, 253.200],
  ["M9", 200.880, 256.700],
  ["M9", 200.880, 260.200],
  ["M9", 193.680, 296.200],
  ["M9", 193.680, 299.700],
  ["M9", 193.680, 303.200],
  ["M9", 193.680, 306.700],
  ["M9", 193.680, 310.200],
  ["M9", 200.880, 296.200],
  ["M9", 200.880, 299.700],
  ["M9", 200.880, 303.200],
  ["M9", 200.880, 306.700],
  ["M9", 200.880, 310.200],
  ["M9", 222.480, 21.200],
  ["M9", 222.480, 24.700],
  ["M9", 222.480, 28.200],
  ["M9", 222.480, 31.700],
  ["M9", 222.480, 35.200],
  ["M9", 229.680, 21.200],
  ["M9", 229.680, 24.700],
  ["M9", 229.680, 28.200],
  ["M9", 229.680, 31.700],
  ["M9", 229.680, 35.200],
  ["M9", 222.480, 71.200],
  ["M9", 222.480, 74.700],
  ["M9", 222.480, 78.200],
  ["M9", 222.480, 81.700],
  ["M9", 222.480, 85.200],
  ["M9", 229.680, 71.200],
  ["M9", 229.680, 74.700],
  ["M9", 229.680, 78.200],
  ["M9", 229.680, 81.700],
  ["M9", 229.680, 85.200],
  ["M9", 222.480, 121.200],
  ["M9", 222.480, 124.700],
  ["M9", 222.480, 128.200],
  ["M9", 222.480, 131.700],
  ["M9", 222.480, 135.200],
  ["M9", 229.680, 121.200],
  ["M9", 229.680, 124.700],
  ["M9", 229.680, 128.200],
  ["M9", 229.680, 131.700],
  ["M9", 229.680, 135.200],
  ["M9", 222.480, 171.200],
  ["M9", 222.480, 174.700],
  ["M9", 222.480, 178.200],
  ["M9", 222.480, 181.700],
  ["M9", 222.480, 185.200],
  ["M9", 229.680, 171.200],
  ["M9", 229.680, 174.700],
  ["M9", 229.680, 178.200],
  ["M9", 229.680, 181.700],
  ["M9", 229.680, 185.200],
  ["M9", 222.480, 221.200],
  ["M9", 222.480, 224.700],
  ["M9", 222.480, 228.200],
  ["M9", 222.480, 231.700],
  ["M9", 222.480, 235.200],
  ["M9", 229.680, 221.200],
  ["M9", 229.680, 224.700],
  ["M9", 229.680, 228.200],
  ["M9", 229.680, 231.700],
  ["M9", 229.680, 235.200],
  ["M9", 222.480, 271.200],
  ["M9", 222.480, 274.700],
  ["M9", 222.480, 278.200],
  ["M9", 222.480, 281.700],
  ["M9", 222.480, 285.200],
  ["M9", 229.680, 271.200],
  ["M9", 229.680, 274.700],
  ["M9", 229.680, 278.200],
  ["M9", 229.680, 281.700],
  ["M9", 229.680, 285.200],
  ["M9", 222.480, 321.200],
  ["M9", 222.480, 324.700],
  ["M9", 222.480, 328.200],
  ["M9", 222.480, 331.700],
  ["M9", 222.480, 335.200],
  ["M9", 229.680, 321.200],
  ["M9", 229.680, 324.700],
  ["M9", 229.680, 328.200],
  ["M9", 229.680, 331.700],
  ["M9", 229.680, 335.200],
  ["M9", 244.080, 46.200],
  ["M9", 244.080, 49.700],
  ["M9", 244.080, 53.200],
  ["M9", 244.080, 56.700],
  ["M9", 244.080, 60.200],
  ["M9", 251.280, 46.200],
  ["M9", 251.280, 49.700],
  ["M9", 251.280, 53.200],
  ["M9", 251.280, 56.700],
  ["M9", 251.280, 60.200],
  ["M9", 244.080, 96.200],
  ["M9", 244.080, 99.700],
  ["M9", 244.080, 103.200],
  ["M9", 244.080, 106.700],
  ["M9", 244.080, 110.200],
  ["M9", 251.280, 96.200],
  ["M9", 251.280, 99.700],
  ["M9", 251.280, 103.200],
  ["M9", 251.280, 106.700],
  ["M9", 251.280, 110.200],
  ["M9", 244.080, 146.200],
  ["M9", 244.080, 149.700],
  ["M9", 244.080, 153.200],
  ["M9", 244.080, 156.700],
  ["M9", 244.080, 160.200],
  ["M9", 251.280, 146.200],
  ["M9", 251.280, 149.700],
  ["M9", 251.280, 153.200],
  ["M9", 251.280, 156.700],
  ["M9", 251.280, 160.200],
  ["M9", 244.080, 196.200],
  ["M9", 244.080, 199.700],
  ["M9", 244.080, 203.200],
  ["M9", 244.080, 206.700],
  ["M9", 244.080, 210.200],
  ["M9", 251.280, 196.200],
  ["M9", 251.280, 199.700],
  ["M9", 251.280, 203.200],
  ["M9", 251.280, 206.700],
  ["M9", 251.280, 210.200],
  ["M9", 244.080, 246.200],
  ["M9", 244.080, 249.700],
  ["M9", 244.080, 253.200],
  ["M9", 244.080, 256.700],
  ["M9", 244.080, 260.200],
  ["M9", 251.280, 246.200],
  ["M9", 251.280, 249.700],
  ["M9", 251.280, 253.200],
  ["M9", 251.280, 256.700],
  ["M9", 251.280, 260.200],
  ["M9", 244.080, 296.200],
  ["M9", 244.080, 299.700],
  ["M9", 244.080, 303.200],
  ["M9", 244.080, 306.700],
  ["M9", 244.080, 310.200],
  ["M9", 251.280, 296.200],
  ["M9", 251.280, 299.700],
  ["M9", 251.280, 303.200],
  ["M9", 251.280, 306.700],
  ["M9", 251.280, 310.200],
  ["M9", 272.880, 21.200],
  ["M9", 272.880, 24.700],
  ["M9", 272.880, 28.200],
  ["M9", 272.880, 31.700],
  ["M9", 272.880, 35.200],
  ["M9", 280.080, 21.200],
  ["M9", 280.080, 24.700],
  ["M9", 280.080, 28.200],
  ["M9", 280.080, 31.700],
  ["M9", 280.080, 35.200],
  ["M9", 272.880, 71.200],
  ["M9", 272.880, 74.700],
  ["M9", 272.880, 78.200],
  ["M9", 272.880, 81.700],
  ["M9", 272.880, 85.200],
  ["M9", 280.080, 71.200],
  ["M9", 280.080, 74.700],
  ["M9", 280.080, 78.200],
  ["M9", 280.080, 81.700],
  ["M9", 280.080, 85.200],
  ["M9", 272.880, 121.200],
  ["M9", 272.880, 124.700],
  ["M9", 272.880, 128.200],
  ["M9", 272.880, 131.700],
  ["M9", 272.880, 135.200],
  ["M9", 280.080, 121.200],
  ["M9", 280.080, 124.700],
  ["M9", 280.080, 128.200],
  ["M9", 280.080, 131.700],
  ["M9", 280.080, 135.200],
  ["M9", 272.880, 171.200],
  ["M9", 272.880, 174.700],
  ["M9", 272.880, 178.200],
  ["M9", 272.880, 181.700],
  ["M9", 272.880, 185.200],
  ["M9", 280.080, 171.200],
  ["M9", 280.080, 174.700],
  ["M9", 280.080, 178.200],
  ["M9", 280.080, 181.700],
  ["M9", 280.080, 185.200],
  ["M9", 272.880, 221.200],
  ["M9", 272.880, 224.700],
  ["M9", 272.880, 228.200],
  ["M9", 272.880, 231.700],
  ["M9", 272.880, 235.200],
  ["M9", 280.080, 221.200],
  ["M9", 280.080, 224.700],
  ["M9", 280.080, 228.200],
  ["M9", 280.080, 231.700],
  ["M9", 280.080, 235.200],
  ["M9", 272.880, 271.200],
  ["M9", 272.880, 274.700],
  ["M9", 272.880, 278.200],
  ["M9", 272.880, 281.700],
  ["M9", 272.880, 285.200],
  ["M9", 280.080, 271.200],
  ["M9", 280.080, 274.700],
  ["M9", 280.080, 278.200],
  ["M9", 280.080, 281.700],
  ["M9", 280.080, 285.200],
  ["M9", 272.880, 321.200],
  ["M9", 272.880, 324.700],
  ["M9", 272.880, 328.200],
  ["M9", 272.880, 331.700],
  ["M9", 272.880, 335.200],
  ["M9", 280.080, 321.200],
  ["M9", 280.080, 324.700],
  ["M9", 280.080, 328.200],
  ["M9", 280.080, 331.700],
  ["M9", 280.080, 335.200],
  ["M9", 323.280, 21.200],
  ["M9", 323.280, 24.700],
  ["M9", 323.280, 28.200],
  ["M9", 323.280, 31.700],
  ["M9", 323.280, 35.200],
  ["M9", 330.480, 21.200],
  ["M9", 330.480, 24.700],
  ["M9", 330.480, 28.200],
  ["M9", 330.480, 31.700],
  ["M9", 330.480, 35.200],
  ["M9", 323.280, 71.200],
  ["M9", 323.280, 74.700],
  ["M9", 323.280, 78.200],
  ["M9", 323.280, 81.700],
  ["M9", 323.280, 85.200],
  ["M9", 330.480, 71.200],
  ["M9", 330.480, 74.700],
  ["M9", 330.480, 78.200],
  ["M9", 330.480, 81.700],
  ["M9", 330.480, 85.200],
  ["M9", 323.280, 121.200],
  ["M9", 323.280, 124.700],
  ["M9", 323.280, 128.200],
  ["M9", 323.280, 131.700],
  ["M9", 323.280, 135.200],
  ["M9", 330.480, 121.200],
  ["M9", 330.480, 124.700],
  ["M9", 330.480, 128.200],
  ["M9", 330.480, 131.700],
  ["M9", 330.480, 135.200],
  ["M9", 323.280, 171.200],
  ["M9", 323.280, 174.700],
  ["M9", 323.280, 178.200],
  ["M9", 323.280, 181.700],
  ["M9", 323.280, 185.200],
  ["M9", 330.480, 171.200],
  ["M9", 330.480, 174.700],
  ["M9", 330.480, 178.200],
  ["M9", 330.480, 181.700],
  ["M9", 330.480, 185.200],
  ["M9", 323.280, 221.200],
  ["M9", 323.280, 224.700],
  ["M9", 323.280, 228.200],
  ["M9", 323.280, 231.700],
  ["M9", 323.280, 235.200],
  ["M9", 330.480, 221.200],
  ["M9", 330.480, 224.700],
  ["M9", 330.480, 228.200],
  ["M9", 330.480, 231.700],
  ["M9", 330.480, 235.200],
  ["M9", 323.280, 271.200],
  ["M9", 323.280, 274.700],
  ["M9", 323.280, 278.200],
  ["M9", 323.280, 281.700],
  ["M9", 323.280, 285.200],
  ["M9", 330.480, 271.200],
  ["M9", 330.480, 274.700],
  ["M9", 330.480, 278.200],
  ["M9", 330.480, 281.700],
  ["M9", 330.480, 285.200],
  ["M9", 323.280, 321.200],
  ["M9", 323.280, 324.700],
  ["M9", 323.280, 328.200],
  ["M9", 323.280, 331.700],
  ["M9", 323.280, 335.200],
  ["M9", 330.480, 321.200],
  ["M9", 330.480, 324.700],
  ["M9", 330.480, 328.200],
  ["M9", 330.480, 331.700],
  ["M9", 330.480, 335.200],
  ["M9", 373.680, 21.200],
  ["M9", 373.680, 24.700],
  ["M9", 373.680, 28.200],
  ["M9", 373.680, 31.700],
  ["M9", 373.680, 35.200],
  ["M9", 380.880, 21.200],
  ["M9", 380.880, 24.700],
  ["M9", 380.880, 28.200],
  ["M9", 380.880, 31.700],
  ["M9", 380.880, 35.200],
  ["M9", 373.680, 71.200],
  ["M9", 373.680, 74.700],
  ["M9", 373.680, 78.200],
  ["M9", 373.680, 81.700],
  ["M9", 373.680, 85.200],
  ["M9", 380.880, 71.200],
  ["M9", 380.880, 74.700],
  ["M9", 380.880, 78.200],
  ["M9", 380.880, 81.700],
  ["M9", 380.880, 85.200],
  ["M9", 373.680, 121.200],
  ["M9", 373.680, 124.700],
  ["M9", 373.680, 128.200],
  ["M9", 373.680, 131.700],
  ["M9", 373.680, 135.200],
  ["M9", 380.880, 121.200],
  ["M9", 380.880, 124.700],
  ["M9", 380.880, 128.200],
  ["M9", 380.880, 131.700],
  ["M9", 380.880, 135.200],
  ["M9", 373.680, 171.200],
  ["M9", 373.680, 174.700],
  ["M9", 373.680, 178.200],
  ["M9", 373.680, 181.700],
  ["M9", 373.680, 185.200],
  ["M9", 380.880, 171.200],
  ["M9", 380.880, 174.700],
  ["M9", 380.880, 178.200],
  ["M9", 380.880, 181.700],
  ["M9", 380.880, 185.200],
  ["M9", 373.680, 221.200],
  ["M9", 373.680, 224.700],
  ["M9", 373.680, 228.200],
  ["M9", 373.680, 231.700],
  ["M9", 373.680, 235.200],
  ["M9", 380.880, 221.200],
  ["M9", 380.880, 224.700],
  ["M9", 380.880, 228.200],
  ["M9", 380.880, 231.700],
  ["M9", 380.880, 235.200],
  ["M9", 373.680, 271.200],
  ["M9", 373.680, 274.700],
  ["M9", 373.680, 278.200],
  ["M9", 373.680, 281.700],
  ["M9", 373.680, 285.200],
  ["M9", 380.880, 271.200],
  ["M9", 380.880, 274.700],
  ["M9", 380.880, 278.200],
  ["M9", 380.880, 281.700],
  ["M9", 380.880, 285.200],
  ["M9", 373.680, 321.200],
  ["M9", 373.680, 324.700],
  ["M9", 373.680, 328.200],
  ["M9", 373.680, 331.700],
  ["M9", 373.680, 335.200],
  ["M9", 380.880, 321.200],
  ["M9", 380.880, 324.700],
  ["M9", 380.880, 328.200],
  ["M9", 380.880, 331.700],
  ["M9", 380.880, 335.200],
  ["M9", 424.080, 21.200],
  ["M9", 424.080, 24.700],
  ["M9", 424.080, 28.200],
  ["M9", 424.080, 31.700],
  ["M9", 424.080, 35.200],
  ["M9", 431.280, 21.200],
  ["M9", 431.280, 24.700],
  ["M9", 431.280, 28.200],
  ["M9", 431.280, 31.700],
  ["M9", 431.280, 35.200],
  ["M9", 424.080, 71.200],
  ["M9", 424.080, 74.700],
  ["M9", 424.080, 78.200],
  ["M9", 424.080, 81.700],
  ["M9", 424.080, 85.200],
  ["M9", 431.280, 71.200],
  ["M9", 431.280, 74.700],
  ["M9", 431.280, 78.200],
  ["M9", 431.280, 81.700],
  ["M9", 431.280, 85.200],
  ["M9", 424.080, 121.200],
  ["M9", 424.080, 124.700],
  ["M9", 424.080, 128.200],
  ["M9", 424.080, 131.700],
  ["M9", 424.080, 135.200],
  ["M9", 431.280, 121.200],
  ["M9", 431.280, 124.700],
  ["M9", 431.280, 128.200],
  ["M9", 431.280, 131.700],
  ["M9", 431.280, 135.200],
  ["M9", 424.080, 171.200],
  ["M9", 424.080, 174.700],
  ["M9", 424.080, 178.200],
  ["M9", 424.080, 181.700],
  ["M9", 424.080, 185.200],
  ["M9", 431.280, 171.200],
  ["M9", 431.280, 174.700],
  ["M9", 431.280, 178.200],
  ["M9", 431.280, 181.700],
  ["M9", 431.280, 185.200],
  ["M9", 424.080, 221.200],
  ["M9", 424.080, 224.700],
  ["M9", 424.080, 228.200],
  ["M9", 424.080, 231.700],
  ["M9", 424.080, 235.200],
  ["M9", 431.280, 221.200],
  ["M9", 431.280, 224.700],
  ["M9", 431.280, 228.200],
  ["M9", 431.280, 231.700],
  ["M9", 431.280, 235.200],
  ["M9", 424.080, 271.200],
  ["M9", 424.080, 274.700],
  ["M9", 424.080, 278.200],
  ["M9", 424.080, 281.700],
  ["M9", 424.080, 285.200],
  ["M9", 431.280, 271.200],
  ["M9", 431.280, 274.700],
  ["M9", 431.280, 278.200],
  ["M9", 431.280, 281.700],
  ["M9", 431.280, 285.200],
  ["M9", 424.080, 321.200],
  ["M9", 424.080, 324.700],
  ["M9", 424.080, 328.200],
  ["M9", 424.080, 331.700],
  ["M9", 424.080, 335.200],
  ["M9", 431.280, 321.200],
  ["M9", 431.280, 324.700],
  ["M9", 431.280, 328.200],
  ["M9", 431.280, 331.700],
  ["M9", 431.280, 335.200],
]
sources.VSS = [
  ["M9", 46.080, 21.200],
  ["M9", 46.080, 24.700],
  ["M9", 46.080, 28.200],
  ["M9", 46.080, 31.700],
  ["M9", 46.080, 35.200],
  ["M9", 53.280, 21.200],
  ["M9", 53.280, 24.700],
  ["M9", 53.280, 28.200],
  ["M9", 53.280, 31.700],
  ["M9", 53.280, 35.200],
  ["M9", 46.080, 71.200],
  ["M9", 46.080, 74.700],
  ["M9", 46.080, 78.200],
  ["M9", 46.080, 81.700],
  ["M9", 46.080, 85.200],
  ["M9", 53.280, 71.200],
  ["M9", 53.280, 74.700],
  ["M9", 53.280, 78.200],
  ["M9", 53.280, 81.700],
  ["M9", 53.280, 85.200],
  ["M9", 46.080, 121.200],
  ["M9", 46.080, 124.700],
  ["M9", 46.080, 128.200],
  ["M9", 46.080, 131.700],
  ["M9", 46.080, 135.200],
  ["M9", 53.280, 121.200],
  ["M9", 53.280, 124.700],
  ["M9", 53.280, 128.200],
  ["M9", 53.280, 131.700],
  ["M9", 53.280, 135.200],
  ["M9", 46.080, 171.200],
  ["M9", 46.080, 174.700],
  ["M9", 46.080, 178.200],
  ["M9", 46.080, 181.700],
  ["M9", 46.080, 185.200],
  ["M9", 53.280, 171.200],
  ["M9", 53.280, 174.700],
  ["M9", 53.280, 178.200],
  ["M9", 53.280, 181.700],
  ["M9", 53.280, 185.200],
  ["M9", 46.080, 221.200],
  ["M9", 46.080, 224.700],
  ["M9", 46.080, 228.200],
  ["M9", 46.080, 231.700],
  ["M9", 46.080, 235.200],
  ["M9", 53.280, 221.200],
  ["M9", 53.280, 224.700],
  ["M9", 53.280, 228.200],
  ["M9", 53.280, 231.700],
  ["M9", 53.280, 235.200],
  ["M9", 46.080, 271.200],
  ["M9", 46.080, 274.700],
  ["M9", 46.080, 278.200],
  ["M9", 46.080, 281.700],
  ["M9", 46.080, 285.200],
  ["M9", 53.280, 271.200],
  ["M9", 53.280, 274.700],
  ["M9", 53.280, 278.200],
  ["M9", 53.280, 281.700],
  ["M9", 53.280, 285.200],
  ["M9", 46.080, 321.200],
  ["M9", 46.080, 324.700],
  ["M9", 46.080, 328.200],
  ["M9", 46.080, 331.700],
  ["M9", 46.080, 335.200],
  ["M9", 53.280, 321.200],
  ["M9", 53.280, 324.700],
  ["M9", 53.280, 328.200],
  ["M9", 53.280, 331.700],
  ["M9", 53.280, 335.200],
  ["M9", 96.480, 21.200],
  ["M9", 96.480, 24.700],
  ["M9", 96.480, 28.200],
  ["M9", 96.480, 31.700],
  ["M9", 96.480, 35.200],
  ["M9", 103.680, 21.200],
  ["M9", 103.680, 24.700],
  ["M9", 103.680, 28.200],
  ["M9", 103.680, 31.700],
  ["M9", 103.680, 35.200],
  ["M9", 96.480, 71.200],
  ["M9", 96.480, 74.700],
  ["M9", 96.480, 78.200],
  ["M9", 96.480, 81.700],
  ["M9", 96.480, 85.200],
  ["M9", 103.680, 71.200],
  ["M9", 103.680, 74.700],
  ["M9", 103.680, 78.200],
  ["M9", 103.680, 81.700],
  ["M9", 103.680, 85.200],
  ["M9", 96.480, 121.200],
  ["M9", 96.480, 124.700],
  ["M9", 96.480, 128.200],
  ["M9", 96.480, 131.700],
  ["M9", 96.480, 135.200],
  ["M9", 103.680, 121.200],
  ["M9", 103.680, 124.700],
  ["M9", 103.680, 128.200],
  ["M9", 103.680, 131.700],
  ["M9", 103.680, 135.200],
  ["M9", 96.480, 171.200],
  ["M9", 96.480, 174.700],
  ["M9", 96.480, 178.200],
  ["M9", 96.480, 181.700],
  ["M9", 96.480, 185.200],
  ["M9", 103.680, 171.200],
  ["M9", 103.680, 174.700],
  ["M9", 103.680, 178.200],
  ["M9", 103.680, 181.700],
  ["M9", 103.680, 185.200],
  ["M9", 96.480, 221.200],
  ["M9", 96.480, 224.700],
  ["M9", 96.480, 228.200],
  ["M9", 96.480, 231.700],
  ["M9", 96.480, 235.200],
  ["M9", 103.680, 221.200],
  ["M9", 103.680, 224.700],
  ["M9", 103.680, 228.200],
  ["M9", 103.680, 231.700],
  ["M9", 103.680, 235.200],
  ["M9", 96.480, 271.200],
  ["M9", 96.480, 274.700],
  ["M9", 96.480, 278.200],
  ["M9", 96.480, 281.700],
  ["M9", 96.480, 285.200],
  ["M9", 103.680, 271.200],
  ["M9", 103.680, 274.700],
  ["M9", 103.680, 278.200],
  ["M9", 103.680, 281.700],
  ["M9", 103.680, 285.200],
  ["M9", 96.480, 321.200],
  ["M9", 96.480, 324.700],
  ["M9", 96.480, 328.200],
  ["M9", 96.480, 331.700],
  ["M9", 96.480, 335.200],
  ["M9", 103.680, 321.200],
  ["M9", 103.680, 324.700],
  ["M9", 103.680, 328.200],
  ["M9", 103.680, 331.700],
  ["M9", 103.680, 335.200],
  ["M9", 146.880, 21.200],
  ["M9", 146.880, 24.700],
  ["M9", 146.880, 28.200],
  ["M9", 146.880, 31.700],
  ["M9", 146.880, 35.200],
  ["M9", 154.080, 21.200],
  ["M9", 154.080, 24.700],
  ["M9", 154.080, 28.200],
  ["M9", 154.080, 31.700],
  ["M9", 154.080, 35.200],
  ["M9", 146.880, 71.200],
  ["M9", 146.880, 74.700],
  ["M9", 146.880, 78.200],
  ["M9", 146.880, 81.700],
  ["M9", 146.880, 85.200],
  ["M9", 154.080, 71.200],
  ["M9", 154.080, 74.700],
  ["M9", 154.080, 78.200],
  ["M9", 154.080, 81.700],
  ["M9", 154.080, 85.200],
  ["M9", 146.880, 121.200],
  ["M9", 146.880, 124.700],
  ["M9", 146.880, 128.200],
  ["M9", 146.880, 131.700],
  ["M9", 146.880, 135.200],
  ["M9", 154.080, 121.200],
  ["M9", 154.080, 124.700],
  ["M9", 154.080, 128.200],
  ["M9", 154.080, 131.700],
  ["M9", 154.080, 135.200],
  ["M9", 146.880, 171.200],
  ["M9", 146.880, 174.700],
  ["M9", 146.880, 178.200],
  ["M9", 146.880, 181.700],
  ["M9", 146.880, 185.200],
  ["M9", 154.080, 171.200],
  ["M9", 154.080, 174.700],
  ["M9", 154.080, 178.200],
  ["M9", 154.080, 181.700],
  ["M9", 154.080, 185.200],
  ["M9", 146.880, 221.200],
  ["M9", 146.880, 224.700],
  ["M9", 146.880, 228.200],
  ["M9", 146.880, 231.700],
  ["M9", 146.880, 235.200],
  ["M9", 154.080, 221.200],
  ["M9", 154.080, 224.700],
  ["M9", 154.080, 228.200],
  ["M9", 154.080, 231.700],
  ["M9", 154.080, 235.200],
  ["M9", 146.880, 271.200],
  ["M9", 146.880, 274.700],
  ["M9", 146.880, 278.200],
  ["M9", 146.880, 281.700],
  ["M9", 146.880, 285.200],
  ["M9", 154.080, 271.200],
  ["M9", 154.080, 274.700],
  ["M9", 154.080, 278.200],
  ["M9", 154.080, 281.700],
  ["M9", 154.080, 285.200],
  ["M9", 146.880, 321.200],
  ["M9", 146.880, 324.700],
  ["M9", 146.880, 328.200],
  ["M9", 146.880, 331.700],
  ["M9", 146.880, 335.200],
  ["M9", 154.080, 321.200],
  ["M9", 154.080, 324.700],
  ["M9", 154.080, 328.200],
  ["M9", 154.080, 331.700],
  ["M9", 154.080, 335.200],
  ["M9", 197.280, 21.200],
  ["M9", 197.280, 24.700],
  ["M9", 197.280, 28.200],
  ["M9", 197.280, 31.700],
  ["M9", 197.280, 35.200],
  ["M9", 204.480, 21.200],
  ["M9", 204.480, 24.700],
  ["M9", 204.480, 28.200],
  ["M9", 204.480, 31.700],
  ["M9", 204.480, 35.200],
  ["M9", 197.280, 71.200],
  ["M9", 197.280, 74.700],
  ["M9", 197.280, 78.200],
  ["M9", 197.280, 81.700],
  ["M9", 197.280, 85.200],
  ["M9", 204.480, 71.200],
  ["M9", 204.480, 74.700],
  ["M9", 204.480, 78.200],
  ["M9", 204.480, 81.700],
  ["M9", 204.480, 85.200],
  ["M9", 197.280, 121.200],
  ["M9", 197.280, 124.700],
  ["M9", 197.280, 128.200],
  ["M9", 197.280, 131.700],
  ["M9", 197.280, 135.200],
  ["M9", 204.480, 121.200],
  ["M9", 204.480, 124.700],
  ["M9", 204.480, 128.200],
  ["M9", 204.480, 131.700],
  ["M9", 204.480, 135.200],
  ["M9", 197.280, 171.200],
  ["M9", 197.280, 174.700],
  ["M9", 197.280, 178.200],
  ["M9", 197.280, 181.700],
  ["M9", 197.280, 185.200],
  ["M9", 204.480, 171.200],
  ["M9", 204.480, 174.700],
  ["M9", 204.480, 178.200],
  ["M9", 204.480, 181.700],
  ["M9", 204.480, 185.200],
  ["M9", 197.280, 221.200],
  ["M9", 197.280, 224.700],
  ["M9", 197.280, 228.200],
  ["M9", 197.280, 231.700],
  ["M9", 197.280, 235.200],
  ["M9", 204.480, 221.200],
  ["M9", 204.480, 224.700],
  ["M9", 204.480, 228.200],
  ["M9", 204.480, 231.700],
  ["M9", 204.480, 235.200],
  ["M9", 197.280, 271.200],
  ["M9", 197.280, 274.700],
  ["M9", 197.280, 278.200],
  ["M9", 197.280, 281.700],
  ["M9", 197.280, 285.200],
  ["M9", 204.480, 271.200],
  ["M9", 204.480, 274.700],
  ["M9", 204.480, 278.200],
  ["M9", 204.480, 281.700],
  ["M9", 204.480, 285.200],
  ["M9", 197.280, 321.200],
  ["M9", 197.280, 324.700],
  ["M9", 197.280, 328.200],
  ["M9", 197.280, 331.700],
  ["M9", 197.280, 335.200],
  ["M9", 204.480, 321.200],
  ["M9", 204.480, 324.700],
  ["M9", 204.480, 328.200],
  ["M9", 204.480, 331.700],
  ["M9", 204.480, 335.200],
  ["M9", 218.880, 46.200],
  ["M9", 218.880, 49.700],
  ["M9", 218.880, 53.200],
  ["M9", 218.880, 56.700],
  ["M9", 218.880, 60.200],
  ["M9", 226.080, 46.200],
  ["M9", 226.080, 49.700],
  ["M9", 226.080, 53.200],
  ["M9", 226.080, 56.700],
  ["M9", 226.080, 60.200],
  ["M9", 218.880, 96.200],
  ["M9", 218.880, 99.700],
  ["M9", 218.880, 103.200],
  ["M9", 218.880, 106.700],
  ["M9", 218.880, 110.200],
  ["M9", 226.080, 96.200],
  ["M9", 226.080, 99.700],
  ["M9", 226.080, 103.200],
  ["M9", 226.080, 106.700],
  ["M9", 226.080, 110.200],
  ["M9", 218.880, 146.200],
  ["M9", 218.880, 149.700],
  ["M9", 218.880, 153.200],
  ["M9", 218.880, 156.700],
  ["M9", 218.880, 160.200],
  ["M9", 226.080, 146.200],
  ["M9", 226.080, 149.700],
  ["M9", 226.080, 153.200],
  ["M9", 226.080, 156.700],
  ["M9", 226.080, 160.200],
  ["M9", 218.880, 196.200],
  ["M9", 218.880, 199.700],
  ["M9", 218.880, 203.200],
  ["M9", 218.880, 206.700],
  ["M9", 218.880, 210.200],
  ["M9", 226.080, 196.200],
  ["M9", 226.080, 199.700],
  ["M9", 226.080, 203.200],
  ["M9", 226.080, 206.700],
  ["M9", 226.080, 210.200],
  ["M9", 218.880, 246.200],
  ["M9", 218.880, 249.700],
  ["M9", 218.880, 253.200],
  ["M9", 218.880, 256.700],
  ["M9", 218.880, 260.200],
  ["M9", 226.080, 246.200],
  ["M9", 226.080, 249.700],
  ["M9", 226.080, 253.200],
  ["M9", 226.080, 256.700],
  ["M9", 226.080, 260.200],
  ["M9", 218.880, 296.200],
  ["M9", 218.880, 299.700],
  ["M9", 218.880, 303.200],
  ["M9", 218.880, 306.700],
  ["M9", 218.880, 310.200],
  ["M9", 226.080, 296.200],
  ["M9", 226.080, 299.700],
  ["M9", 226.080, 303.200],
  ["M9", 226.080, 306.700],
  ["M9", 226.080, 310.200],
  ["M9", 247.680, 21.200],
  ["M9", 247.680, 24.700],
  ["M9", 247.680, 28.200],
  ["M9", 247.680, 31.700],
  ["M9", 247.680, 35.200],
  ["M9", 254.880, 21.200],
  ["M9", 254.880, 24.700],
  ["M9", 254.880, 28.200],
  ["M9", 254.880, 31.700],
  ["M9", 254.880, 35.200],
  ["M9", 247.680, 71.200],
  ["M9", 247.680, 74.700],
  ["M9", 247.680, 78.200],
  ["M9", 247.680, 81.700],
  ["M9", 247.680, 85.200],
  ["M9", 254.880, 71.200],
  ["M9", 254.880, 74.700],
  ["M9", 254.880, 78.200],
  ["M9", 254.880, 81.700],
  ["M9", 254.880, 85.200],
  ["M9", 247.680, 121.200],
  ["M9", 247.680, 124.700],
  ["M9", 247.680, 128.200],
  ["M9", 247.680, 131.700],
  ["M9", 247.680, 135.200],
  ["M9", 254.880, 121.200],
  ["M9", 254.880, 124.700],
  ["M9", 254.880, 128.200],
  ["M9", 254.880, 131.700],
  ["M9", 254.880, 135.200],
  ["M9", 247.680, 171.200],
  ["M9", 247.680, 174.700],
  ["M9", 247.680, 178.200],
  ["M9", 247.680, 181.700],
  ["M9", 247.680, 185.200],
  ["M9", 254.880, 171.200],
  ["M9", 254.880, 174.700],
  ["M9", 254.880, 178.200],
  ["M9", 254.880, 181.700],
  ["M9", 254.880, 185.200],
  ["M9", 247.680, 221.200],
  ["M9", 247.680, 224.700],
  ["M9", 247.680, 228.200],
  ["M9", 247.680, 231.700],
  ["M9", 247.680, 235.200],
  ["M9", 254.880, 221.200],
  ["M9", 254.880, 224.700],
  ["M9", 254.880, 228.200],
  ["M9", 254.880, 231.700],
  ["M9", 254.880, 235.200],
  ["M9", 247.680, 271.200],
  ["M9", 247.680, 274.700],
  ["M9", 247.680, 278.200],
  ["M9", 247.680, 281.700],
  ["M9", 247.680, 285.200],
  ["M9", 254.880, 271.200],
  ["M9", 254.880, 274.700],
  ["M9", 254.880, 278.200],
  ["M9", 254.880, 281.700],
  ["M9", 254.880, 285.200],
  ["M9", 247.680, 321.200],
  ["M9", 247.680, 324.700],
  ["M9", 247.680, 328.200],
  ["M9", 247.680, 331.700],
  ["M9", 247.680, 335.200],
  ["M9", 254.880, 321.200],
  ["M9", 254.880, 324.700],
  ["M9", 254.880, 328.200],
  ["M9", 254.880, 331.700],
  ["M9", 254.880, 335.200],
  ["M9", 269.280, 46.200],
  ["M9", 269.280, 49.700],
  ["M9", 269.280, 53.200],
  ["M9", 269.280, 56.700],
  ["M9", 269.280, 60.200],
  ["M9", 276.480, 46.200],
  ["M9", 276.480, 49.700],
  ["M9", 276.480, 53.200],
  ["M9", 276.480, 56.700],
  ["M9", 276.480, 60.200],
  ["M9", 269.280, 96.200],
  ["M9", 269.280, 99.700],
  ["M9", 269.280, 103.200],
  ["M9", 269.280, 106.700],
  ["M9", 269.280, 110.200],
  ["M9", 276.480, 96.200],
  ["M9", 276.480, 99.700],
  ["M9", 276.480, 103.200],
  ["M9", 276.480, 106.700],
  ["M9", 276.480, 110.200],
  ["M9", 269.280, 146.200],
  ["M9", 269.280, 149.700],
  ["M9", 269.280, 153.200],
  ["M9", 269.280, 156.700],
  ["M9", 269.280, 160.200],
  ["M9", 276.480, 146.200],
  ["M9", 276.480, 149.700],
  ["M9", 276.480, 153.200],
  ["M9", 276.480, 156.700],
  ["M9", 276.480, 160.200],
  ["M9", 269.280, 196.200],
  ["M9", 269.280, 199.700],
  ["M9", 269.280, 203.200],
  ["M9", 269.280, 206.700],
  ["M9", 269.280, 210.200],
  ["M9", 276.480, 196.200],
  ["M9", 276.480, 199.700],
  ["M9", 276.480, 203.200],
  ["M9", 276.480, 206.700],
  ["M9", 276.480, 210.200],
  ["M9", 269.280, 246.200],
  ["M9", 269.280, 249.700],
  ["M9", 269.280, 253.200],
  ["M9", 269.280, 256.700],
  ["M9", 269.280, 260.200],
  ["M9", 276.480, 246.200],
  ["M9", 276.480, 249.700],
  ["M9", 276.480, 253.200],
  ["M9", 276.480, 256.700],
  ["M9", 276.480, 260.200],
  ["M9", 269.280, 296.200],
  ["M9", 269.280, 299.700],
  ["M9", 269.280, 303.200],
  ["M9", 269.280, 306.700],
  ["M9", 269.280, 310.200],
  ["M9", 276.480, 296.200],
  ["M9", 276.480, 299.700],
  ["M9", 276.480, 303.200],
  ["M9", 276.480, 306.700],
  ["M9", 276.480, 310.200],
  ["M9", 298.080, 21.200],
  ["M9", 298.080, 24.700],
  ["M9", 298.080, 28.200],
  ["M9", 298.080, 31.700],
  ["M9", 298.080, 35.200],
  ["M9", 305.280, 21.200],
  ["M9", 305.280, 24.700],
  ["M9", 305.280, 28.200],
  ["M9", 305.280, 31.700],
  ["M9", 305.280, 35.200],
  ["M9", 298.080, 71.200],
  ["M9", 298.080, 74.700],
  ["M9", 298.080, 78.200],
  ["M9", 298.080, 81.700],
  ["M9", 298.080, 85.200],
  ["M9", 305.280, 71.200],
  ["M9", 305.280, 74.700],
  ["M9", 305.280, 78.200],
  ["M9", 305.280, 81.700],
  ["M9", 305.280, 85.200],
  ["M9", 298.080, 121.200],
  ["M9", 298.080, 124.700],
  ["M9", 298.080, 128.200],
  ["M9", 298.080, 131.700],
  ["M9", 298.080, 135.200],
  ["M9", 305.280, 121.200],
  ["M9", 305.280, 124.700],
  ["M9", 305.280, 128.200],
  ["M9", 305.280, 131.700],
  ["M9", 305.280, 135.200],
  ["M9", 298.080, 171.200],
  ["M9", 298.080, 174.700],
  ["M9", 298.080, 178.200],
  ["M9", 298.080, 181.700],
  ["M9", 298.080, 185.200],
  ["M9", 305.280, 171.200],
  ["M9", 305.280, 174.700],
  ["M9", 305.280, 178.200],
  ["M9", 305.280, 181.700],
  ["M9", 305.280, 185.200],
  ["M9", 298.080, 221.200],
  ["M9", 298.080, 224.700],
  ["M9", 298.080, 228.200],
  ["M9", 298.080, 231.700],
  ["M9", 298.080, 235.200],
  ["M9", 305.280, 221.200],
  ["M9", 305.280, 224.700],
  ["M9", 305.280, 228.200],
  ["M9", 305.280, 231.700],
  ["M9", 305.280, 235.200],
  ["M9", 298.080, 271.200],
  ["M9", 298.080, 274.700],
  ["M9", 298.080, 278.200],
  ["M9", 298.080, 281.700],
  ["M9", 298.080, 285.200],
  ["M9", 305.280, 271.200],
  ["M9", 305.280, 274.700],
  ["M9", 305.280, 278.200],
  ["M9", 305.280, 281.700],
  ["M9", 305.280, 285.200],
  ["M9", 298.080, 321.200],
  ["M9", 298.080, 324.700],
  ["M9", 298.080, 328.200],
  ["M9", 298.080, 331.700],
  ["M9", 298.080, 335.200],
  ["M9", 305.280, 321.200],
  ["M9", 305.280, 324.700],
  ["M9", 305.280, 328.200],
  ["M9", 305.280, 331.700],
  ["M9", 305.280, 335.200],
  ["M9", 348.480, 21.200],
  ["M9", 348.480, 24.700],
  ["M9", 348.480, 28.200],
  ["M9", 348.480, 31.700],
  ["M9", 348.480, 35.200],
  ["M9", 355.680, 21.200],
  ["M9", 355.680, 24.700],
  ["M9", 355.680, 28.200],
  ["M9", 355.680, 31.700],
  ["M9", 355.680, 35.200],
  ["M9", 348.480, 71.200],
  ["M9", 348.480, 74.700],
  ["M9", 348.480, 78.200],
  ["M9", 348.480, 81.700],
  ["M9", 348.480, 85.200],
  ["M9", 355.680, 71.200],
  ["M9", 355.680, 74.700],
  ["M9", 355.680, 78.200],
  ["M9", 355.680, 81.700],
  ["M9", 355.680, 85.200],
  ["M9", 348.480, 121.200],
  ["M9", 348.480, 124.700],
  ["M9", 348.480, 128.200],
  ["M9", 348.480, 131.700],
  ["M9", 348.480, 135.200],
  ["M9", 355.680, 121.200],
  ["M9", 355.680, 124.700],
  ["M9", 355.680, 128.200],
  ["M9", 355.680, 131.700],
  ["M9", 355.680, 135.200],
  ["M9", 348.480, 171.200],
  ["M9", 348.480, 174.700],
  ["M9", 348.480, 178.200],
  ["M9", 348.480, 181.700],
  ["M9", 348.480, 185.200],
  ["M9", 355.680, 171.200],
  ["M9", 355.680, 174.700],
  ["M9", 355.680, 178.200],
  ["M9", 355.680, 181.700],
  ["M9", 355.680, 185.200],
  ["M9", 348.480, 221.200],
  ["M9", 348.480, 224.700],
  ["M9", 348.480, 228.200],
  ["M9", 348.480, 231.700],
  ["M9", 348.480, 235.200],
  ["M9", 355.680, 221.200],
  ["M9", 355.680, 224.700],
  ["M9", 355.680, 228.200],
  ["M9", 355.680, 231.700],
  ["M9", 355.680, 235.200],
  ["M9", 348.480, 271.200],
  ["M9", 348.480, 274.700],
  ["M9", 348.480, 278.200],
  ["M9", 348.480, 281.700],
  ["M9", 348.480, 285.200],
  ["M9", 355.680, 271.200],
  ["M9", 355.680, 274.700],
  ["M9", 355.680, 278.200],
  ["M9", 355.680, 281.700],
  ["M9", 355.680, 285.200],
  ["M9", 348.480, 321.200],
  ["M9", 348.480, 324.700],
  ["M9", 348.480, 328.200],
  ["M9", 348.480, 331.700],
  ["M9", 348.480, 335.200],
  ["M9", 355.680, 321.200],
  ["M9", 355.680, 324.700],
  ["M9", 355.680, 328.200],
  ["M9", 355.680, 331.700],
  ["M9", 355.680, 335.200],
  ["M9", 398.880, 21.200],
  ["M9", 398.880, 24.700],
  ["M9", 398.880, 28.200],
  ["M9", 398.880, 31.700],
  ["M9", 398.880, 35.200],
  ["M9", 406.080, 21.200],
  ["M9", 406.080, 24.700],
  ["M9", 406.080, 28.200],
  ["M9", 406.080, 31.700],
  ["M9", 406.080, 35.200],
  ["M9", 398.880, 71.200],
  ["M9", 398.880, 74.700],
  ["M9", 398.880, 78.200],
  ["M9", 398.880, 81.700],
  ["M9", 398.880, 85.200],
  ["M9", 406.080, 71.200],
  ["M9", 406.080, 74.700],
  ["M9", 406.080, 78.200],
  ["M9", 406.080, 81.700],
  ["M9", 406.080, 85.200],
  ["M9", 398.880, 121.200],
  ["M9", 398.880, 124.700],
  ["M9", 398.880, 128.200],
  ["M9", 398.880, 131.700],
  ["M9", 398.880, 135.200],
  ["M9", 406.080, 121.200],
  ["M9", 406.080, 124.700],
  ["M9", 406.080, 128.200],
  ["M9", 406.080, 131.700],
  ["M9", 406.080, 135.200],
  ["M9", 398.880, 171.200],
  ["M9", 398.880, 174.700],
  ["M9", 398.880, 178.200],
  ["M9", 398.880, 181.700],
  ["M9", 398.880, 185.200],
  ["M9", 406.080, 171.200],
  ["M9", 406.080, 174.700],
  ["M9", 406.080, 178.200],
  ["M9", 406.080, 181.700],
  ["M9", 406.080, 185.200],
  ["M9", 398.880, 221.200],
  ["M9", 398.880, 224.700],
  ["M9", 398.880, 228.200],
  ["M9", 398.880, 231.700],
  ["M9", 398.880, 235.200],
  ["M9", 406.080, 221.200],
  ["M9", 406.080, 224.700],
  ["M9", 406.080, 228.200],
  ["M9", 406.080, 231.700],
  ["M9", 406.080, 235.200],
  ["M9", 398.880, 271.200],
  ["M9", 398.880, 274.700],
  ["M9", 398.880, 278.200],
  ["M9", 398.880, 281.700],
  ["M9", 398.880, 285.200],
  ["M9", 406.080, 271.200],
  ["M9", 406.080, 274.700],
  ["M9", 406.080, 278.200],
  ["M9", 406.080, 281.700],
  ["M9", 406.080, 285.200],
  ["M9", 398.880, 321.200],
  ["M9", 398.880, 324.700],
  ["M9", 398.880, 328.200],
  ["M9", 398.880, 331.700],
  ["M9", 398.880, 335.200],
  ["M9", 406.080, 321.200],
  ["M9", 406.080, 324.700],
  ["M9", 406.080, 328.200],
  ["M9", 406.080, 331.700],
  ["M9", 406.080, 335.200],
  ["M9", 449.280, 21.200],
  ["M9", 449.280, 24.700],
  ["M9", 449.280, 28.200],
  ["M9", 449.280, 31.700],
  ["M9", 449.280, 35.200],
  ["M9", 456.480, 21.200],
  ["M9", 456.480, 24.700],
  ["M9", 456.480, 28.200],
  ["M9", 456.480, 31.700],
  ["M9", 456.480, 35.200],
  ["M9", 449.280, 71.200],
  ["M9", 449.280, 74.700],
  ["M9", 449.280, 78.200],
  ["M9", 449.280, 81.700],
  ["M9", 449.280, 85.200],
  ["M9", 456.480, 71.200],
  ["M9", 456.480, 74.700],
  ["M9", 456.480, 78.200],
  ["M9", 456.480, 81.700],
  ["M9", 456.480, 85.200],
  ["M9", 449.280, 121.200],
  ["M9", 449.280, 124.700],
  ["M9", 449.280, 128.200],
  ["M9", 449.280, 131.700],
  ["M9", 449.280, 135.200],
  ["M9", 456.480, 121.200],
  ["M9", 456.480, 124.700],
  ["M9", 456.480, 128.200],
  ["M9", 456.480, 131.700],
  ["M9", 456.480, 135.200],
  ["M9", 449.280, 171.200],
  ["M9", 449.280, 174.700],
  ["M9", 449.280, 178.200],
  ["M9", 449.280, 181.700],
  ["M9", 449.280, 185.200],
  ["M9", 456.480, 171.200],
  ["M9", 456.480, 174.700],
  ["M9", 456.480, 178.200],
  ["M9", 456.480, 181.700],
  ["M9", 456.480, 185.200],
  ["M9", 449.280, 221.200],
  ["M9", 449.280, 224.700],
  ["M9", 449.280, 228.200],
  ["M9", 449.280, 231.700],
  ["M9", 449.280, 235.200],
  ["M9", 456.480, 221.200],
  ["M9", 456.480, 224.700],
  ["M9", 456.480, 228.200],
  ["M9", 456.480, 231.700],
  ["M9", 456.480, 235.200],
  ["M9", 449.280, 271.200],
  ["M9", 449.280, 274.700],
  ["M9", 449.280, 278.200],
  ["M9", 449.280, 281.700],
  ["M9", 449.280, 285.200],
  ["M9", 456.480, 271.200],
  ["M9", 456.480, 274.700],
  ["M9", 456.480, 278.200],
  ["M9", 456.480, 281.700],
  ["M9", 456.480, 285.200],
  ["M9", 449.280, 321.200],
  ["M9", 449.280, 324.700],
  ["M9", 449.280, 328.200],
  ["M9", 449.280, 331.700],
  ["M9", 449.280, 335.200],
  ["M9", 456.480, 321.200],
  ["M9", 456.480, 324.700],
  ["M9", 456.480, 328.200],
  ["M9", 456.480, 331.700],
  ["M9", 456.480, 335.200],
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
