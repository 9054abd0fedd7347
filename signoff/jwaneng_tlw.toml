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
# Release 2.1 keeps release 2.0's standard-cell power (13.974 mW) within
# 0.3 mW, and its macro power (63.123 mW) within 0.01 mW, since repair of
# the SRAM outputs' loads moves their switching by microwatts. The workload
# stays release 2.0's, so a lower figure comes from the cells.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 14.27

[[goal]]
figure = "macro_power_mw"
max = 63.133

[[goal]]
figure = "workload_ns"
min = 36675.811
max = 36675.811
