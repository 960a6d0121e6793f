# Launceston-RMS sign-off limits of the 1.6 GHz speed grade, from the specification
# The same block, outline, pins and port delays as the 1.5 GHz grade, at 0.625 ns.
# The neighbours' paths to the ports keep their delays in picoseconds.
kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 2.0

# Pixel clock
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Pixel input and output
[[timing.port]]
name = ["in_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.270]

# Phase-detect through bus
[[timing.port]]
name = ["pd_in"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["pd_out"]
modes = ["func"]
output_ns = [0.0, 0.330]

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the workload
[[goal]]
figure = "row_cycles_times_lanes"
value = "bench_row_cycles * bench_lanes"
max = 8640

[[goal]]
figure = "latency_beyond_four_rows"
value = "bench_latency_cycles - 4 * bench_row_cycles"
max = 40

# Outline, the same as the 1.5 GHz grade's: 345.06 by 172.53 um, twice as wide as tall
[[goal]]
figure = "die_area_um2"
min = 59533.0
max = 59533.4

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.9999
max = 2.0001
