# Paihia-PEC dose engine, 1.1 GHz speed grade: the specification's limits with the core clock
# at 1.1 GHz in functional mode; every other limit is the 1.0 GHz grade's
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed instances; this is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 3.0, fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 1.5 }

# core clock, 1.1 GHz in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# shot input, west edge: the dispatcher's 450 ps stays at the faster clock
[[timing.port]]
name = ["shot_in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["shot_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# dose output, east edge: the formatter's 400 ps stays at the faster clock
[[timing.port]]
name = ["dose_out_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["dose_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# register port, north edge
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan, north edge
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput in cycles, the same at either grade: a full 128 x 64 tile of 4,096 shots, three iterations
[[goal]]
figure = "bench_tile_cycles"
max = 27000

# throughput with every shot crossing a word edge: 64 shots a row, steady state
[[goal]]
figure = "bench_straddled_tile_cycles"
max = 27000

# the outline of the 1.0 GHz grade, about 200.4 x 250.6 um: the faster grade keeps the footprint
[[goal]]
figure = "die_area_um2"
max = 50400
