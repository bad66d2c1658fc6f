# Discovery-SCL sign-off limits

kind = "block"
kit = "asap7"

# Ceiling on the synthesised netlist, twice the planned size
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR-drop analysis
[power]
macro_mw.fakeram_256x128 = 2.5

# Functional clocks
[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.0278]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ahb"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Pixel input, compositor side
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Quad output, panel formatter side
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Frame-buffer bus, west in and east out
[[timing.port]]
name = ["dma_in*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["dma_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# Scan ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
optional = true

# Every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency from the workload run
[[goal]]
figure = "bench_input_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 8020

# Outline fixed at RTL freeze: die 265.680 x 166.050 um
[[goal]]
figure = "die_area_um2"
min = 44115
max = 44117
