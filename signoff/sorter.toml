include = "signoff/sorter.limits.toml"
design = "designs/sorter.json"

[files]
synth = "build/sorter/synth.v"
def = "build/sorter/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorter.sdc"]

# HARDENED ENGINE
# Views of the placed engine until the engine is routed.
[[macro]]
name = "engine"
lef = "build/engine/abstract/engine.lef"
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
# Bump sites in a 50 um checkerboard of VDD and VSS, each fed on the nearest M9 strap of its rail
# (straps of flow/sorter/setup.tcl: 21.6 um pitch, VSS centred at 5.08 um and VDD at 8.28 um).
[power]
sources.VDD = [["M9", 29.88, 22.6], ["M9", 116.28, 22.6], ["M9", 224.28, 22.6], ["M9", 310.68, 22.6], ["M9", 418.68, 22.6], ["M9", 526.68, 22.6], ["M9", 73.08, 72.6], ["M9", 159.48, 72.6], ["M9", 267.48, 72.6], ["M9", 375.48, 72.6], ["M9", 461.88, 72.6], ["M9", 569.88, 72.6], ["M9", 29.88, 122.6], ["M9", 116.28, 122.6], ["M9", 224.28, 122.6], ["M9", 310.68, 122.6], ["M9", 418.68, 122.6], ["M9", 526.68, 122.6], ["M9", 73.08, 172.6], ["M9", 159.48, 172.6], ["M9", 267.48, 172.6], ["M9", 375.48, 172.6], ["M9", 461.88, 172.6], ["M9", 569.88, 172.6], ["M9", 29.88, 222.6], ["M9", 116.28, 222.6], ["M9", 224.28, 222.6], ["M9", 310.68, 222.6], ["M9", 418.68, 222.6], ["M9", 526.68, 222.6]]
sources.VSS = [["M9", 69.88, 22.6], ["M9", 177.88, 22.6], ["M9", 264.28, 22.6], ["M9", 372.28, 22.6], ["M9", 458.68, 22.6], ["M9", 566.68, 22.6], ["M9", 26.68, 72.6], ["M9", 113.08, 72.6], ["M9", 221.08, 72.6], ["M9", 329.08, 72.6], ["M9", 415.48, 72.6], ["M9", 523.48, 72.6], ["M9", 69.88, 122.6], ["M9", 177.88, 122.6], ["M9", 264.28, 122.6], ["M9", 372.28, 122.6], ["M9", 458.68, 122.6], ["M9", 566.68, 122.6], ["M9", 26.68, 172.6], ["M9", 113.08, 172.6], ["M9", 221.08, 172.6], ["M9", 329.08, 172.6], ["M9", 415.48, 172.6], ["M9", 523.48, 172.6], ["M9", 69.88, 222.6], ["M9", 177.88, 222.6], ["M9", 264.28, 222.6], ["M9", 372.28, 222.6], ["M9", 458.68, 222.6], ["M9", 566.68, 222.6]]
