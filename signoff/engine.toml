include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/synth.v"
def = "build/engine/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine.sdc"]

# MACROS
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

# PORT BUDGETS
# The engine's inputs come from the top's spine registers and its outputs go to the top's merge
# registers, a channel away: the top takes 350 ps of each cycle on either side.
[[timing.port]]
name = ["in_event*", "up_ready"]
input_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["credit*", "init_done", "up_valid", "up_data*"]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their gates at the ports are added by the layout flow"

# SPARES
[[allow]]
what = "constant_output"
names = ["spare_*"]
reason = "spare gates for the functional ECO have their inputs tied low until they are used"
