kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x128 = 2.5 }

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "noise_*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_field_latency_cycles"
max = 800

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

[[goal]]
figure = "bench_pass_cycles"
max = 598

[[goal]]
figure = "lane_cycles_per_pass"
value = "bench_pass_cycles * bench_lanes"
max = 3593

[[goal]]
figure = "macro_area_um2"
min = 22400
max = 22415

[[goal]]
figure = "die_area_um2"
min = 60350
max = 60400

# clk_core skew and insertion delay of the requirements. Sign-off takes both over the registers of every clock,
# mode and corner, the insertion delay as each clock's mean arrival.
[[goal]]
figure = "clock_skew_ns"
max = 0.080

[[goal]]
figure = "clock_latency_ns"
max = 0.350
