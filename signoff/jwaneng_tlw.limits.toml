# Jwaneng-TLW limits, from the specification's targets
kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for IR drop, an estimate of 2 mW each
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_128x64 = 2.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0

# Clocks by mode; hold uncertainty first, then setup
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port drive and load, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Primitive stream from the adjacent front end
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.355]

# AXI4 write master to the farther fabric port
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
load_ff = 8

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput, clk_core cycles for 1,000 accepted primitives in steady state
[[goal]]
figure = "bench_hit_cycles_per_kprim"
max = 1000

[[goal]]
figure = "bench_miss_cycles_per_kprim"
max = 2000

# The heaviest miss stream: a tile line of 4-byte entries, every primitive
# missing and evicting a written-to victim, a state line every 16 primitives
[[goal]]
figure = "bench_miss_heavy_cycles_per_kprim"
max = 2000

# Outline at RTL freeze: 54% utilization at 1.2:1 gives a core of
# 174.204 x 145.26 um and, with its margin, a die of 176.364 x 147.42 um
[[goal]]
figure = "die_area_um2"
max = 26000

# Standard-cell power with the bench's workload at TT, 15% under the
# 20.1 mW of the first tape-out's layout
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.1
