# Saltpan-VRC limits, 1.6 GHz grade
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 85,000 instances
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Each SRAM is modelled at 3 mW for static drop
[power]
macro_mw.fakeram_256x128 = 3.0

# Core clock, 1.6 GHz (HBM3 at 6.4 Gb/s per pin), closed at SS with 5% OCV
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.010, 0.020]

# Fabric clock for AHB-Lite, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.020]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# Voxel stream, memory side, west edge: the same budget as the 1.5 GHz grade
[[timing.port]]
name = ["vox_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Pixel stream, warp unit, east edge: the same budget as the 1.5 GHz grade
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

# AHB-Lite, south edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Every port in scan shift, as the AHB budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Outside drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# One 64 x 64 slice per 1,024 cycles at the finest level with four lanes, as at 1.5 GHz
[[goal]]
figure = "slice_throughput_ratio"
value = "bench_slice_cycles * bench_lanes / 4096"
max = 1.0

# The outline of the 1.5 GHz grade: 265.68 x 177.12 um die, 1.5:1, from 64% starting utilization
[[goal]]
figure = "die_area_um2"
min = 47056.0
max = 47058.0
