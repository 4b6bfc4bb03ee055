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

# POWER
# Bump sites on a 50 um grid from (25, 22.6) um, VDD and VSS alternating in a checkerboard, so each
# rail's bumps stand 100 um apart along a row and 70.7 um apart diagonally. Each site feeds the centre
# of the nearest M9 strap of its rail (21.6 um pitch, VSS centred at 5.08 um and VDD at 8.28 um).
[power]
sources.VDD = [["M9", 29.88, 22.6], ["M9", 116.28, 22.6], ["M9", 224.28, 22.6], ["M9", 332.28, 22.6], ["M9", 418.68, 22.6], ["M9", 526.68, 22.6], ["M9", 73.08, 72.6], ["M9", 181.08, 72.6], ["M9", 267.48, 72.6], ["M9", 375.48, 72.6], ["M9", 483.48, 72.6], ["M9", 29.88, 122.6], ["M9", 116.28, 122.6], ["M9", 224.28, 122.6], ["M9", 332.28, 122.6], ["M9", 418.68, 122.6], ["M9", 526.68, 122.6], ["M9", 73.08, 172.6], ["M9", 181.08, 172.6], ["M9", 267.48, 172.6], ["M9", 375.48, 172.6], ["M9", 483.48, 172.6], ["M9", 29.88, 222.6], ["M9", 116.28, 222.6], ["M9", 224.28, 222.6], ["M9", 332.28, 222.6], ["M9", 418.68, 222.6], ["M9", 526.68, 222.6]]
sources.VSS = [["M9", 69.88, 22.6], ["M9", 177.88, 22.6], ["M9", 264.28, 22.6], ["M9", 372.28, 22.6], ["M9", 480.28, 22.6], ["M9", 26.68, 72.6], ["M9", 134.68, 72.6], ["M9", 221.08, 72.6], ["M9", 329.08, 72.6], ["M9", 415.48, 72.6], ["M9", 523.48, 72.6], ["M9", 69.88, 122.6], ["M9", 177.88, 122.6], ["M9", 264.28, 122.6], ["M9", 372.28, 122.6], ["M9", 480.28, 122.6], ["M9", 26.68, 172.6], ["M9", 134.68, 172.6], ["M9", 221.08, 172.6], ["M9", 329.08, 172.6], ["M9", 415.48, 172.6], ["M9", 523.48, 172.6], ["M9", 69.88, 222.6], ["M9", 177.88, 222.6], ["M9", 264.28, 222.6], ["M9", 372.28, 222.6], ["M9", 480.28, 222.6]]
