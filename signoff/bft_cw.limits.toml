# Beamforming training solver, compact derivative with the matrix store on two
# 256x256 macros: the compact derivative's limits, with the wide macro's stated power
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each 256x256 macro holds the bits of four 256x64 macros and is stated at
# their 1.5 mW each, so the store's stated power stays 12.0 mW. Only the
# masters that this layout holds are listed.
macro_mw = { fakeram7_256x256 = 6.0, fakeram7_128x64 = 0.8, fakeregfile_64x64 = 0.8 }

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

# The compact derivative's outline: bounding box at most 80% of the block's
# 42,702 um2, with the block's 75.330 x 75.600 um notch.
[[goal]]
figure = "die_area_um2"
max = 34160

# Power at the workload (TT), a third below release 1.0's 67.9 mW, and
# held at the 1 GHz speed grade.
[[goal]]
figure = "power_mw"
max = 45.0
