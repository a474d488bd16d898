# Decode slice, hardened and placed eight times in the front end
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

# Outline fixed at RTL freeze: 153.36 um square
[[goal]]
figure = "die_area_um2"
max = 23520.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"
