kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the planned 25,000 cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0      # each SRAM taken as 3 mW at full access rate (an estimate)
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "die_area_um2"        # the outline fixed at RTL freeze: 170.208 x 86.4 um, sized at 52% starting utilization
max = 14710
