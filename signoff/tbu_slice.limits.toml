# Temporal buffer and tile-refresh unit, one slice (hardened partition, placed four times)
kind = "block"
kit = "asap7"
cells = 120000                 # ceiling: twice the planned 60,000 cells of one slice at LANES = 8, corrected after first synthesis

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail; the top holds the other 2%

[routing]
top_layer = "M5"               # slices route M1 to M5; M6 and M7 over the slices belong to the top
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram_256x128 = 9.0 }   # active power of each SRAM (estimates)

# core clock at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.6779             # 1.475 GHz
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.020]

# last coefficient beat at the slice input to that tile's refresh flag at the slice output
[[goal]]
figure = "bench_max_refresh_latency_cycles"
max = 16

# outline frozen at RTL freeze: 183.60 x 177.93 um, 62% utilization of the rows beside the SRAM columns
[[goal]]
figure = "die_area_um2"
max = 32668
