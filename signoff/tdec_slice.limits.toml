# Diffa-TDEC SISO slice partition, placed four times
kind = "block"
kit = "asap7"

# planned 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
# 3% per rail, shared as 0.5% in a partition and 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# each SRAM is taken as 1.5 mW
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]
