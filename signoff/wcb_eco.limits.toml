kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 8.0
fakeram7_64x256 = 3.0
fakeram7_128x64 = 3.0
fakeregfile_64x64 = 3.0

[timing]
max_delay_ns = 1.111

# core and fabric clocks in the functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.100, 0.100]

# both clocks are pulsed by the tester at 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.100, 0.100]

# west edge, the adjacent transaction layer
[[timing.port]]
name = ["st_*", "pq_*", "pr_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# east edge, the back end across the die
[[timing.port]]
name = ["ln_*", "mq_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# north edge, AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clock inputs
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

# scan ports, and every port in scan shift, against 40% of the clock
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_store_gbps"
min = 57.6

# the store rate holds in every run that measures it, and for a stream that the buffer cannot absorb
[[goal]]
figure = "bench_min_store_gbps"
min = 57.6

[[goal]]
figure = "bench_min_cold_gbps"
min = 57.6

[[goal]]
figure = "bench_max_probe_cycles"
max = 8

# outline at RTL freeze: 46% starting utilization gives a 2.5:1 core of about
# 513 by 205 um, 108,434 um2 with its margin; the bound allows for rounding to rows
[[goal]]
figure = "die_area_um2"
max = 109000
