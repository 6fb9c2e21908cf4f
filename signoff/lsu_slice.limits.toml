# Veldt-LSU slice: the specification's limits for one hardened slice partition.
# Port budgets are the project's own split of the top's (not locked here).
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the corrected planned size of 50,000 cells (Veldt-LSU specification, Sizes and margins)

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_128x64 = 2.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                  # core clock, 1.1 GHz at SS
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"            # the outline fixed at RTL freeze, 226.368 x 112.05 um at 43% utilization
max = 25365.0
