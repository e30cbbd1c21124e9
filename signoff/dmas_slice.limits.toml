# Receive beamformer slice, limits of the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# Core and fabric clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.100]

# Scan shift clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Echo, delay and pixel streams on the core clock
[[timing.port]]
name = "echo_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "dly_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput and pixel latency from the workload run
[[goal]]
figure = "bench_cycles_per_8_pixels"
max = 74.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 28.0

# Outline at RTL freeze: the frozen netlist at 52% starting utilization,
# a 235.602 x 158.220 um die
[[goal]]
figure = "die_area_um2"
max = 37300.0
