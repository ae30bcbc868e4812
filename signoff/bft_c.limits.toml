# Beamforming training solver, compact derivative: the limits of the block, with a die of 20% less area
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_128x64 = 0.8, fakeregfile_64x64 = 0.8 }

# 1 GHz speed grade from release 1.2 (850 MHz, 1.176 ns, through release 1.1)
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 2.272

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["sync_*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_refine_cycles"
max = 6500

[[goal]]
figure = "bench_sample_overflows"
max = 0

# Bounding box of the notched die at most 80% of the block's 42,702 um2
# (225.936 x 189.000 um); the notch keeps its 75.330 x 75.600 um.
[[goal]]
figure = "die_area_um2"
max = 34160

# Power at the workload (TT), a third below release 1.0's 67.9 mW, and
# held at the 1 GHz speed grade.
[[goal]]
figure = "power_mw"
max = 45.0
