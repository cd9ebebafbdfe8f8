kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 63,000 cells at TRIPS = 1 (105,000 at TRIPS = 2, less 40%)
cells = 126000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# receiver interface and trigger on clk
[[timing.port]]
name = ["rx_*", "trig_*"]
modes = ["func"]
input_ns = [0.0, 3.2]

# moment stream on aclk
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# register port on aclk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

# sustained workload: four words in five cycles, two PRF blocks
[[goal]]
figure = "bench_words_per_kcycle"
min = 800

[[goal]]
figure = "bench_dropped_words"
max = 0

[[goal]]
figure = "bench_release_latency_max"
max = 104

[[goal]]
figure = "bench_cycles"
max = 50000

# reported, not bounded
[[goal]]
figure = "bench_skid_high_water"

# own outline, about 3:2 at 66% utilization: about 3.74 mm2 from release 1.3's areas less one trip's;
# the ceiling leaves 4% for the derivation from a trial layout, which sets the outline
[[goal]]
figure = "die_area_um2"
max = 3900000
