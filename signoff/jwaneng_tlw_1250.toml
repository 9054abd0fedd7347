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
# Release 2.1 keeps release 2.0's standard-cell power (15.164 mW) within
# 0.3 mW, and its macro power (67.173 mW) within 0.01 mW, since repair of
# the SRAM outputs' loads moves their switching by microwatts. The workload
# stays release 2.0's, so a lower figure comes from the cells.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.46

[[goal]]
figure = "macro_power_mw"
max = 67.183

[[goal]]
figure = "workload_ns"
min = 34565.811
max = 34565.811
