# ------------------------------------------------------------------
# newent_flc8.limits.toml   Newent-FLC eight-lane limits
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.35]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_cycles_per_group"
max = 70.0

# Outline: 52% starting utilization at 1.5:1, eight lanes, at most 5%
# above release 1.5's
[[goal]]
figure = "die_area_um2"
max = 3990000.0
