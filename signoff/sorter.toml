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
# Bump sites on a 50 um grid from (25, 22.6) um, VDD and VSS alternating in a checkerboard. Each bump
# is a 16 um pad that feeds every M9 strap of its rail under it at three points. The two lines below
# are generated by scripts/bump_sources.py from the grid stage's DEF.
[power]
sources.VDD = [["M9", 31.780, 17.6], ["M9", 31.780, 22.6], ["M9", 31.780, 27.6], ["M9", 26.380, 17.6], ["M9", 26.380, 22.6], ["M9", 26.380, 27.6], ["M9", 20.980, 17.6], ["M9", 20.980, 22.6], ["M9", 20.980, 27.6], ["M9", 128.980, 17.6], ["M9", 128.980, 22.6], ["M9", 128.980, 27.6], ["M9", 123.580, 17.6], ["M9", 123.580, 22.6], ["M9", 123.580, 27.6], ["M9", 118.180, 17.6], ["M9", 118.180, 22.6], ["M9", 118.180, 27.6], ["M9", 231.580, 17.6], ["M9", 231.580, 22.6], ["M9", 231.580, 27.6], ["M9", 226.180, 17.6], ["M9", 226.180, 22.6], ["M9", 226.180, 27.6], ["M9", 220.780, 17.6], ["M9", 220.780, 22.6], ["M9", 220.780, 27.6], ["M9", 328.780, 17.6], ["M9", 328.780, 22.6], ["M9", 328.780, 27.6], ["M9", 323.380, 17.6], ["M9", 323.380, 22.6], ["M9", 323.380, 27.6], ["M9", 317.980, 17.6], ["M9", 317.980, 22.6], ["M9", 317.980, 27.6], ["M9", 431.380, 17.6], ["M9", 431.380, 22.6], ["M9", 431.380, 27.6], ["M9", 425.980, 17.6], ["M9", 425.980, 22.6], ["M9", 425.980, 27.6], ["M9", 420.580, 17.6], ["M9", 420.580, 22.6], ["M9", 420.580, 27.6], ["M9", 528.580, 17.6], ["M9", 528.580, 22.6], ["M9", 528.580, 27.6], ["M9", 523.180, 17.6], ["M9", 523.180, 22.6], ["M9", 523.180, 27.6], ["M9", 517.780, 17.6], ["M9", 517.780, 22.6], ["M9", 517.780, 27.6], ["M9", 80.380, 67.6], ["M9", 80.380, 72.6], ["M9", 80.380, 77.6], ["M9", 74.980, 67.6], ["M9", 74.980, 72.6], ["M9", 74.980, 77.6], ["M9", 69.580, 67.6], ["M9", 69.580, 72.6], ["M9", 69.580, 77.6], ["M9", 182.980, 67.6], ["M9", 182.980, 72.6], ["M9", 182.980, 77.6], ["M9", 177.580, 67.6], ["M9", 177.580, 72.6], ["M9", 177.580, 77.6], ["M9", 172.180, 67.6], ["M9", 172.180, 72.6], ["M9", 172.180, 77.6], ["M9", 280.180, 67.6], ["M9", 280.180, 72.6], ["M9", 280.180, 77.6], ["M9", 274.780, 67.6], ["M9", 274.780, 72.6], ["M9", 274.780, 77.6], ["M9", 269.380, 67.6], ["M9", 269.380, 72.6], ["M9", 269.380, 77.6], ["M9", 382.780, 67.6], ["M9", 382.780, 72.6], ["M9", 382.780, 77.6], ["M9", 377.380, 67.6], ["M9", 377.380, 72.6], ["M9", 377.380, 77.6], ["M9", 371.980, 67.6], ["M9", 371.980, 72.6], ["M9", 371.980, 77.6], ["M9", 479.980, 67.6], ["M9", 479.980, 72.6], ["M9", 479.980, 77.6], ["M9", 474.580, 67.6], ["M9", 474.580, 72.6], ["M9", 474.580, 77.6], ["M9", 469.180, 67.6], ["M9", 469.180, 72.6], ["M9", 469.180, 77.6], ["M9", 31.780, 117.6], ["M9", 31.780, 122.6], ["M9", 31.780, 127.6], ["M9", 26.380, 117.6], ["M9", 26.380, 122.6], ["M9", 26.380, 127.6], ["M9", 20.980, 117.6], ["M9", 20.980, 122.6], ["M9", 20.980, 127.6], ["M9", 128.980, 117.6], ["M9", 128.980, 122.6], ["M9", 128.980, 127.6], ["M9", 123.580, 117.6], ["M9", 123.580, 122.6], ["M9", 123.580, 127.6], ["M9", 118.180, 117.6], ["M9", 118.180, 122.6], ["M9", 118.180, 127.6], ["M9", 231.580, 117.6], ["M9", 231.580, 122.6], ["M9", 231.580, 127.6], ["M9", 226.180, 117.6], ["M9", 226.180, 122.6], ["M9", 226.180, 127.6], ["M9", 220.780, 117.6], ["M9", 220.780, 122.6], ["M9", 220.780, 127.6], ["M9", 328.780, 117.6], ["M9", 328.780, 122.6], ["M9", 328.780, 127.6], ["M9", 323.380, 117.6], ["M9", 323.380, 122.6], ["M9", 323.380, 127.6], ["M9", 317.980, 117.6], ["M9", 317.980, 122.6], ["M9", 317.980, 127.6], ["M9", 431.380, 117.6], ["M9", 431.380, 122.6], ["M9", 431.380, 127.6], ["M9", 425.980, 117.6], ["M9", 425.980, 122.6], ["M9", 425.980, 127.6], ["M9", 420.580, 117.6], ["M9", 420.580, 122.6], ["M9", 420.580, 127.6], ["M9", 528.580, 117.6], ["M9", 528.580, 122.6], ["M9", 528.580, 127.6], ["M9", 523.180, 117.6], ["M9", 523.180, 122.6], ["M9", 523.180, 127.6], ["M9", 517.780, 117.6], ["M9", 517.780, 122.6], ["M9", 517.780, 127.6], ["M9", 80.380, 167.6], ["M9", 80.380, 172.6], ["M9", 80.380, 177.6], ["M9", 74.980, 167.6], ["M9", 74.980, 172.6], ["M9", 74.980, 177.6], ["M9", 69.580, 167.6], ["M9", 69.580, 172.6], ["M9", 69.580, 177.6], ["M9", 182.980, 167.6], ["M9", 182.980, 172.6], ["M9", 182.980, 177.6], ["M9", 177.580, 167.6], ["M9", 177.580, 172.6], ["M9", 177.580, 177.6], ["M9", 172.180, 167.6], ["M9", 172.180, 172.6], ["M9", 172.180, 177.6], ["M9", 280.180, 167.6], ["M9", 280.180, 172.6], ["M9", 280.180, 177.6], ["M9", 274.780, 167.6], ["M9", 274.780, 172.6], ["M9", 274.780, 177.6], ["M9", 269.380, 167.6], ["M9", 269.380, 172.6], ["M9", 269.380, 177.6], ["M9", 382.780, 167.6], ["M9", 382.780, 172.6], ["M9", 382.780, 177.6], ["M9", 377.380, 167.6], ["M9", 377.380, 172.6], ["M9", 377.380, 177.6], ["M9", 371.980, 167.6], ["M9", 371.980, 172.6], ["M9", 371.980, 177.6], ["M9", 479.980, 167.6], ["M9", 479.980, 172.6], ["M9", 479.980, 177.6], ["M9", 474.580, 167.6], ["M9", 474.580, 172.6], ["M9", 474.580, 177.6], ["M9", 469.180, 167.6], ["M9", 469.180, 172.6], ["M9", 469.180, 177.6], ["M9", 31.780, 217.6], ["M9", 31.780, 222.6], ["M9", 31.780, 227.6], ["M9", 26.380, 217.6], ["M9", 26.380, 222.6], ["M9", 26.380, 227.6], ["M9", 20.980, 217.6], ["M9", 20.980, 222.6], ["M9", 20.980, 227.6], ["M9", 128.980, 217.6], ["M9", 128.980, 222.6], ["M9", 128.980, 227.6], ["M9", 123.580, 217.6], ["M9", 123.580, 222.6], ["M9", 123.580, 227.6], ["M9", 118.180, 217.6], ["M9", 118.180, 222.6], ["M9", 118.180, 227.6], ["M9", 231.580, 217.6], ["M9", 231.580, 222.6], ["M9", 231.580, 227.6], ["M9", 226.180, 217.6], ["M9", 226.180, 222.6], ["M9", 226.180, 227.6], ["M9", 220.780, 217.6], ["M9", 220.780, 222.6], ["M9", 220.780, 227.6], ["M9", 328.780, 217.6], ["M9", 328.780, 222.6], ["M9", 328.780, 227.6], ["M9", 323.380, 217.6], ["M9", 323.380, 222.6], ["M9", 323.380, 227.6], ["M9", 317.980, 217.6], ["M9", 317.980, 222.6], ["M9", 317.980, 227.6], ["M9", 431.380, 217.6], ["M9", 431.380, 222.6], ["M9", 431.380, 227.6], ["M9", 425.980, 217.6], ["M9", 425.980, 222.6], ["M9", 425.980, 227.6], ["M9", 420.580, 217.6], ["M9", 420.580, 222.6], ["M9", 420.580, 227.6], ["M9", 528.580, 217.6], ["M9", 528.580, 222.6], ["M9", 528.580, 227.6], ["M9", 523.180, 217.6], ["M9", 523.180, 222.6], ["M9", 523.180, 227.6], ["M9", 517.780, 217.6], ["M9", 517.780, 222.6], ["M9", 517.780, 227.6]]
sources.VSS = [["M9", 77.680, 17.6], ["M9", 77.680, 22.6], ["M9", 77.680, 27.6], ["M9", 72.280, 17.6], ["M9", 72.280, 22.6], ["M9", 72.280, 27.6], ["M9", 180.280, 17.6], ["M9", 180.280, 22.6], ["M9", 180.280, 27.6], ["M9", 174.880, 17.6], ["M9", 174.880, 22.6], ["M9", 174.880, 27.6], ["M9", 169.480, 17.6], ["M9", 169.480, 22.6], ["M9", 169.480, 27.6], ["M9", 282.880, 17.6], ["M9", 282.880, 22.6], ["M9", 282.880, 27.6], ["M9", 277.480, 17.6], ["M9", 277.480, 22.6], ["M9", 277.480, 27.6], ["M9", 272.080, 17.6], ["M9", 272.080, 22.6], ["M9", 272.080, 27.6], ["M9", 380.080, 17.6], ["M9", 380.080, 22.6], ["M9", 380.080, 27.6], ["M9", 374.680, 17.6], ["M9", 374.680, 22.6], ["M9", 374.680, 27.6], ["M9", 369.280, 17.6], ["M9", 369.280, 22.6], ["M9", 369.280, 27.6], ["M9", 482.680, 17.6], ["M9", 482.680, 22.6], ["M9", 482.680, 27.6], ["M9", 477.280, 17.6], ["M9", 477.280, 22.6], ["M9", 477.280, 27.6], ["M9", 471.880, 17.6], ["M9", 471.880, 22.6], ["M9", 471.880, 27.6], ["M9", 29.080, 67.6], ["M9", 29.080, 72.6], ["M9", 29.080, 77.6], ["M9", 23.680, 67.6], ["M9", 23.680, 72.6], ["M9", 23.680, 77.6], ["M9", 18.280, 67.6], ["M9", 18.280, 72.6], ["M9", 18.280, 77.6], ["M9", 131.680, 67.6], ["M9", 131.680, 72.6], ["M9", 131.680, 77.6], ["M9", 126.280, 67.6], ["M9", 126.280, 72.6], ["M9", 126.280, 77.6], ["M9", 120.880, 67.6], ["M9", 120.880, 72.6], ["M9", 120.880, 77.6], ["M9", 228.880, 67.6], ["M9", 228.880, 72.6], ["M9", 228.880, 77.6], ["M9", 223.480, 67.6], ["M9", 223.480, 72.6], ["M9", 223.480, 77.6], ["M9", 218.080, 67.6], ["M9", 218.080, 72.6], ["M9", 218.080, 77.6], ["M9", 331.480, 67.6], ["M9", 331.480, 72.6], ["M9", 331.480, 77.6], ["M9", 326.080, 67.6], ["M9", 326.080, 72.6], ["M9", 326.080, 77.6], ["M9", 320.680, 67.6], ["M9", 320.680, 72.6], ["M9", 320.680, 77.6], ["M9", 428.680, 67.6], ["M9", 428.680, 72.6], ["M9", 428.680, 77.6], ["M9", 423.280, 67.6], ["M9", 423.280, 72.6], ["M9", 423.280, 77.6], ["M9", 417.880, 67.6], ["M9", 417.880, 72.6], ["M9", 417.880, 77.6], ["M9", 531.280, 67.6], ["M9", 531.280, 72.6], ["M9", 531.280, 77.6], ["M9", 525.880, 67.6], ["M9", 525.880, 72.6], ["M9", 525.880, 77.6], ["M9", 520.480, 67.6], ["M9", 520.480, 72.6], ["M9", 520.480, 77.6], ["M9", 77.680, 117.6], ["M9", 77.680, 122.6], ["M9", 77.680, 127.6], ["M9", 72.280, 117.6], ["M9", 72.280, 122.6], ["M9", 72.280, 127.6], ["M9", 180.280, 117.6], ["M9", 180.280, 122.6], ["M9", 180.280, 127.6], ["M9", 174.880, 117.6], ["M9", 174.880, 122.6], ["M9", 174.880, 127.6], ["M9", 169.480, 117.6], ["M9", 169.480, 122.6], ["M9", 169.480, 127.6], ["M9", 282.880, 117.6], ["M9", 282.880, 122.6], ["M9", 282.880, 127.6], ["M9", 277.480, 117.6], ["M9", 277.480, 122.6], ["M9", 277.480, 127.6], ["M9", 272.080, 117.6], ["M9", 272.080, 122.6], ["M9", 272.080, 127.6], ["M9", 380.080, 117.6], ["M9", 380.080, 122.6], ["M9", 380.080, 127.6], ["M9", 374.680, 117.6], ["M9", 374.680, 122.6], ["M9", 374.680, 127.6], ["M9", 369.280, 117.6], ["M9", 369.280, 122.6], ["M9", 369.280, 127.6], ["M9", 482.680, 117.6], ["M9", 482.680, 122.6], ["M9", 482.680, 127.6], ["M9", 477.280, 117.6], ["M9", 477.280, 122.6], ["M9", 477.280, 127.6], ["M9", 471.880, 117.6], ["M9", 471.880, 122.6], ["M9", 471.880, 127.6], ["M9", 29.080, 167.6], ["M9", 29.080, 172.6], ["M9", 29.080, 177.6], ["M9", 23.680, 167.6], ["M9", 23.680, 172.6], ["M9", 23.680, 177.6], ["M9", 18.280, 167.6], ["M9", 18.280, 172.6], ["M9", 18.280, 177.6], ["M9", 131.680, 167.6], ["M9", 131.680, 172.6], ["M9", 131.680, 177.6], ["M9", 126.280, 167.6], ["M9", 126.280, 172.6], ["M9", 126.280, 177.6], ["M9", 120.880, 167.6], ["M9", 120.880, 172.6], ["M9", 120.880, 177.6], ["M9", 228.880, 167.6], ["M9", 228.880, 172.6], ["M9", 228.880, 177.6], ["M9", 223.480, 167.6], ["M9", 223.480, 172.6], ["M9", 223.480, 177.6], ["M9", 218.080, 167.6], ["M9", 218.080, 172.6], ["M9", 218.080, 177.6], ["M9", 331.480, 167.6], ["M9", 331.480, 172.6], ["M9", 331.480, 177.6], ["M9", 326.080, 167.6], ["M9", 326.080, 172.6], ["M9", 326.080, 177.6], ["M9", 320.680, 167.6], ["M9", 320.680, 172.6], ["M9", 320.680, 177.6], ["M9", 428.680, 167.6], ["M9", 428.680, 172.6], ["M9", 428.680, 177.6], ["M9", 423.280, 167.6], ["M9", 423.280, 172.6], ["M9", 423.280, 177.6], ["M9", 417.880, 167.6], ["M9", 417.880, 172.6], ["M9", 417.880, 177.6], ["M9", 531.280, 167.6], ["M9", 531.280, 172.6], ["M9", 531.280, 177.6], ["M9", 525.880, 167.6], ["M9", 525.880, 172.6], ["M9", 525.880, 177.6], ["M9", 520.480, 167.6], ["M9", 520.480, 172.6], ["M9", 520.480, 177.6], ["M9", 77.680, 217.6], ["M9", 77.680, 222.6], ["M9", 77.680, 227.6], ["M9", 72.280, 217.6], ["M9", 72.280, 222.6], ["M9", 72.280, 227.6], ["M9", 180.280, 217.6], ["M9", 180.280, 222.6], ["M9", 180.280, 227.6], ["M9", 174.880, 217.6], ["M9", 174.880, 222.6], ["M9", 174.880, 227.6], ["M9", 169.480, 217.6], ["M9", 169.480, 222.6], ["M9", 169.480, 227.6], ["M9", 282.880, 217.6], ["M9", 282.880, 222.6], ["M9", 282.880, 227.6], ["M9", 277.480, 217.6], ["M9", 277.480, 222.6], ["M9", 277.480, 227.6], ["M9", 272.080, 217.6], ["M9", 272.080, 222.6], ["M9", 272.080, 227.6], ["M9", 380.080, 217.6], ["M9", 380.080, 222.6], ["M9", 380.080, 227.6], ["M9", 374.680, 217.6], ["M9", 374.680, 222.6], ["M9", 374.680, 227.6], ["M9", 369.280, 217.6], ["M9", 369.280, 222.6], ["M9", 369.280, 227.6], ["M9", 482.680, 217.6], ["M9", 482.680, 222.6], ["M9", 482.680, 227.6], ["M9", 477.280, 217.6], ["M9", 477.280, 222.6], ["M9", 477.280, 227.6], ["M9", 471.880, 217.6], ["M9", 471.880, 222.6], ["M9", 471.880, 227.6]]
