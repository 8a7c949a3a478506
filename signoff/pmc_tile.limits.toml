kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "reg_clk"
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "acc*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pass_in*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pass_out*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_row_hit_bursts_per_cycle"
min = 0.9

[[goal]]
figure = "bench_random_bursts_per_cycle"
min = 0.45

[[goal]]
figure = "bench_request_latency_cycles"
max = 6

[[goal]]
figure = "bench_response_latency_cycles"
max = 6

[[goal]]
figure = "bench_pass_latency_cycles"
min = 1
max = 1
