include = "signoff/tile_prefetch_eco.limits.toml"
design = "design.json"
# About 100,000 placed cells: every tool of a whole run gets four times its
# usual time-out.
patience = 4

# The ECO changes no function, so equivalence is proved against the frozen
# level's synthesized netlist. Database and GDS are the ECO level's own.
[files]
synth = "build/tile_prefetch/1_synth.v"
odb = "build/tile_prefetch_eco/6_final.odb"
gds = "build/tile_prefetch_eco/6_final.gds"

[frozen]
start = "build/tile_prefetch/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the kit update is taken by ECO on the signed-off frozen database: cells are swapped to allowed twins, resized and buffered, and the function, ports, pin shapes and order, and outline stay as frozen"

# corners with the update's extraction rules, which make kit-update derives
# from the kit's
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ar_crossing.read_gray", "u_ar_crossing.write_gray", "u_return_crossing.read_gray", "u_return_crossing.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_bridge.fabric_answer_state[2]", "u_reset_bridge.fabric_request_state[1]", "u_reset_bridge.gpu_answer_state[2]", "u_reset_bridge.gpu_request_state[1]"]
reason = "four-phase reset handshake, request and acknowledge held as levels until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ar_crossing.entries"]
to = ["u_ar_crossing.pop_req"]
reason = "address FIFO words are read only after the synchronized write pointer shows them, so they are stable when sampled"

[[crossing]]
scheme = "qualified"
from = ["u_return_crossing.g_side[*].entry"]
to = ["u_return_crossing.flight_side"]
reason = "return FIFO side fields are read only after the synchronized write pointer shows them, so they are stable when sampled"

# structure
[[allow]]
what = "unread_input"
names = ["cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[55]"]
reason = "command packet bits that no field names, which the interface specification ignores"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arburst[1]", "axi_arcache[2]", "axi_arcache[3]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "fixed AXI fields: every read is at least 8-byte aligned, arlen is at most 3, arburst is INCR, arcache is 0b0011 and arprot is 0b000"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the chains are stitched after global placement"

# coverage
[[coverage.exclude]]
module = "reset_bridge"
text = ["default: begin"]
reason = "the answer state machines reach only their four named codes, so the default arm for the four unused codes is never taken"

[[retimed]]
registers = ["axi_arcache[0]", "axi_arcache[1]"]
reason = "synthesis merges arcache bits 1:0 with arburst bit 0, which reset to 0 and load 1 with every address"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's, transparent while the clock is low"

# power and static drop
# The requirements judge static drop at the slow corner and state a power for
# each macro type, which is added to each instance of that type.
[power]
mode = "func"
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram_256x64 = 1.5, fakeregfile_64x64 = 1.5, fakeram7_64x28 = 0.8 }

# hand-off views
# The abstract, the timing models and the clock references are committed by
# make views-commit and held to the views that make views builds from this
# level's final database.
[[rebuilt]]
committed = "views/tile_prefetch_eco/*.lef"
built = "build/tile_prefetch_eco/views/*.lef"

[[rebuilt]]
committed = "views/tile_prefetch_eco/*.lib"
built = "build/tile_prefetch_eco/views/*.lib"

[[rebuilt]]
committed = "views/tile_prefetch_eco/*.clocks"
built = "build/tile_prefetch_eco/views/*.clocks"
