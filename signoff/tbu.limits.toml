# Temporal buffer and tile-refresh unit, top level: spine and four slices
kind = "block"
kit = "asap7"
cells = 120000                 # ceiling: twice the spine's planned 60,000 cells (the top's own logic), corrected after first synthesis

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each slice holds the other 1%

[routing]
top_layer = "M7"               # the top routes up to M7; M8 and M9 carry power
top_supply_layer = "M9"

# core clock at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.6779             # 1.475 GHz
uncertainty_ns = [0.008, 0.020]

# AHB-Lite fabric clock, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0                # 500 MHz
uncertainty_ns = [0.008, 0.020]

# scan shift, both domains
[[timing.clock]]
name = ["clk_core", "hclk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.020]

# west: coefficient ingress from the transform block
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# notch edges: levels and run-length streams to the entropy coder
[[timing.port]]
name = ["ec_*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

# north: frame-store read and write, far agent
[[timing.port]]
name = ["fs_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# south: AHB-Lite, against the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan shift: every timed port against the 100 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: 48 channels of 2160p60 4:2:0 in padded 32x32 tiles are 36.10 G coefficients/s
[[goal]]
figure = "bench_coef_gps"
min = 36.10

# outline frozen at RTL freeze: 585.9 x 418.5 um bounding box, less the southeast notch
[[goal]]
figure = "die_area_um2"
max = 245200
