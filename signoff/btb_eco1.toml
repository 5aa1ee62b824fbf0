include = "signoff/btb_eco1.limits.toml"
design = "eco/design.json"

# the layout under judgement; -D layout=build/1ghz times release 1.2's layout at 900 MHz
[vars]
layout = "build/eco1"

[files]
synth = "build/eco1/synth/btb.v"
def = "$layout/final/btb.def"
gds = "$layout/final/btb.gds"

# the 1.0 layout is the start; the ECO adds cells and wires only
[frozen]
start = "build/btb/final/btb.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.command_learning$_SDFF_PP0_", "u_regs.disable_learning$_SDFFE_PP0P_", "u_regs.disable_prediction$_SDFFE_PP0P_", "u_ring.ring_wdata[1]$_DFF_P_"]
reason = "the four registers of the DISABLE function are new sinks of the clock tree, on the nets of their neighbours; no clock cell is added or moved"

# the ECO's own targets; runs/11_eco1_disable.rst derives each bound
[[goal]]
figure = "cells_added"
min = 26
max = 34

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70

[[mode]]
name = "func"
sdc = ["constraints/btb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_shift.sdc"]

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
# the Liberty view charges 2.55 mW of the 4 mW budget, and the 256x64 macro gets nothing on top
macro_mw = { fakeram_256x128 = 1.45 }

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
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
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

# committed hand-off views
[[rebuilt]]
committed = "views/eco1/lef/btb.lef"
built = "build/eco1/handoff/lef/btb.lef"

[[rebuilt]]
committed = "views/eco1/lib/*.lib"
built = "build/eco1/handoff/lib/*.lib"

[[rebuilt]]
committed = "views/eco1/sdc/*.sdc"
built = "build/eco1/handoff/sdc/*.sdc"

# own checks on the patched copy, each seen to fail on a damaged input
[[fault]]
name = "eco1_prediction_tied"
build = "make eco1-src && python3 tests/cases/eco1_prediction_tied.py build/eco1/src/rtl/btb_target.v"
command = "make eco1-src && DESIGN_JSON=eco/design.json bash tools/bench.sh build/eco1-fault-bench 80 4"
says = "while DISABLE.PREDICTION is 1"
