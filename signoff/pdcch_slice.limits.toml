kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# Slice outline, fixed at RTL freeze: 134.784 um by 175.230 um
[[goal]]
figure = "die_area_um2"
min = 23590
max = 23620

[[goal]]
figure = "slice_height_to_width"
value = "die_height_um / die_width_um"
min = 1.29
max = 1.31
