# Courser-FFT range engine: the specification's limits for the courser_fft level.
# Periods, uncertainties and port budgets are per mode; modes are long_range,
# short_range and scan_shift.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is a ceiling of twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Active power per macro, for power and static IR drop analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 2.0
fakeram7_256x34 = 2.0
fakeram7_64x21 = 1.0

[timing]
# One clk_lr period bounds every crossing and asynchronous input.
max_delay_ns = 0.833

# Source clocks, in the modes where they clock registers, and where the
# constraints define them otherwise
[[timing.clock]]
name = "clk_lr"
modes = ["long_range", "short_range"]
period_ns = 0.8334
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_lr"
modes = ["scan_shift"]
period_ns = 0.8334
uncertainty_ns = [0.010, 0.025]
optional = true

[[timing.clock]]
name = "clk_sr"
modes = ["long_range", "short_range"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "clk_sr"
modes = ["scan_shift"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]
optional = true

[[timing.clock]]
name = "clk_fab"
modes = ["long_range", "short_range"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_fab"
modes = ["scan_shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]
optional = true

[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk_scan"
modes = ["long_range", "short_range"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
optional = true

# The mux output, where the constraints name it
[[timing.clock]]
name = "clk_eng"
modes = ["long_range"]
period_ns = 0.8334
uncertainty_ns = [0.010, 0.025]
optional = true

[[timing.clock]]
name = "clk_eng"
modes = ["short_range"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]
optional = true

[[timing.clock]]
name = "clk_eng"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
optional = true

# Sample port, timed to the selected clock
[[timing.port]]
name = "sample_*"
modes = ["long_range", "short_range"]
input_pct = [0, 40]
output_pct = [0, 40]

# Stream and AHB-Lite on clk_fab
[[timing.port]]
name = "m_axis_*"
modes = ["long_range", "short_range"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "ahb_*"
modes = ["long_range", "short_range"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports in shift, on clk_scan
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: one occupied bin per pixel
[[goal]]
figure = "bench_cycles_per_pixel"
max = 1024

[[goal]]
figure = "bench_latency_cycles"
max = 2600

# Outline: 4:1, standard cells and macros at 54% of the core. The frozen
# design gave 42,500 um2; this allows for the coarse power's flag registers
# (about 1,100 flops and their logic), which the latency limit calls for.
[[goal]]
figure = "die_area_um2"
max = 44500
