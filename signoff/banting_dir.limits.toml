kind = "block"
kit = "asap7"
cells = 12300

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["req_valid", "req_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["resp_valid", "resp_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["resp_ready", "snoop_ready"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["snoop_valid", "snoop_data*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ack_valid*", "ack_data*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["fill_in*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["fill_out*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_request_rate"
min = 1.0

[[goal]]
figure = "bench_ack_rate"
min = 8.0

[[goal]]
figure = "bench_hit_latency"
max = 12

[[goal]]
figure = "bench_completion_latency"
max = 7

[[goal]]
figure = "bench_fill_latency"
min = 2
max = 2

# Outline frozen with the RTL: about 277 x 231 um, 1.2:1
[[goal]]
figure = "die_area_um2"
max = 63951
