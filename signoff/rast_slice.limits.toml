kind = "block"
kit = "asap7"
cells = 74000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.020]

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_64x256 = 3.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "bench_pixels_per_clock"
min = 16.0

[[goal]]
figure = "die_area_um2"
max = 24800
