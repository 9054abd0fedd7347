# ECO 1 on the release 1.3 layout, speed grade 1250 (clk_core at 0.800 ns)
include = ["signoff/jwaneng_tlw_eco1_1250.limits.toml", "signoff/implementation.toml", "signoff/eco1_bench.toml", "signoff/eco1.toml"]
design = "design_eco1_1250.json"
patience = 3

[files]
synth = "build/eco1/jwaneng_tlw/synth/jwaneng_tlw.v"
def = "build/eco1/jwaneng_tlw/final/jwaneng_tlw.def"
gds = "build/eco1/jwaneng_tlw/final/jwaneng_tlw.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
