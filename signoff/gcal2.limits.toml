# Placid-GCAL macro, release 2.0 (the power release): the specification's limits, unchanged
kind = "block"
kit = "asap7"
cells = 170000                 # ceiling: twice the planned 85,000 placed cells

[limits]
ir_drop_pct = 0.6              # macro share of the 2% static drop; the chip grid above takes 1.4%

[routing]
top_layer = "M6"               # M7 over the macro belongs to the chip
top_supply_layer = "M6"        # the grid ends in M6 straps

# core_clk 1.35 GHz in functional mode; both clocks at 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# chained streams: the abutting copy takes 400 ps on each side
[[timing.port]]
name = "vis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# APB on apb_clk
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput: 2,048 channels of 128 iterations each in 0.25 s at 1.35 GHz
[[goal]]
figure = "bench_iteration_cycles"
max = 1064                     # 1,024 cycles at four lanes plus the 40-cycle boundary

[[goal]]
figure = "solve_128_cycles"
value = "128 * bench_iteration_cycles + bench_channel_overhead_cycles"
max = 164794

# outline at RTL freeze: 340.20 x 170.10 um, height to width 1:2 at 66% starting utilization
[[goal]]
figure = "die_area_um2"
max = 57870
