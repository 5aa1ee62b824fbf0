include = "signoff/btb_1ghz.limits.toml"
design = "grade/design.json"

# the layout under judgement; -D layout=build/eco1 times release 1.1 at 1.0 GHz
[vars]
layout = "build/1ghz"

[files]
synth = "build/eco1/synth/btb.v"
def = "$layout/final/btb.def"
gds = "$layout/final/btb.gds"

# release 1.1's layout is the start; the timing ECO swaps threshold-voltage
# variants and sizes in place and adds hold cells in free sites only
[frozen]
start = "build/eco1/final/btb.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "a post-route timing ECO on release 1.1: no cell moved or removed, the clock tree and every register kept"

# the ECO's own bounds; the grade's run record derives each from the change list
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
min = 130
max = 160

[[goal]]
figure = "nets_rerouted"
max = 60

[[mode]]
name = "func"
sdc = ["constraints/1ghz/btb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/btb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after the first global placement"

[power]
mode = "func"
# The memory budget is 4 mW per macro read in every cycle at 900 MHz, an energy
# per read, so at 1.0 GHz it is 4.44 mW. The Liberty view charges 2.82 mW at
# 1.0 GHz, and the 256x64 macro gets nothing on top, as in release 1.0.
macro_mw = { fakeram_256x128 = 1.62 }

# clock, reset and test inputs are driven like the data ports
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# functional ports keep their budgets in shift
[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pred_*"
modes = ["shift"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# inputs and outputs that the function leaves unused
[[allow]]
what = "unread_input"
names = ["fetch_addr[0]", "fetch_addr[1]", "fetch_addr[25]", "fetch_addr[26]", "fetch_addr[27]", "fetch_addr[28]", "fetch_addr[29]", "fetch_addr[30]", "fetch_addr[31]", "fetch_addr[32]", "fetch_addr[33]", "fetch_addr[34]", "fetch_addr[35]", "fetch_addr[36]", "fetch_addr[37]", "fetch_addr[38]", "fetch_addr[39]", "fetch_addr[40]", "fetch_addr[41]", "fetch_addr[42]", "fetch_addr[43]", "fetch_addr[44]", "fetch_addr[45]", "fetch_addr[46]", "fetch_addr[47]"]
reason = "instructions are 4 bytes, and with 80 region entries the partial tag is fetch address bits 24 to 17, so higher bits are not stored"

[[allow]]
what = "unread_input"
names = ["upd_pc[0]", "upd_pc[1]", "upd_pc[25]", "upd_pc[26]", "upd_pc[27]", "upd_pc[28]", "upd_pc[29]", "upd_pc[30]", "upd_pc[31]", "upd_pc[32]", "upd_pc[33]", "upd_pc[34]", "upd_pc[35]", "upd_pc[36]", "upd_pc[37]", "upd_pc[38]", "upd_pc[39]", "upd_pc[40]", "upd_pc[41]", "upd_pc[42]", "upd_pc[43]", "upd_pc[44]", "upd_pc[45]", "upd_pc[46]", "upd_pc[47]", "upd_target[0]", "upd_target[1]"]
reason = "the branch address is used for its set, tag and slot only (bits 24 to 2), and targets are 4-byte aligned"

[[allow]]
what = "constant_output"
names = ["pred_target[0]", "pred_target[1]"]
reason = "predicted targets are instruction addresses, 4-byte aligned"

# clock-domain crossings of the configuration ring
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
reason = "core reset, asynchronous at the port, synchronized in the core domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.first_stage"]
reason = "ring reset, asynchronous at the port, synchronized in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req", "u_regs.core_ack", "u_regs.core_busy"]
reason = "request and acknowledge of the four-phase handshake, and the core's busy state seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_write", "u_ring.ring_addr", "u_ring.ring_wdata"]
reason = "request held stable while the request is asserted; the core loads it only after its synchronized copy of the request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "answer held stable while the acknowledge is asserted; the ring node loads it only after its synchronized copy of the acknowledge rises"


# own checks on the grade's layout, each seen to fail on a damaged input
[[fault]]
name = "grade_slvt_swap"
build = "python3 tests/cases/slvt_swap.py build/1ghz/final/btb.def"
command = "make 1ghz-vt-share"
says = "limit 32%: FAIL"
needs = ["build/1ghz/final/btb.def"]

# committed hand-off views
[[rebuilt]]
committed = "views/1ghz/lef/btb.lef"
built = "build/1ghz/handoff/lef/btb.lef"

[[rebuilt]]
committed = "views/1ghz/lib/*.lib"
built = "build/1ghz/handoff/lib/*.lib"

[[rebuilt]]
committed = "views/1ghz/sdc/*.sdc"
built = "build/1ghz/handoff/sdc/*.sdc"
