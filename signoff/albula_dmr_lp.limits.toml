kind = "block"
kit = "asap7"
# The low-leakage derivative of albula_dmr: the function, ports, pins, clocks,
# outline and latency in cycles of the 1.125 GHz grade, with the control grid
# and the exception list in fewer, wider memories, for the always-on display
# mode.
# ceiling: twice the planned 33,500 placed cells, as for the 1.125 GHz grade
cells = 67000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# from the decompression stage
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# to dither and gamma
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline of the 1.125 GHz grade, 268.920 x 134.460 um, so that the derivative drops into its slot
[[goal]]
figure = "die_area_um2"
min = 36158
max = 36160

# leakage at SS, about a third below the 1.452 mW of the 1.125 GHz grade
[[goal]]
figure = "leakage_power_mw"
max = 1.00
