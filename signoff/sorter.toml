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
from = ["u_ring.request_address", "u_ring.request_write"]
reason = "held from the request until the acknowledge, and taken only after the synchronized handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.response_data"]
reason = "loaded at the edge that raises the acknowledge and held until the request falls, across a core reset too, since after a core reset the bridge takes no request until it has seen the request low; taken only at the synchronized acknowledge"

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
sources.VDD = [["M9", 29.080, 17.6], ["M9", 29.080, 22.6], ["M9", 29.080, 27.6], ["M9", 23.080, 17.6], ["M9", 23.080, 22.6], ["M9", 23.080, 27.6], ["M9", 17.080, 17.6], ["M9", 17.080, 22.6], ["M9", 17.080, 27.6], ["M9", 131.080, 17.6], ["M9", 131.080, 22.6], ["M9", 131.080, 27.6], ["M9", 125.080, 17.6], ["M9", 125.080, 22.6], ["M9", 125.080, 27.6], ["M9", 119.080, 17.6], ["M9", 119.080, 22.6], ["M9", 119.080, 27.6], ["M9", 227.080, 17.6], ["M9", 227.080, 22.6], ["M9", 227.080, 27.6], ["M9", 221.080, 17.6], ["M9", 221.080, 22.6], ["M9", 221.080, 27.6], ["M9", 329.080, 17.6], ["M9", 329.080, 22.6], ["M9", 329.080, 27.6], ["M9", 323.080, 17.6], ["M9", 323.080, 22.6], ["M9", 323.080, 27.6], ["M9", 317.080, 17.6], ["M9", 317.080, 22.6], ["M9", 317.080, 27.6], ["M9", 431.080, 17.6], ["M9", 431.080, 22.6], ["M9", 431.080, 27.6], ["M9", 425.080, 17.6], ["M9", 425.080, 22.6], ["M9", 425.080, 27.6], ["M9", 419.080, 17.6], ["M9", 419.080, 22.6], ["M9", 419.080, 27.6], ["M9", 527.080, 17.6], ["M9", 527.080, 22.6], ["M9", 527.080, 27.6], ["M9", 521.080, 17.6], ["M9", 521.080, 22.6], ["M9", 521.080, 27.6], ["M9", 77.080, 67.6], ["M9", 77.080, 72.6], ["M9", 77.080, 77.6], ["M9", 71.080, 67.6], ["M9", 71.080, 72.6], ["M9", 71.080, 77.6], ["M9", 179.080, 67.6], ["M9", 179.080, 72.6], ["M9", 179.080, 77.6], ["M9", 173.080, 67.6], ["M9", 173.080, 72.6], ["M9", 173.080, 77.6], ["M9", 167.080, 67.6], ["M9", 167.080, 72.6], ["M9", 167.080, 77.6], ["M9", 281.080, 67.6], ["M9", 281.080, 72.6], ["M9", 281.080, 77.6], ["M9", 275.080, 67.6], ["M9", 275.080, 72.6], ["M9", 275.080, 77.6], ["M9", 269.080, 67.6], ["M9", 269.080, 72.6], ["M9", 269.080, 77.6], ["M9", 377.080, 67.6], ["M9", 377.080, 72.6], ["M9", 377.080, 77.6], ["M9", 371.080, 67.6], ["M9", 371.080, 72.6], ["M9", 371.080, 77.6], ["M9", 479.080, 67.6], ["M9", 479.080, 72.6], ["M9", 479.080, 77.6], ["M9", 473.080, 67.6], ["M9", 473.080, 72.6], ["M9", 473.080, 77.6], ["M9", 467.080, 67.6], ["M9", 467.080, 72.6], ["M9", 467.080, 77.6], ["M9", 29.080, 117.6], ["M9", 29.080, 122.6], ["M9", 29.080, 127.6], ["M9", 23.080, 117.6], ["M9", 23.080, 122.6], ["M9", 23.080, 127.6], ["M9", 17.080, 117.6], ["M9", 17.080, 122.6], ["M9", 17.080, 127.6], ["M9", 131.080, 117.6], ["M9", 131.080, 122.6], ["M9", 131.080, 127.6], ["M9", 125.080, 117.6], ["M9", 125.080, 122.6], ["M9", 125.080, 127.6], ["M9", 119.080, 117.6], ["M9", 119.080, 122.6], ["M9", 119.080, 127.6], ["M9", 227.080, 117.6], ["M9", 227.080, 122.6], ["M9", 227.080, 127.6], ["M9", 221.080, 117.6], ["M9", 221.080, 122.6], ["M9", 221.080, 127.6], ["M9", 329.080, 117.6], ["M9", 329.080, 122.6], ["M9", 329.080, 127.6], ["M9", 323.080, 117.6], ["M9", 323.080, 122.6], ["M9", 323.080, 127.6], ["M9", 317.080, 117.6], ["M9", 317.080, 122.6], ["M9", 317.080, 127.6], ["M9", 431.080, 117.6], ["M9", 431.080, 122.6], ["M9", 431.080, 127.6], ["M9", 425.080, 117.6], ["M9", 425.080, 122.6], ["M9", 425.080, 127.6], ["M9", 419.080, 117.6], ["M9", 419.080, 122.6], ["M9", 419.080, 127.6], ["M9", 527.080, 117.6], ["M9", 527.080, 122.6], ["M9", 527.080, 127.6], ["M9", 521.080, 117.6], ["M9", 521.080, 122.6], ["M9", 521.080, 127.6], ["M9", 77.080, 167.6], ["M9", 77.080, 172.6], ["M9", 77.080, 177.6], ["M9", 71.080, 167.6], ["M9", 71.080, 172.6], ["M9", 71.080, 177.6], ["M9", 179.080, 167.6], ["M9", 179.080, 172.6], ["M9", 179.080, 177.6], ["M9", 173.080, 167.6], ["M9", 173.080, 172.6], ["M9", 173.080, 177.6], ["M9", 167.080, 167.6], ["M9", 167.080, 172.6], ["M9", 167.080, 177.6], ["M9", 281.080, 167.6], ["M9", 281.080, 172.6], ["M9", 281.080, 177.6], ["M9", 275.080, 167.6], ["M9", 275.080, 172.6], ["M9", 275.080, 177.6], ["M9", 269.080, 167.6], ["M9", 269.080, 172.6], ["M9", 269.080, 177.6], ["M9", 377.080, 167.6], ["M9", 377.080, 172.6], ["M9", 377.080, 177.6], ["M9", 371.080, 167.6], ["M9", 371.080, 172.6], ["M9", 371.080, 177.6], ["M9", 479.080, 167.6], ["M9", 479.080, 172.6], ["M9", 479.080, 177.6], ["M9", 473.080, 167.6], ["M9", 473.080, 172.6], ["M9", 473.080, 177.6], ["M9", 467.080, 167.6], ["M9", 467.080, 172.6], ["M9", 467.080, 177.6], ["M9", 29.080, 217.6], ["M9", 29.080, 222.6], ["M9", 29.080, 227.6], ["M9", 23.080, 217.6], ["M9", 23.080, 222.6], ["M9", 23.080, 227.6], ["M9", 17.080, 217.6], ["M9", 17.080, 222.6], ["M9", 17.080, 227.6], ["M9", 131.080, 217.6], ["M9", 131.080, 222.6], ["M9", 131.080, 227.6], ["M9", 125.080, 217.6], ["M9", 125.080, 222.6], ["M9", 125.080, 227.6], ["M9", 119.080, 217.6], ["M9", 119.080, 222.6], ["M9", 119.080, 227.6], ["M9", 227.080, 217.6], ["M9", 227.080, 222.6], ["M9", 227.080, 227.6], ["M9", 221.080, 217.6], ["M9", 221.080, 222.6], ["M9", 221.080, 227.6], ["M9", 329.080, 217.6], ["M9", 329.080, 222.6], ["M9", 329.080, 227.6], ["M9", 323.080, 217.6], ["M9", 323.080, 222.6], ["M9", 323.080, 227.6], ["M9", 317.080, 217.6], ["M9", 317.080, 222.6], ["M9", 317.080, 227.6], ["M9", 431.080, 217.6], ["M9", 431.080, 222.6], ["M9", 431.080, 227.6], ["M9", 425.080, 217.6], ["M9", 425.080, 222.6], ["M9", 425.080, 227.6], ["M9", 419.080, 217.6], ["M9", 419.080, 222.6], ["M9", 419.080, 227.6], ["M9", 527.080, 217.6], ["M9", 527.080, 222.6], ["M9", 527.080, 227.6], ["M9", 521.080, 217.6], ["M9", 521.080, 222.6], ["M9", 521.080, 227.6]]
sources.VSS = [["M9", 80.080, 17.6], ["M9", 80.080, 22.6], ["M9", 80.080, 27.6], ["M9", 74.080, 17.6], ["M9", 74.080, 22.6], ["M9", 74.080, 27.6], ["M9", 68.080, 17.6], ["M9", 68.080, 22.6], ["M9", 68.080, 27.6], ["M9", 182.080, 17.6], ["M9", 182.080, 22.6], ["M9", 182.080, 27.6], ["M9", 176.080, 17.6], ["M9", 176.080, 22.6], ["M9", 176.080, 27.6], ["M9", 170.080, 17.6], ["M9", 170.080, 22.6], ["M9", 170.080, 27.6], ["M9", 278.080, 17.6], ["M9", 278.080, 22.6], ["M9", 278.080, 27.6], ["M9", 272.080, 17.6], ["M9", 272.080, 22.6], ["M9", 272.080, 27.6], ["M9", 380.080, 17.6], ["M9", 380.080, 22.6], ["M9", 380.080, 27.6], ["M9", 374.080, 17.6], ["M9", 374.080, 22.6], ["M9", 374.080, 27.6], ["M9", 368.080, 17.6], ["M9", 368.080, 22.6], ["M9", 368.080, 27.6], ["M9", 482.080, 17.6], ["M9", 482.080, 22.6], ["M9", 482.080, 27.6], ["M9", 476.080, 17.6], ["M9", 476.080, 22.6], ["M9", 476.080, 27.6], ["M9", 470.080, 17.6], ["M9", 470.080, 22.6], ["M9", 470.080, 27.6], ["M9", 32.080, 67.6], ["M9", 32.080, 72.6], ["M9", 32.080, 77.6], ["M9", 26.080, 67.6], ["M9", 26.080, 72.6], ["M9", 26.080, 77.6], ["M9", 20.080, 67.6], ["M9", 20.080, 72.6], ["M9", 20.080, 77.6], ["M9", 128.080, 67.6], ["M9", 128.080, 72.6], ["M9", 128.080, 77.6], ["M9", 122.080, 67.6], ["M9", 122.080, 72.6], ["M9", 122.080, 77.6], ["M9", 230.080, 67.6], ["M9", 230.080, 72.6], ["M9", 230.080, 77.6], ["M9", 224.080, 67.6], ["M9", 224.080, 72.6], ["M9", 224.080, 77.6], ["M9", 218.080, 67.6], ["M9", 218.080, 72.6], ["M9", 218.080, 77.6], ["M9", 332.080, 67.6], ["M9", 332.080, 72.6], ["M9", 332.080, 77.6], ["M9", 326.080, 67.6], ["M9", 326.080, 72.6], ["M9", 326.080, 77.6], ["M9", 320.080, 67.6], ["M9", 320.080, 72.6], ["M9", 320.080, 77.6], ["M9", 428.080, 67.6], ["M9", 428.080, 72.6], ["M9", 428.080, 77.6], ["M9", 422.080, 67.6], ["M9", 422.080, 72.6], ["M9", 422.080, 77.6], ["M9", 530.080, 67.6], ["M9", 530.080, 72.6], ["M9", 530.080, 77.6], ["M9", 524.080, 67.6], ["M9", 524.080, 72.6], ["M9", 524.080, 77.6], ["M9", 518.080, 67.6], ["M9", 518.080, 72.6], ["M9", 518.080, 77.6], ["M9", 80.080, 117.6], ["M9", 80.080, 122.6], ["M9", 80.080, 127.6], ["M9", 74.080, 117.6], ["M9", 74.080, 122.6], ["M9", 74.080, 127.6], ["M9", 68.080, 117.6], ["M9", 68.080, 122.6], ["M9", 68.080, 127.6], ["M9", 182.080, 117.6], ["M9", 182.080, 122.6], ["M9", 182.080, 127.6], ["M9", 176.080, 117.6], ["M9", 176.080, 122.6], ["M9", 176.080, 127.6], ["M9", 170.080, 117.6], ["M9", 170.080, 122.6], ["M9", 170.080, 127.6], ["M9", 278.080, 117.6], ["M9", 278.080, 122.6], ["M9", 278.080, 127.6], ["M9", 272.080, 117.6], ["M9", 272.080, 122.6], ["M9", 272.080, 127.6], ["M9", 380.080, 117.6], ["M9", 380.080, 122.6], ["M9", 380.080, 127.6], ["M9", 374.080, 117.6], ["M9", 374.080, 122.6], ["M9", 374.080, 127.6], ["M9", 368.080, 117.6], ["M9", 368.080, 122.6], ["M9", 368.080, 127.6], ["M9", 482.080, 117.6], ["M9", 482.080, 122.6], ["M9", 482.080, 127.6], ["M9", 476.080, 117.6], ["M9", 476.080, 122.6], ["M9", 476.080, 127.6], ["M9", 470.080, 117.6], ["M9", 470.080, 122.6], ["M9", 470.080, 127.6], ["M9", 32.080, 167.6], ["M9", 32.080, 172.6], ["M9", 32.080, 177.6], ["M9", 26.080, 167.6], ["M9", 26.080, 172.6], ["M9", 26.080, 177.6], ["M9", 20.080, 167.6], ["M9", 20.080, 172.6], ["M9", 20.080, 177.6], ["M9", 128.080, 167.6], ["M9", 128.080, 172.6], ["M9", 128.080, 177.6], ["M9", 122.080, 167.6], ["M9", 122.080, 172.6], ["M9", 122.080, 177.6], ["M9", 230.080, 167.6], ["M9", 230.080, 172.6], ["M9", 230.080, 177.6], ["M9", 224.080, 167.6], ["M9", 224.080, 172.6], ["M9", 224.080, 177.6], ["M9", 218.080, 167.6], ["M9", 218.080, 172.6], ["M9", 218.080, 177.6], ["M9", 332.080, 167.6], ["M9", 332.080, 172.6], ["M9", 332.080, 177.6], ["M9", 326.080, 167.6], ["M9", 326.080, 172.6], ["M9", 326.080, 177.6], ["M9", 320.080, 167.6], ["M9", 320.080, 172.6], ["M9", 320.080, 177.6], ["M9", 428.080, 167.6], ["M9", 428.080, 172.6], ["M9", 428.080, 177.6], ["M9", 422.080, 167.6], ["M9", 422.080, 172.6], ["M9", 422.080, 177.6], ["M9", 530.080, 167.6], ["M9", 530.080, 172.6], ["M9", 530.080, 177.6], ["M9", 524.080, 167.6], ["M9", 524.080, 172.6], ["M9", 524.080, 177.6], ["M9", 518.080, 167.6], ["M9", 518.080, 172.6], ["M9", 518.080, 177.6], ["M9", 80.080, 217.6], ["M9", 80.080, 222.6], ["M9", 80.080, 227.6], ["M9", 74.080, 217.6], ["M9", 74.080, 222.6], ["M9", 74.080, 227.6], ["M9", 68.080, 217.6], ["M9", 68.080, 222.6], ["M9", 68.080, 227.6], ["M9", 182.080, 217.6], ["M9", 182.080, 222.6], ["M9", 182.080, 227.6], ["M9", 176.080, 217.6], ["M9", 176.080, 222.6], ["M9", 176.080, 227.6], ["M9", 170.080, 217.6], ["M9", 170.080, 222.6], ["M9", 170.080, 227.6], ["M9", 278.080, 217.6], ["M9", 278.080, 222.6], ["M9", 278.080, 227.6], ["M9", 272.080, 217.6], ["M9", 272.080, 222.6], ["M9", 272.080, 227.6], ["M9", 380.080, 217.6], ["M9", 380.080, 222.6], ["M9", 380.080, 227.6], ["M9", 374.080, 217.6], ["M9", 374.080, 222.6], ["M9", 374.080, 227.6], ["M9", 368.080, 217.6], ["M9", 368.080, 222.6], ["M9", 368.080, 227.6], ["M9", 482.080, 217.6], ["M9", 482.080, 222.6], ["M9", 482.080, 227.6], ["M9", 476.080, 217.6], ["M9", 476.080, 222.6], ["M9", 476.080, 227.6], ["M9", 470.080, 217.6], ["M9", 470.080, 222.6], ["M9", 470.080, 227.6]]
