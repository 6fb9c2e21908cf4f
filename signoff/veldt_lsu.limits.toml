# Veldt-LSU top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                  # core clock, 1.1 GHz at SS
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0                   # register port, 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"       # clocks, resets and scan pins
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]              # tester timing at the 100 MHz shift clock
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_store_rate"        # stores accepted per cycle at one slice, sustained
min = 1.0

[[goal]]
figure = "bench_encode_cycles"     # cycles per block encoded at one slice, sustained
max = 8.0

[[goal]]
figure = "bench_load_hit_cycles"   # request port to response port, uncontended load hit
max = 8.0

[[goal]]
figure = "die_area_um2"            # the die fixed at RTL freeze, 936.576 x 314.01 um
max = 294095.0
