include = "signoff/btb_eco3.limits.toml"
design = "$design_json"

# the layout under judgement, and release 1.5's design description; make
# eco3-design-900 gives one at 1.111 ns, to run the released bench on RTL and
# netlists there
[vars]
layout = "build/eco3"
design_json = "eco3/design.json"

[files]
synth = "build/eco3/synth/btb.v"
def = "$layout/final/btb.def"
gds = "$layout/final/btb.gds"

# release 1.4's layout is the start; the change moves one input pin of one gate
# to another net, in the metal and via layers alone
[frozen]
start = "build/spares/final/btb.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "one input pin of one gate moves from one net to another; every cell, its place and orientation, and every clock-tree sink stay as in release 1.4"

# the change's own bounds, derived in the run record: no cell added, removed,
# resized or moved, and the two nets of the moved pin routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 2
max = 2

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

# the clear-stall runs of release 1.3's testbench patch and the reclaim_stream
# run of release 1.5's, at 1.0 ns; the ring clock of 10.05 ns drifts through
# every alignment to the core clock
[[extra_bench]]
top = "btb_clear_tb"
files = ["build/eco3/src/model/btb_model.sv", "build/eco3/src/tb/btb_clear_tb.sv"]
plusargs = ["+test=clear_stall +ring_ns=10.0", "+test=clear_stall +ring_ns=10.05", "+test=clear +ring_ns=10.05", "+test=reclaim_stream"]

# the walk-step condition of releases 1.0 to 1.4, and a walk that waits for an empty queue
[[fault]]
name = "eco3_walk_full_queue_only"
build = "make eco3-src && python3 tests/cases/eco3_walk_turn.py full_queue build/eco3/src/rtl/btb_update.v"
command = "make eco3-reclaim-bench-fault"
says = "STATUS.RECLAIM still 1 after 60000 cycles"

[[fault]]
name = "eco3_walk_empty_queue_only"
build = "make eco3-src && python3 tests/cases/eco3_walk_turn.py empty_queue build/eco3/src/rtl/btb_update.v"
command = "make eco3-reclaim-bench-fault"
says = "STATUS.RECLAIM still 1 after 60000 cycles"

# committed hand-off views and the spare map
[[rebuilt]]
committed = "views/eco3/lef/btb.lef"
built = "build/eco3/handoff/lef/btb.lef"

[[rebuilt]]
committed = "views/eco3/lib/*.lib"
built = "build/eco3/handoff/lib/*.lib"

[[rebuilt]]
committed = "views/eco3/sdc/*.sdc"
built = "build/eco3/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "views/eco3/spare_map.csv"
built = "build/spares/reports/spare_map.csv"
