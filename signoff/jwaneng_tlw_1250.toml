# Speed grade 1250, the same design and layout with clk_core at 0.800 ns
include = ["signoff/jwaneng_tlw_1250.limits.toml", "signoff/implementation.toml", "signoff/bench.toml"]
design = "design_1250.json"
patience = 3

[files]
synth = "build/jwaneng_tlw/synth/jwaneng_tlw.v"
def = "build/jwaneng_tlw/final/jwaneng_tlw.def"
gds = "build/jwaneng_tlw/final/jwaneng_tlw.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Power
# Standard cells at most 15% under release 1.4's 21.9 mW, with the macros
# (67.173034 mW) and the workload held to the starting layout's power check
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.6

[[goal]]
figure = "macro_power_mw"
max = 67.17304

[[goal]]
figure = "workload_ns"
min = 34565.811
max = 34565.811
