include = "signoff/sorter.limits.toml"
design = "designs/sorter.json"

[vars]
engine_report = "build/signoff/engine/report.json"

[files]
synth = "build/sorter/synth.v"
def = "build/sorter/6_final.def"
gds = "build/sorter/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorter.sdc"]

# HARDENED ENGINE
# Views of the routed engine, each Liberty corner written in a session of its own.
[[macro]]
name = "engine"
lef = "build/engine/abstract/engine.lef"
gds = "build/engine/6_final.gds"
report = "$engine_report"
lib = { slow = "build/engine/abstract/engine_slow.lib", typical = "build/engine/abstract/engine_typical.lib", fast = "build/engine/abstract/engine_fast.lib" }

# MEMORIES INSIDE THE ENGINE
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, chains and their gates at the ports are added by the layout flow"

# RESERVED BITS
# The lane words are 64 bits wide and the specification uses bits 30:0; the rest are reserved.
[[allow]]
what = "constant_output"
names = ["up0_data[31]", "up0_data[32]", "up0_data[33]", "up0_data[34]", "up0_data[35]", "up0_data[36]", "up0_data[37]", "up0_data[38]", "up0_data[39]", "up0_data[40]", "up0_data[41]", "up0_data[42]", "up0_data[43]", "up0_data[44]", "up0_data[45]", "up0_data[46]", "up0_data[47]", "up0_data[48]", "up0_data[49]", "up0_data[50]", "up0_data[51]", "up0_data[52]", "up0_data[53]", "up0_data[54]", "up0_data[55]", "up0_data[56]", "up0_data[57]", "up0_data[58]", "up0_data[59]", "up0_data[60]", "up0_data[61]", "up0_data[62]", "up0_data[63]",
  "up1_data[31]", "up1_data[32]", "up1_data[33]", "up1_data[34]", "up1_data[35]", "up1_data[36]", "up1_data[37]", "up1_data[38]", "up1_data[39]", "up1_data[40]", "up1_data[41]", "up1_data[42]", "up1_data[43]", "up1_data[44]", "up1_data[45]", "up1_data[46]", "up1_data[47]", "up1_data[48]", "up1_data[49]", "up1_data[50]", "up1_data[51]", "up1_data[52]", "up1_data[53]", "up1_data[54]", "up1_data[55]", "up1_data[56]", "up1_data[57]", "up1_data[58]", "up1_data[59]", "up1_data[60]", "up1_data[61]", "up1_data[62]", "up1_data[63]"]
reason = "reserved bits 63:31 of the update words, which the interface defines as zero"

[[allow]]
what = "unread_input"
names = ["ev0_data[31]", "ev0_data[32]", "ev0_data[33]", "ev0_data[34]", "ev0_data[35]", "ev0_data[36]", "ev0_data[37]", "ev0_data[38]", "ev0_data[39]", "ev0_data[40]", "ev0_data[41]", "ev0_data[42]", "ev0_data[43]", "ev0_data[44]", "ev0_data[45]", "ev0_data[46]", "ev0_data[47]", "ev0_data[48]", "ev0_data[49]", "ev0_data[50]", "ev0_data[51]", "ev0_data[52]", "ev0_data[53]", "ev0_data[54]", "ev0_data[55]", "ev0_data[56]", "ev0_data[57]", "ev0_data[58]", "ev0_data[59]", "ev0_data[60]", "ev0_data[61]", "ev0_data[62]", "ev0_data[63]",
  "ev1_data[31]", "ev1_data[32]", "ev1_data[33]", "ev1_data[34]", "ev1_data[35]", "ev1_data[36]", "ev1_data[37]", "ev1_data[38]", "ev1_data[39]", "ev1_data[40]", "ev1_data[41]", "ev1_data[42]", "ev1_data[43]", "ev1_data[44]", "ev1_data[45]", "ev1_data[46]", "ev1_data[47]", "ev1_data[48]", "ev1_data[49]", "ev1_data[50]", "ev1_data[51]", "ev1_data[52]", "ev1_data[53]", "ev1_data[54]", "ev1_data[55]", "ev1_data[56]", "ev1_data[57]", "ev1_data[58]", "ev1_data[59]", "ev1_data[60]", "ev1_data[61]", "ev1_data[62]", "ev1_data[63]"]
reason = "reserved bits 63:31 of the event words, which the interface defines as ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_column[0].u_spine.west_init_done", "u_ring.request", "u_ring.u_bridge.acknowledge"]
reason = "the engines' joint init_done, the ring request and its acknowledge pass two-flop synchronizers of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address", "u_ring.request_write", "u_ring.u_bridge.response_data"]
reason = "held from the request until the acknowledge, and taken only after the synchronized handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_stages", "u_east_reset.release_stages", "u_west_reset.release_stages"]
reason = "the core reset is asserted asynchronously and released through a synchronizer for each group of the top's registers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_stages"]
reason = "the ring reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_engine*.rst_n", "u_engine*.ring_rst_n"]
reason = "each engine takes both raw resets into synchronizers of its own, which the engine's own run checks"

# POWER
# Bump sites on a 50 um grid from (25, 22.6) um, VDD and VSS alternating in a checkerboard, so each
# rail's bumps stand 100 um apart along a row and 70.7 um apart diagonally. Each site feeds the centre
# of the nearest M9 strap of its rail (21.6 um pitch, VSS centred at 5.08 um and VDD at 8.28 um).
[power]
sources.VDD = [["M9", 29.88, 22.6], ["M9", 116.28, 22.6], ["M9", 224.28, 22.6], ["M9", 332.28, 22.6], ["M9", 418.68, 22.6], ["M9", 526.68, 22.6], ["M9", 73.08, 72.6], ["M9", 181.08, 72.6], ["M9", 267.48, 72.6], ["M9", 375.48, 72.6], ["M9", 483.48, 72.6], ["M9", 29.88, 122.6], ["M9", 116.28, 122.6], ["M9", 224.28, 122.6], ["M9", 332.28, 122.6], ["M9", 418.68, 122.6], ["M9", 526.68, 122.6], ["M9", 73.08, 172.6], ["M9", 181.08, 172.6], ["M9", 267.48, 172.6], ["M9", 375.48, 172.6], ["M9", 483.48, 172.6], ["M9", 29.88, 222.6], ["M9", 116.28, 222.6], ["M9", 224.28, 222.6], ["M9", 332.28, 222.6], ["M9", 418.68, 222.6], ["M9", 526.68, 222.6]]
sources.VSS = [["M9", 69.88, 22.6], ["M9", 177.88, 22.6], ["M9", 264.28, 22.6], ["M9", 372.28, 22.6], ["M9", 480.28, 22.6], ["M9", 26.68, 72.6], ["M9", 134.68, 72.6], ["M9", 221.08, 72.6], ["M9", 329.08, 72.6], ["M9", 415.48, 72.6], ["M9", 523.48, 72.6], ["M9", 69.88, 122.6], ["M9", 177.88, 122.6], ["M9", 264.28, 122.6], ["M9", 372.28, 122.6], ["M9", 480.28, 122.6], ["M9", 26.68, 172.6], ["M9", 134.68, 172.6], ["M9", 221.08, 172.6], ["M9", 329.08, 172.6], ["M9", 415.48, 172.6], ["M9", 523.48, 172.6], ["M9", 69.88, 222.6], ["M9", 177.88, 222.6], ["M9", 264.28, 222.6], ["M9", 372.28, 222.6], ["M9", 480.28, 222.6]]
