# Limits of the 1,000 MHz speed grade of the dual-layer stream synchronizer
# (dls_top), from its specification. The same block, outline, pins and
# function as the 800 MHz grade; only the core clock is faster.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis scales with the core clock: the 800 MHz
# figures of 3, 1.5 and 0.4 mW times 1.25
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.75, fakeram_256x64 = 1.875, fakeram_32x46 = 0.5 }

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Port budgets, functional mode: the same external delays as the 800 MHz
# grade, in picoseconds, so the block keeps less of each core cycle
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "meta_in_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "meta_out_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "xbus_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Drive and load at every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained output rate of the workload run, in beats per 1000 core cycles
[[goal]]
figure = "bench_beats_per_kilocycle"
min = 750

# Outline of the 800 MHz grade, kept so the grade drops into the same place:
# 231.876 x 185.490 um die
[[goal]]
figure = "die_area_um2"
min = 43010
max = 43011
