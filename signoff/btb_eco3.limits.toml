# Jararaca-BTB sign-off limits of release 1.5: the specification's, with the core clock at 1.0 GHz
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# core clock, 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# configuration ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# fetch interface, north edge
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# update interface, east edge
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# configuration ring, west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# bench figures
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

[[goal]]
figure = "bench_capacity_entries"
min = 16384

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

# the outline of release 1.0, so that the core's floorplan takes either grade
# core 283.392 x 190.080 um, die 287.712 x 194.400 um
[[goal]]
figure = "die_area_um2"
min = 55931.0
max = 55931.5
