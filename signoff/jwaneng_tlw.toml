include = ["signoff/jwaneng_tlw.limits.toml", "signoff/implementation.toml", "signoff/bench.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/jwaneng_tlw/synth/jwaneng_tlw.v"
def = "build/jwaneng_tlw/final/jwaneng_tlw.def"
gds = "build/jwaneng_tlw/final/jwaneng_tlw.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Power
# Standard cells at most 15% under release 1.4's 20.1 mW, with the macros
# (63.123089 mW) and the workload held to the starting layout's power check, so
# that a lower figure comes from the cells and not from a longer run
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.1

[[goal]]
figure = "macro_power_mw"
max = 63.12309

[[goal]]
figure = "workload_ns"
min = 36675.811
max = 36675.811
