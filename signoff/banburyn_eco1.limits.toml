# Banburyn-LVC ECO level: the limits of the specification, unchanged from release 1.0
kind = "block"
kit = "ihp-sg13g2"
cells = 62000   # twice the planned 31,000 standard cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% per rail at 1.25 x peak power; static drop scales with current, so 2 / 1.25 at the workload's power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.33
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "vid_*"
modes = ["func"]
period_ns = 16.66
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "img_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "test_*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
period_ns = 8.33
uncertainty_ns = [0.05, 0.25]

# Image link inputs against img_clk
[[timing.port]]
name = "img_data*"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "img_valid"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"

# Ready to the image source, held to the same window as the inputs
[[timing.port]]
name = "img_ready"
modes = ["func"]
output_ns = [0.0, 9.0]
load_ff = 10000

# Video outputs against the forwarded vid_clk
[[timing.port]]
name = "vid_lv*"
modes = ["func"]
output_ns = [0.0, 7.5]
load_ff = 10000

[[timing.port]]
name = "vid_data*"
modes = ["func"]
output_ns = [0.0, 7.5]
load_ff = 10000

# Board drivers and loads on every other pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_line_cycles"
max = 30720

[[goal]]
figure = "bench_bd_to_pixel_cycles"
max = 12

[[goal]]
figure = "bench_mark_to_coeff_cycles"
max = 30000

# Outline at RTL freeze: 53% starting utilization of the core over the frozen
# netlist, with the die length set by the bus edge (4,338 x 2,162 um)
[[goal]]
figure = "die_area_um2"
max = 9380000
