include = "signoff/engine.limits.toml"
design = "designs/engine_eco.json"

[files]
synth = "build/engine_eco/synth.v"
def = "build/engine_eco/6_final.def"
gds = "build/engine_eco/6_final.gds"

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

# CLOCK CROSSINGS
# Ring accesses cross between ring_clk and clk by a request and acknowledge handshake; the address,
# write flag and response words are held while the handshake is in flight.
[[crossing]]
scheme = "synchroniser"
from = ["init_done", "u_ring.request", "u_ring.u_bridge.acknowledge"]
reason = "request, acknowledge and the table sweep's end pass two-flop synchronizers of the receiving clock"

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
to = ["u_core_reset.release_stages"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_stages"]
reason = "the ring reset is asserted asynchronously and released through its own synchronizer"

# ECO
# The ECO revision is the routed base with the outright-first compare patched in, metal-only: the
# patch is built of the base's spare cells, which stay where they are, and only the wiring of the nets
# that it touches changes. The base is read as its DEF, which the open tools read. What may differ:
# - the netlist and its logic, which the tie rule changes (equiv proves the result against the
#   patched RTL's synthesis);
# - the wiring of the touched nets, on any signal layer. The supply grid is special wiring that no
#   ECO step edits, and grid and ir check it again.
# base_layers holds every cell, fill included, to its master and place.
[frozen]
start = "build/engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change: the tie rule rewires spare cells of the base and the nets that it touches; every cell and the rest of the base stay as they were"

[[goal]]
figure = "eco_cell_changes"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 0
